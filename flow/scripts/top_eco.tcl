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

# The scan mode's tree, kept since global route, is given back too: the
# sign-off read one of its nets at 552 ps after detailed routing (run r76).
source [file join [file dirname [info script]] tree_keep.tcl]
tree_keep [$block findNet scan_mode] 0

# Every input port meets a buffer, an inverter or a slice. Setup repair
# may take a port's buffer off, and hold repair then buffers only some of
# its loads: in run r46 dev_out1_ready met a logic gate so. Logic loads of
# a port get a buffer of their own, before the last repair, which then
# times and routes it. The nets of ports that meet no slice are kept from
# then on, so that no repair takes a port buffer off; a port that meets a
# slice pin may still need a hold buffer on its net.
global_route -start_incremental
set port_cells {^(BUF|HB|INV|ars_slice)}
set buffered 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp $port_cells [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic} {
      set logic {}
      foreach pin [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} [$net getName]]]] {
        if {[get_property $pin direction] eq "input" && \
            ![regexp $port_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend logic $pin
        }
      }
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $logic \
        -buffer_name port_buffer -net_name port_net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr buffered
    }
  }
  set blocks 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr blocks
    }
  }
  if {!$blocks} {
    $net setDoNotTouch 1
    incr kept
  }
}

# Drivers that the sign-off's timer read over a limit where the router's
# timer did not take a stronger cell, given by instance name in
# ECO_DRIVERS; their nets are routed again. A name that the database
# lacks stops the stage, since the list belongs to one layout.
set resized 0
if {[info exists ::env(ECO_DRIVERS)]} {
  foreach {inst_name master_name} $::env(ECO_DRIVERS) {
    set inst   [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "top_eco: no instance $inst_name or cell $master_name"
    }
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    incr resized
  }
}
detailed_placement
global_route -end_incremental
puts "top_eco: $buffered input ports given a buffer of their own, $kept port nets kept, $resized drivers resized"

source [file join [file dirname [info script]] eco_repair.tcl]
