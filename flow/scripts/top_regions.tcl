# =============================================================================
# top_regions.tcl : group-load logic kept at the ends of the strip
# =============================================================================

# The G1 read, G2 ranking and agers of each port stay beside that port's
# group-load copy, so the 64-bit rows stay at the ends and only the ranking
# crosses the strip to the allocator. The gates between the copy's macros
# and the kept registers join them; the control that comes from the middle
# does not.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc combinational {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential]}
}

# Gates reached from the instances in one direction, up to registers,
# macros and ports
proc cone {instances direction} {
  set found {}
  set front $instances
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set gate [$other getInst]
          if {![combinational $gate] || [dict exists $found $gate]} continue
          dict set found $gate 1
          lappend next $gate
        }
      }
    }
    set front $next
  }
  return $found
}

foreach {name x0 y0 x1 y1 patterns} $::env(TOP_REGIONS) {
  set macros    {}
  set registers {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        if {[[$inst getMaster] isBlock]} {
          lappend macros $inst
        } else {
          lappend registers $inst
        }
        break
      }
    }
  }
  if {![llength $macros] || ![llength $registers]} {
    error "top_regions: $name has [llength $macros] macros and [llength $registers] registers"
  }

  set ahead  [cone $macros forward]
  set behind [cone $registers backward]
  set members $registers
  dict for {gate unused} $ahead {
    if {[dict exists $behind $gate]} {
      lappend members $gate
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
                            [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "top_regions: $name keeps [llength $registers] registers and\
[expr {[llength $members] - [llength $registers]}] gates beside [llength $macros] macros"
}
