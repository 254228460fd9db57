# =============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed stage
# =============================================================================

source [file join [file dirname [info script]] load_stage.tcl]

set block    [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints: every name matches, every endpoint is timed
# -----------------------------------------------------------------------------

foreach line [split $::sdc_messages "\n"] {
  if {[regexp -nocase {not found|matches nothing|matched nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

set report $::env(SETUP_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $report
set channel [open $report]
set found [read $channel]
close $channel
set first [string first "Warning: There" $found]
if {$first >= 0} {
  set found [string range $found $first end]
  lappend failures "constraint: check_setup reports\n$found"
}

# -----------------------------------------------------------------------------
# Macros: fixed, inside the core, on the grid, apart, in a legal orientation
# -----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name stands in [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# -----------------------------------------------------------------------------
# Supplies: every supply pin on its net, every net's grid joined
# -----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# -----------------------------------------------------------------------------
# Netlist for the equivalence check, without the stitched scan outputs
# -----------------------------------------------------------------------------

# Spares serve no function, and nothing reads them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "ci_checks: constraints, macros and supplies pass"
