# =============================================================================
# link_band_keep.tcl : repair cells on link paths brought into the link band
# =============================================================================

# Repair buffers join no placement group, so the legalizer puts a hold
# buffer that repair inserted between a link port and its slice pin
# outside the exclusive link band, and the net then runs out along the
# band and back: 166 such nets left the band under slice 0 in run r65, and
# one link input there took 472 ps too long. Every buffer, delay cell or
# inverter whose nets reach only link ports, link pins of the slices and
# the band's own cells joins the band, next to the band cell or port that
# it serves, and the moved cells' nets are routed again.
set block [ord::get_db_block]
set group [$block findGroup link_band]
if {$group eq "NULL"} {
  error "link_band_keep: no link_band group"
}
set band_top [[lindex [[$group getRegion] getBoundaries] 0] yMax]

set members {}
foreach inst [$group getInsts] {
  dict set members [$inst getName] 1
}

# Place of a band cell or link port that the cell serves, or nothing if
# the cell reaches anything else
proc link_anchor {inst members} {
  set anchor {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[[$cell getMaster] isBlock]} {
        if {![string match lnk_* [[$other getMTerm] getName]]} {
          return {}
        }
      } elseif {[dict exists $members [$cell getName]]} {
        set anchor [$cell getLocation]
      } else {
        return {}
      }
    }
    foreach bterm [$net getBTerms] {
      if {![string match lnk_* [$bterm getName]]} {
        return {}
      }
      set box [$bterm getBBox]
      set anchor [list [$box xMin] [$box yMin]]
    }
  }
  return $anchor
}

# Chains of hold buffers join one cell at a time, from the band outwards.
# Before the first global route there are no routes to mend.
set band_routed [expr {![info exists ::link_band_before_route]}]
if {$band_routed} {
  global_route -start_incremental
}
set adopted 0
set moved 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB|INV)} [$master getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set anchor [link_anchor $inst $members]
    if {![llength $anchor]} continue
    $group addInst $inst
    dict set members [$inst getName] 1
    lassign [$inst getLocation] x y
    if {$y >= $band_top} {
      $inst setLocation [lindex $anchor 0] [expr {min([lindex $anchor 1], $band_top - [$master getHeight])}]
      incr moved
    }
    incr adopted
    set changed 1
  }
}
detailed_placement
if {$band_routed} {
  global_route -end_incremental
}
puts "link_band_keep: $adopted repair cells joined the link band, $moved of them moved into it"
