# =============================================================================
# flat_timing.tcl : setup, hold and clock arrivals of the whole hierarchy, one
#                   mode and corner
# =============================================================================

proc fail {message} {
  puts "FAIL $::env(MODE) $::env(CORNER): $message"
  exit 1
}

set inputs [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC) $::env(TOP_SPEF)]
foreach {path spef} $::env(BLOCK_SPEFS) {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

if {[catch {

  # ---------------------------------------------------------------------------
  # Netlists: the blocks' first, then the top linked over them
  # ---------------------------------------------------------------------------

  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TOP)

  # ---------------------------------------------------------------------------
  # Parasitics of each level, the blocks' under their instances
  # ---------------------------------------------------------------------------

  read_spef $::env(TOP_SPEF)
  foreach {path spef} $::env(BLOCK_SPEFS) {
    read_spef -path $path $spef
  }
  report_parasitic_annotation

  # ---------------------------------------------------------------------------
  # Constraints of the mode, with propagated clocks once the trees are built
  # ---------------------------------------------------------------------------

  set ::clock_tree_built $::env(CLOCK_TREE)
  read_sdc $::env(SDC)

  # ---------------------------------------------------------------------------
  # Reports
  # ---------------------------------------------------------------------------

  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 3

  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]

  # ---------------------------------------------------------------------------
  # Clock arrivals across the hierarchy
  # ---------------------------------------------------------------------------

  # Each level's sign-off sees the other through timing views. Here every
  # register's clock arrival is read flat: the mean of the top's own
  # registers against each block's, and the port registers of the whole
  # (those that a non-clock input reaches or that reach an output)
  # against their clock's mean.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # Port registers stand within 30 ps of their clock's mean arrival, the
  # sign-off's bound for this kit at the 1.25 ns period, and the top's own
  # registers and each block's are balanced to the same bound.
  set bound 30.0
  set arrivals {}
  set untimed {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set groups {}
    set sum 0.0
    set count 0
    set unclocked 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival) > 1e9} {
        incr unclocked
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      set group [expr {[string first / $cell] < 0 ? "top" : [lindex [split $cell /] 0]}]
      dict lappend groups $group $arrival
      if {[dict exists $port_registers $cell]} {
        dict lappend groups ports [list $cell $arrival]
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {!$count} {
      error "clock $name reaches no register"
    }
    if {$unclocked} {
      puts [format "ARRIVAL %s %s %s registers %d reached by no edge of the clock" $::env(MODE) \
        $::env(CORNER) $name $unclocked]
      lappend untimed "$unclocked registers of $name reached by no edge of the clock"
    }
    set mean [expr {$sum / $count}]
    foreach group [lsort [dict keys $groups]] {
      if {$group eq "ports"} continue
      set values [dict get $groups $group]
      set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "ARRIVAL %s %s %s registers %d mean %.1f min %.1f max %.1f" $::env(MODE) \
        $::env(CORNER) $name/$group [llength $values] $group_mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      if {$group ne "top"} {
        lappend arrivals [list "$name block $group" [expr {$group_mean - $mean}]]
      }
    }
    if {[dict exists $groups top]} {
      set values [dict get $groups top]
      lappend arrivals [list "$name top" [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]]
    }
    set worst {}
    set worst_offset 0.0
    set outside 0
    if {[dict exists $groups ports]} {
      foreach entry [dict get $groups ports] {
        lassign $entry cell arrival
        if {abs($arrival - $mean) >= abs($worst_offset)} {
          set worst_offset [expr {$arrival - $mean}]
          set worst $cell
        }
        if {abs($arrival - $mean) > $bound} {
          incr outside
        }
      }
      puts [format "ARRIVAL %s %s %s port registers %d mean %.1f worst %s %+.1f, %d over %.0f ps" \
        $::env(MODE) $::env(CORNER) $name [llength [dict get $groups ports]] $mean $worst $worst_offset \
        $outside $bound]
      lappend arrivals [list "$name port register $worst" $worst_offset]
    }
  }

} message]} {
  fail "stopped: $message"
}

# Slack comes in the library's unit (ps here), and no path at all gives a
# huge value, which must not read as a pass. Every miss is reported before
# the check ends.
puts [format "FLAT %s %s setup %.1f hold %.1f" $::env(MODE) $::env(CORNER) $setup $hold]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no timed path"
}
set failures $untimed
if {$setup < 0 || $hold < 0} {
  lappend failures [format "negative slack, setup %.1f and hold %.1f" $setup $hold]
}

# Ideal clocks give no arrivals to judge.
if {$::env(CLOCK_TREE)} {
  foreach entry $arrivals {
    lassign $entry what offset
    if {abs($offset) > $bound} {
      lappend failures [format "clock arrival of %s is %+.1f ps from its clock's mean, over %.0f ps" \
        $what $offset $bound]
    }
  }
}
foreach failure $failures {
  puts "FAIL $::env(MODE) $::env(CORNER): $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $::env(MODE) $::env(CORNER)"
