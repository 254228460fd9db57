# =============================================================================
# clock_insertion.tcl : a block's mean clock arrival, one corner
# =============================================================================

source [file join [file dirname [info script]] load_stage.tcl]

# Each clock's arrival at the block's flops, counted from its port, so that
# the level above can bring its own flops to the same mean. The arrival is
# the late one, as the flat timing check reads it.
set lines {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set arrivals {}
  foreach pin [all_registers -clock [get_full_name $clock] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock_insertion: no register of [get_full_name $clock] has an arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "%-10s %8.2f %8.2f %8.2f %6d" $port $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

set out [open $::env(INSERTION) w]
puts $out "# port      mean ps   min ps   max ps  registers, corner $::env(CORNER)"
puts $out [join $lines \n]
close $out
puts [join $lines \n]
