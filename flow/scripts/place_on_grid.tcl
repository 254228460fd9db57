# =============================================================================
# place_on_grid.tcl : macro placement on the routing tracks of its pins
# =============================================================================

# A macro stands where every pin lies on a track of its layer, or the
# router finds no access to it: y follows the tracks of the pins on
# horizontal layers, x those of the pins on vertical layers. An x that no
# pin fixes snaps to the site grid, so that the rows cut around the halo
# keep whole sites. Macros stand in R0 or MY only, which keep y.
proc place_on_grid {name x y orient} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  set row    [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]

  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]

  # One pin on each routing direction fixes that axis.
  set fixed {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set direction [$layer getDirection]
        if {[dict exists $fixed $direction]} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        if {$direction eq "HORIZONTAL"} {
          lassign [$grid getGridPatternY 0] origin count step
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set y [expr {$origin + round(double($y + $centre - $origin) / $step) * $step - $centre}]
        } else {
          lassign [$grid getGridPatternX 0] origin count step
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$orient eq "MY"} {
            set centre [expr {[$master getWidth] - $centre}]
          }
          set x [expr {$origin + round(double($x + $centre - $origin) / $step) * $step - $centre}]
        }
        dict set fixed $direction 1
      }
    }
  }

  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
