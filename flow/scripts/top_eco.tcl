# =============================================================================
# top_eco.tcl : last repair of the routed top, scan enable leaves included
# =============================================================================

# The scan enable's tree is kept from the steps before routing, whose
# timing repair takes its constant net as free. Its leaf nets are given
# back to the last repair, which only resizes and buffers against slew:
# the sign-off read one leaf of run r46 at 326 ps, over the 320 ps limit.
set block [ord::get_db_block]
set freed 0
set front [list [$block findNet scan_en]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" && \
          [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
        set leaf 0
      }
    }
    if {$leaf && $net ne [$block findNet scan_en]} {
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setDoNotTouch 0
        }
      }
      incr freed
    }
  }
  set front $next
}
puts "top_eco: $freed scan enable leaf nets given back to repair"

source [file join [file dirname [info script]] eco_repair.tcl]
