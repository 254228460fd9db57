# =============================================================================
# clock_tree_before.tcl : register file clock pins off the tree
# =============================================================================

# The tree builder would give the register files a tree of their own that
# lands well before the flops around them, which turns into hold buffers
# at every macro input. Their clock pins leave the clock net here and join
# the register tree once it stands.

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match $::env(MACRO_CLOCK_CELLS) [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_tree_before: [llength $::macro_clock_pins] register file clock pins taken off their nets"

# -----------------------------------------------------------------------------
# Clock gates copied by group of registers
# -----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_GATE_GROUP)]} {
  source [file join [file dirname [info script]] clock_gate_split.tcl]
  detailed_placement
}
