# =============================================================================
# clock_insertion.tcl : a block's mean clock arrival, one corner
# =============================================================================

source [file join [file dirname [info script]] load_stage.tcl]

# Each clock's arrival at the block's flops, counted from its port, so that
# the level above can bring its own flops to the same mean. The late
# arrival is the one that flat timing reads; the early one is what a
# session with several corners gives for the fast corner, where the late
# arrival is the slow corner's.
set lines {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set late  {}
  set early {}
  foreach pin [all_registers -clock [get_full_name $clock] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e9} {
      lappend late  $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {![llength $late]} {
    error "clock_insertion: no register of [get_full_name $clock] has an arrival"
  }
  set mean       [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  lappend lines [format "%-10s %8.2f %8.2f %8.2f %6d %8.2f" $port $mean \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [llength $late] $early_mean]
}

set out [open $::env(INSERTION) w]
puts $out "# port      mean ps   min ps   max ps  registers  early mean ps, corner $::env(CORNER)"
puts $out [join $lines \n]
close $out
puts [join $lines \n]
