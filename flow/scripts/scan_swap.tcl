# =============================================================================
# scan_swap.tcl : scan flops in place of the plain ones
# =============================================================================

# The scan twin has two more pins than the plain flop, so odb refuses a
# master swap. Each flop is rebuilt under its own name with its nets, and
# its scan enable tied to the port. Scan inputs are joined when the chains
# are stitched after global placement.

proc swap_to_scan {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]
set excluded    $::env(SCAN_EXCLUDE)

set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
  set name [$inst getName]
  set keep_plain 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set keep_plain 1
    }
  }
  if {$keep_plain} {
    lappend left $name
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin of $master"
  }
  swap_to_scan $inst $twin $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $left] synchronizer stages left out"
foreach name $left {
  puts "scan_swap: left out $name"
}
