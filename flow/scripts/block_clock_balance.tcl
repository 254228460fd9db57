# =============================================================================
# block_clock_balance.tcl : hardened blocks' flops onto the top's clock mean
# =============================================================================

# The tree builder reaches each block's clock pin early by about 80 ps at SS
# (run r67): it balances the pin against the top's flops with more of the
# block's insertion than the block's flops see on average. Each block's pin
# gets a short chain of clock buffers until the block's mean arrival, its
# pin arrival plus the insertion that the block's own run measured, meets
# the mean arrival of the top's flops.
#
# The top's tree delay falls less from SS to FF than a slice's (flat
# timing of r77: by 33% against 38%), so balanced at SS alone the slices'
# flops stood 23 to 39 ps
# ahead of the top's at FF (flat timing, run r77). The chain is therefore
# sized for every corner that the session has loaded, each with the
# insertion that the block measured at that corner, and a buffer is kept
# while it brings the worse corner's offset down.
#
# BLOCK_INSERTION lists a corner's name, which arrival the corner is
# judged by (late or early) and the block's insertion file at that
# corner. A session with several corners gives each pin's late arrival at
# the slow corner and its early arrival at the fast one, so the fast
# corner is judged by early arrivals, the block's included.

set block  [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BLOCK_CLOCK_BUFFER)]
set tolerance $::env(BLOCK_CLOCK_TOLERANCE)

# {corner {port mean}} and {corner property}
set insertion {}
set property  {}
set loaded    [lmap scene [sta::scenes] { $scene name }]
foreach {corner side file} $::env(BLOCK_INSERTION) {
  if {$corner ni $loaded} {
    error "block_clock_balance: corner $corner is not loaded (loaded: $loaded)"
  }
  dict set property $corner [dict get {late arrival_max_rise early arrival_min_rise} $side]
  set column [dict get {late 1 early 5} $side]
  foreach line [split [string trim [read [open $file]]] \n] {
    if {[string match #* $line]} continue
    if {[llength $line] <= $column} {
      error "block_clock_balance: $file gives no $side mean"
    }
    dict set insertion $corner [lindex $line 0] [lindex $line $column]
  }
}
set ::block_balance_property $property
set corners [dict keys $insertion]
set ports   [dict keys [dict get $insertion [lindex $corners 0]]]
foreach corner $corners {
  if {[lsort [dict keys [dict get $insertion $corner]]] ne [lsort $ports]} {
    error "block_clock_balance: the insertion files name different clock ports"
  }
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
    lappend blocks $inst
  }
}

# A pin's arrival at one corner, in ps
proc corner_arrival {pin corner} {
  set arrival [get_property $pin [dict get $::block_balance_property $corner]]
  if {abs($arrival) > 1e9} {
    return {}
  }
  return $arrival
}

proc top_mean {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [corner_arrival $pin $corner]
    if {$arrival ne {}} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "block_clock_balance: no register of $clock has an arrival at $corner"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# How late the block's flops would have to be made at each corner, and the
# worse corner's offset
proc lateness {pin clock targets offsets} {
  set late {}
  foreach corner [dict keys $targets] {
    set arrival [corner_arrival $pin $corner]
    if {$arrival eq {}} {
      error "block_clock_balance: [get_full_name $pin] has no arrival of $clock at $corner"
    }
    dict set late $corner [expr {[dict get $targets $corner] - $arrival - [dict get $offsets $corner]}]
  }
  return $late
}

proc worst {late} {
  tcl::mathfunc::max {*}[lmap value [dict values $late] { expr {abs($value)} }]
}

# True while the corner that is off the most has the block early, which a
# buffer can mend
proc early {late} {
  set worst_corner [lindex [dict keys $late] 0]
  dict for {corner value} $late {
    if {abs($value) > abs([dict get $late $worst_corner])} {
      set worst_corner $corner
    }
  }
  expr {[dict get $late $worst_corner] > 0}
}

proc describe {late} {
  join [lmap corner [dict keys $late] { format "%s %+.1f" $corner [expr {-[dict get $late $corner]}] }] ", "
}

set added 0
foreach port $ports {
  set clock $port
  set targets {}
  set offsets {}
  foreach corner $corners {
    dict set targets $corner [top_mean $clock $corner]
    dict set offsets $corner [dict get $insertion $corner $port]
  }
  foreach inst $blocks {
    set iterm [$inst findITerm $port]
    set pin   [get_pins [$inst getName]/$port]
    lassign [$iterm getAvgXY] found px py
    set late  [lateness $pin $clock $targets $offsets]
    set count 0

    # One buffer at a time, placed beside the pin, while the worse corner is
    # off by more than the tolerance with the block early; a buffer that
    # leaves the worse corner further off comes out again.
    while {[worst $late] > $tolerance && [early $late]} {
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
      set late   [lateness $pin $clock $targets $offsets]
      if {[worst $late] > [worst $before]} {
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
    puts [format "block_clock_balance: %s %s %d buffers, from the top's mean: %s" \
      [$inst getName] $port $count [describe $late]]
  }
}
puts "block_clock_balance: $added clock buffers added"
