# =============================================================================
# place_on_grid.tcl : macro placement snapped to the row and site grid
# =============================================================================

# Places snap to the site grid of the rows, so that the rows cut around
# the halos keep whole sites.
proc place_on_grid {name x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row   [lindex [$block getRows] 0]
  set site  [$row getSite]
  lassign [$row getOrigin] x0 y0
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set x [expr {($x0 + round(($x * $dbu - $x0) / $step_x) * $step_x) / double($dbu)}]
  set y [expr {($y0 + round(($y * $dbu - $y0) / $step_y) * $step_y) / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
