# =============================================================================
# eco_b2.tcl : stepping B change 2 on placed spares
# =============================================================================

# Bit 2 of the slice's STATUS becomes a sticky flag in a spare flop. It is
# set by the pulse that TIMEOUTS counts, cleared by a STATUS write with bit
# 2 at 1 and by the core reset, and read through bit 2 of the ring node's
# response register.
set eco_stage eco_b2
source [file join [file dirname [info script]] eco_spares.tcl]

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# One cell of a register of one bit, and the net on its pin
proc register_pin {pattern pin} {
  lindex [dict values [eco_register_bits $pattern $pin 1]] 0
}

# Each register's output is a variable of the change. Flops without Q
# give their QN, so a variable's net may hold its complement.
set variables {}
foreach {name pattern} [list request $::env(ECO_REQUEST) write_bit $::env(ECO_WRITE) \
                             clear_bit $::env(ECO_CLEAR_BIT) timeout $::env(ECO_TIMEOUT) \
                             answered $::env(ECO_ANSWERED) rewrite $::env(ECO_REWRITE)] {
  lassign [register_pin $pattern QN] inst net
  dict set variables $name [list $inst $net 0]
}
dict for {bit entry} [eco_register_bits $::env(ECO_ADDRESS) QN 8] {
  dict set variables address.$bit [list {*}$entry 0]
}
lassign [register_pin $::env(ECO_RESET) Y] inst net
dict set variables reset [list $inst $net 1]

# The response register loads in a request's cycle that is neither
# answered nor a write repeated after a core reset, so the flag joins its
# input for bit 2 only in such a cycle of a read. A read performed again
# after a core reset keeps the first response.
lassign [register_pin $::env(ECO_RESPONSE) D] response_cell response_net

# The timeout pulse must reach the TIMEOUTS counter through a few gates,
# or the pattern named some other register. The walk stops at flops, since
# through them every pulse reaches every counter.
proc reaches {net pattern steps} {
  set nets [list $net]
  for {set step 0} {$step < $steps} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
          return 1
        }
        if {[$inst findITerm CLK] ne "NULL"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return 0
}
if {![reaches [lindex [dict get $variables timeout] 1] $::env(ECO_COUNTER) 4]} {
  error "eco_b2: $::env(ECO_TIMEOUT) does not reach $::env(ECO_COUNTER)"
}

# -----------------------------------------------------------------------------
# Function table
# -----------------------------------------------------------------------------

set status {}
set upper  {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend status [list not address.$bit]
  if {$bit >= 3} {
    lappend upper [list not address.$bit]
  }
}
dict set functions strobe      [list and request write_bit]
dict set functions upper_zero  [list and {*}$upper]
dict set functions status      [list and upper_zero {*}[lrange $status 0 2]]
dict set functions clear       [list and strobe status clear_bit]
dict set functions status_read [list and request {not write_bit} {not answered} {not rewrite} status]

# The flop holds the flag itself, as the reference's register does, and
# its QN gives the complement. The equivalence check pairs registers by
# name and polarity, and found no partner for a flop that held the
# complement.
dict set functions flag_input  {and {not reset} {or timeout {and held {not clear}}}}
dict set functions response    {or read_data {and status_read held}}

# -----------------------------------------------------------------------------
# Nets by function
# -----------------------------------------------------------------------------

# Each net that depends on the variables alone gets its truth table, a bit
# mask over every value of the variables, by evaluating cells forward from
# the variables' nets. A net whose table is that of a variable or of a
# name in the function table, or its complement, can serve as a leaf.
set names [dict keys $variables]
set rows  [expr {1 << [llength $names]}]
set all   [expr {(1 << $rows) - 1}]
set tables {}
set queue  {}
foreach name $names index [lsearch -all $names *] {
  set half  [expr {1 << $index}]
  set pattern [expr "0b[string repeat [string repeat 1 $half][string repeat 0 $half] [expr {$rows / (2 * $half)}]]"]
  dict set truth $name $pattern
  lassign [dict get $variables $name] inst net polarity
  dict set tables [$net getName] [expr {$polarity ? $pattern : $all ^ $pattern}]
  lappend queue $net
}

# Table of an expression of the function table
proc expression_table {expression} {
  global truth functions all
  if {[llength $expression] == 1} {
    if {![dict exists $truth $expression]} {
      dict set truth $expression [expression_table [dict get $functions $expression]]
    }
    return [dict get $truth $expression]
  }
  set tables {}
  foreach child [lrange $expression 1 end] {
    lappend tables [expression_table $child]
  }
  switch [lindex $expression 0] {
    not { return [expr {$all ^ [lindex $tables 0]}] }
    and { return [tcl::mathop::& $all {*}$tables] }
    or  { return [tcl::mathop::| 0 {*}$tables] }
  }
}

# A cell's output function as a Tcl expression over value(PIN), or "" if
# it is not a function of the cell's inputs
set scripts {}
proc cell_script {master pin inputs} {
  global scripts
  set key $master/$pin
  if {![dict exists $scripts $key]} {
    set function [lib_function $master $pin]
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    set script ""
    if {$function ne "" && [llength [lsort -unique [concat $names $inputs]]] == [llength $inputs]} {
      set script [string map {* & + | ! ~} [regsub -all {\s+} $function {}]]
      foreach input [lsort -decreasing $inputs] {
        set script [regsub -all "\\m$input\\M" $script "\$value($input)"]
      }
    }
    dict set scripts $key $script
  }
  dict get $scripts $key
}

set evaluated {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $evaluated [$inst getName]]} continue
    lassign [master_pins [$inst getMaster]] inputs
    array unset value
    set known 1
    foreach input $inputs {
      set source [[$inst findITerm $input] getNet]
      if {$source eq "NULL" || ![dict exists $tables [$source getName]]} {
        set known 0
        break
      }
      set value($input) [dict get $tables [$source getName]]
    }
    if {!$known} continue
    dict set evaluated [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set script [cell_script [[$inst getMaster] getName] [[$output getMTerm] getName] $inputs]
      if {$script eq "" || [dict exists $tables [[$output getNet] getName]]} continue
      dict set tables [[$output getNet] getName] [expr "\$all & ($script)"]
      lappend queue [$output getNet]
    }
  }
}
puts "eco_b2: [dict size $tables] nets are functions of [llength $names] register outputs"

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

# Gates of the change stand between the status register's logic and the
# reorder timers, so each leaf is the net of its function whose nearest
# pin lies closest to the centre of the registers read.
set places [list [$response_cell getLocation]]
dict for {name entry} $variables {
  lappend places [[lindex $entry 0] getLocation]
}
set middle [centre $places]

proc distance {net point} {
  lassign $point x y
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  return $nearest
}

proc net_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [eco_pin [$iterm getInst] [[$iterm getMTerm] getName]] slack_max]
      return [expr {[string is double -strict $slack] ? $slack : ""}]
    }
  }
  return ""
}

foreach name [concat $names strobe upper_zero status clear status_read] {
  set wanted [expression_table $name]
  set best ""
  dict for {net_name table} $tables {
    if {$table == $wanted} {
      set label $name
    } elseif {$table == ($all ^ $wanted)} {
      set label !$name
    } else {
      continue
    }
    set net [$block findNet $net_name]
    set here [distance $net $middle]
    if {$best eq "" || $here < [lindex $best 2]} {
      set best [list $label $net $here]
    }
  }
  if {$best ne ""} {
    lassign $best label net
    eco_leaf $label $net [net_slack $net]
    puts "eco_b2: $label is [$net getName]"
  }
}
eco_leaf read_data $response_net [get_property [eco_pin $response_cell D] slack_max]

# The flag's flop: the free spare flop nearest to the middle, which the
# clock tree already reaches. It keeps the flag's RTL name as a property,
# which the equivalence check's netlist gives it as its name.
set flop ""
dict for {master cells} $spares {
  lassign [master_pins [[lindex $cells 0] getMaster]] inputs output
  if {"D" in $inputs && [cell_script $master $output $inputs] eq ""} {
    set flop [take_spare $master $middle]
    break
  }
}
if {$flop eq "" || [[$flop findITerm CLK] getNet] eq "NULL"} {
  error "eco_b2: no free spare flop on the clock"
}
set held [eco_net]
[$flop findITerm $output] connect $held
odb::dbStringProperty_create $flop register $::env(ECO_FLAG)
set master [[$flop getMaster] getName]
eco_leaf [expr {[string match {IQN*} [lib_function $master $output]] ? "!held" : "held"}] $held ""
eco_depths

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------

eco_map flag_input $flop D
eco_map response $response_cell D
lappend used [list $flop [list [[$flop getMaster] getName] $output D flop] $held held_lost \
  [list [[[$flop findITerm D] getNet] getName]]]
eco_finish
