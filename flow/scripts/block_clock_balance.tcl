# =============================================================================
# block_clock_balance.tcl : hardened blocks' flops onto the top's clock mean
# =============================================================================

# The tree builder reaches each block's clock pin early by about 80 ps at SS
# (run r67): it balances the pin against the top's flops with more of the
# block's insertion than the block's flops see on average. Each block's pin
# gets a short chain of clock buffers until the block's mean arrival, its
# pin arrival plus the insertion that the block's own run measured, meets
# the mean arrival of the top's flops.

set block  [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BLOCK_CLOCK_BUFFER)]
set tolerance $::env(BLOCK_CLOCK_TOLERANCE)

set insertion {}
foreach line [split [string trim [read [open $::env(BLOCK_INSERTION)]]] \n] {
  if {[string match #* $line]} continue
  dict set insertion [lindex $line 0] [lindex $line 1]
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
    lappend blocks $inst
  }
}

proc top_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set added 0
dict for {port block_insertion} $insertion {
  set target [top_mean $port]
  foreach inst $blocks {
    set iterm [$inst findITerm $port]
    set pin   [get_pins [$inst getName]/$port]
    lassign [$iterm getAvgXY] found px py
    set late  [expr {$target - [get_property $pin arrival_max_rise] - $block_insertion}]
    set count 0

    # One buffer at a time, placed beside the pin, while the block is late
    # by more than the tolerance; a buffer that overshoots by more than it
    # mends comes out again.
    while {$late > $tolerance} {
      set name  [$inst getName]_${port}_delay_$count
      set chain [odb::dbInst_create $block $buffer_master $name]
      set net   [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      set source [$iterm getNet]
      $iterm disconnect
      [$chain findITerm A] connect $source
      [$chain findITerm Y] connect $net
      $iterm connect $net
      $chain setLocation [expr {$px - [$buffer_master getWidth] / 2}] $py
      $chain setPlacementStatus PLACED
      estimate_parasitics -placement
      set before $late
      set late   [expr {$target - [get_property $pin arrival_max_rise] - $block_insertion}]
      if {-$late > $before} {
        $iterm disconnect
        $iterm connect $source
        odb::dbInst_destroy $chain
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        set late $before
        break
      }
      incr count
      incr added
    }
    puts [format "block_clock_balance: %s %s %d buffers, %+.1f ps from the top's mean of %.1f ps" \
      [$inst getName] $port $count [expr {-$late}] $target]
  }
}
puts "block_clock_balance: $added clock buffers added"
