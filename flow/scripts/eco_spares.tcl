# =============================================================================
# eco_spares.tcl : logic mapped onto placed spares, for metal-only changes
# =============================================================================

# The change script names itself in eco_stage, sources this file, gives its
# leaves and function table, maps each output with eco_map and ends with
# eco_finish. Nothing is placed, moved or resized, and only the nets whose
# pins change are routed again.
source [file join [file dirname [info script]] load_stage.tcl]
source [file join [file dirname [info script]] frozen_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cells of A
# -----------------------------------------------------------------------------

set before [frozen_cells_take $block]

# -----------------------------------------------------------------------------
# Registers and leaves
# -----------------------------------------------------------------------------

# Cells of a register found by its RTL name, by bit index, each with the
# net on the given pin. A register without an index is bit 0.
proc eco_register_bits {pattern pin count} {
  global block eco_stage
  set bits {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name] || [$inst findITerm $pin] eq "NULL"} continue
    set bit 0
    regexp {\[([0-9]+)\]} $name -> bit
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$eco_stage: $name has no net at $pin"
    }
    dict set bits $bit [list $inst $net]
  }
  if {[dict size $bits] != $count} {
    error "$eco_stage: $pattern gives [dict size $bits] register bits, not $count"
  }
  return $bits
}

# The timer's pin of a cell pin
proc eco_pin {inst pin} {
  get_pins [string map {\\ {} [ \\[ ] \\]} [$inst getName]]/$pin
}

proc net_place {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [[$iterm getInst] getLocation]
  }
  centre $places
}

proc centre {points} {
  set xs 0
  set ys 0
  foreach point $points {
    lassign $point x y
    incr xs $x
    incr ys $y
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

# A leaf is a net of A, or a new net, that the logic reads: its name in the
# function table ("!NAME" where the net holds the complement), its net, the
# centre of the net's cells and its setup slack in A ("" where unknown).
set leaves {}
proc eco_leaf {name net slack} {
  global leaves
  dict set leaves $name [list $net [net_place $net] $slack]
}

# Leaves are given a depth by their slack, counted in stages of about
# 15 ps at the slow corner, so that the mapping spends its stages on the
# late leaves. A leaf of unknown slack is taken as the latest.
set stage_delay 15.0
proc eco_depths {} {
  global leaves stage_delay
  set latest 1e9
  dict for {name leaf} $leaves {
    if {[lindex $leaf 2] ne ""} {
      set latest [expr {min($latest, [lindex $leaf 2])}]
    }
  }
  dict for {name leaf} $leaves {
    set slack [lindex $leaf 2]
    set depth [expr {$slack eq "" ? 0 : int(($latest - $slack) / $stage_delay)}]
    dict set leaves $name [lreplace $leaf 2 2 $depth]
  }
}

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

# A free spare is a cell whose outputs drive nothing and whose inputs all
# hang on a tie-low net. The tie cell is known by its constant function.
proc lib_function {master pin} {
  set pins [get_lib_pins -quiet */$master/$pin]
  if {![llength $pins]} {
    return ""
  }
  get_property [lindex $pins 0] function
}

proc tie_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      return [expr {[lib_function [$master getName] [[$iterm getMTerm] getName]] eq "0"}]
    }
  }
  return 0
}

set spares {}
set tie_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set inputs 0
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
    } elseif {$net eq "NULL"} {
      set free 0
    } elseif {[dict exists $tie_nets [$net getName]]} {
      incr inputs
    } elseif {[tie_low $net]} {
      dict set tie_nets [$net getName] 1
      incr inputs
    } else {
      set free 0
    }
    if {!$free} break
  }
  if {$free && $inputs} {
    dict lappend spares [$master getName] $inst
  }
}
puts "$eco_stage: free spares by master"
dict for {master cells} $spares {
  puts [format "  %-24s %4d" $master [llength $cells]]
}

# -----------------------------------------------------------------------------
# Gate forms of the spare masters
# -----------------------------------------------------------------------------

# Each master is matched against two-level forms: an OR of AND groups (ao)
# or an AND of OR groups (oa), inverted or not, with the group widths
# given. A NAND2 matches aoi {2} and oai {1 1}, an inverter aoi {1}.
proc form_value {outer inverted widths values} {
  set inner [expr {$outer eq "or" ? "and" : "or"}]
  set groups {}
  set index 0
  foreach width $widths {
    set group [lrange $values $index [expr {$index + $width - 1}]]
    incr index $width
    lappend groups [expr {$inner eq "and" ? [tcl::mathop::& 1 {*}$group] : [tcl::mathop::| 0 {*}$group]}]
  }
  set value [expr {$outer eq "and" ? [tcl::mathop::& 1 {*}$groups] : [tcl::mathop::| 0 {*}$groups]}]
  expr {$inverted ? !$value : $value}
}

proc partitions {total {largest 0}} {
  if {$total == 0} {
    return {{}}
  }
  if {!$largest || $largest > $total} {
    set largest $total
  }
  set result {}
  for {set width $largest} {$width >= 1} {incr width -1} {
    foreach rest [partitions [expr {$total - $width}] $width] {
      lappend result [list $width {*}$rest]
    }
  }
  return $result
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set index [lsearch -exact $items $item]
    foreach rest [permutations [lreplace $items $index $index]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

# Truth table of a Liberty function over the given pins
proc function_table {function pins} {
  set script [regsub -all {\s+} $function {}]
  set script [string map {* && + || & && | ||} $script]
  foreach pin [lsort -decreasing $pins] {
    set script [regsub -all "\\m$pin\\M" $script "\$value($pin)"]
  }
  set table {}
  for {set row 0} {$row < (1 << [llength $pins])} {incr row} {
    foreach pin $pins index [lsearch -all $pins *] {
      set value($pin) [expr {($row >> $index) & 1}]
    }
    lappend table [expr $script]
  }
  return $table
}

# Signal pins of a master: its inputs and its one output
proc master_pins {master} {
  set inputs {}
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  list $inputs $output
}

set forms {}
dict for {master cells} $spares {
  lassign [master_pins [[lindex $cells 0] getMaster]] inputs output
  set function [lib_function $master $output]
  set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
  if {$function eq "" || [llength $inputs] > 4 || [llength [lsort -unique $names]] != [llength $inputs] ||
      [llength [lsort -unique [concat $names $inputs]]] != [llength $inputs]} continue
  set table [function_table $function $inputs]
  foreach outer {or and} {
    foreach inverted {0 1} {
      foreach widths [partitions [llength $inputs]] {
        foreach order [permutations $inputs] {
          set match 1
          for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
            set values {}
            foreach pin $order {
              lappend values [expr {($row >> [lsearch -exact $inputs $pin]) & 1}]
            }
            if {[form_value $outer $inverted $widths $values] != [lindex $table $row]} {
              set match 0
              break
            }
          }
          if {$match} {
            lappend forms [list $master $output $order $outer $inverted $widths]
            break
          }
        }
      }
    }
  }
}
puts "$eco_stage: gate forms of the spares"
foreach form $forms {
  lassign $form master output order outer inverted widths
  puts [format "  %-24s %s%s %s" $master [expr {$outer eq "or" ? "ao" : "oa"}] \
    [expr {$inverted ? "i" : ""}] $widths]
}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# The function table is a dict of expressions, each a list: {and X ...},
# {or X ...}, {not X}, a leaf or a name of the table. map EXPRESSION
# POLARITY gives the fastest plan for the expression (or its complement,
# at polarity 0) by depth, then by gate count. Depth counts stages: an
# inverting gate is one, and a non-inverting one two, since an AND3 or AO22
# is built as its inverting form and an inverter. A plan is {cost depth
# tree}, and a tree is {leaf NAME}, {signal NAME TREE DEPTH} or {gate FORM
# {INPUT TREES in the order of the form's pins}}.
set functions {}
set infinite  1000000
set memo {}
set busy {}

proc negate {expression} {
  if {[llength $expression] == 1} {
    return [list not $expression]
  }
  lassign $expression op
  switch $op {
    not { return [lindex $expression 1] }
    and { set other or }
    or  { set other and }
  }
  set children {}
  foreach child [lrange $expression 1 end] {
    lappend children [negate $child]
  }
  list $other {*}$children
}

# The expression as {OP CHILDREN} at the given polarity
proc operation {expression polarity} {
  if {!$polarity} {
    set expression [negate $expression]
  }
  if {[llength $expression] == 1} {
    return [list and $expression]
  }
  if {[lindex $expression 0] eq "not"} {
    set inner [lindex $expression 1]
    if {[llength $inner] > 1} {
      return [operation $inner 0]
    }
    return [list and $expression]
  }
  return $expression
}

# A child that takes one pin: {not X} is X at polarity 0
proc pin_plan {child} {
  if {[llength $child] == 2 && [lindex $child 0] eq "not"} {
    return [map [lindex $child 1] 0]
  }
  map $child 1
}

proc map {expression polarity} {
  global memo busy infinite functions leaves
  set key [list $expression $polarity]
  if {[dict exists $memo $key]} {
    return [dict get $memo $key]
  }
  if {[dict exists $busy $key]} {
    return [list $infinite 0 {}]
  }

  # Leaves, and names of the table, which once built are leaves too
  set best [list $infinite 0 {}]
  if {[llength $expression] == 1} {
    set label [expr {$polarity ? $expression : "!$expression"}]
    if {[dict exists $leaves $label]} {
      return [list 0 [lindex [dict get $leaves $label] 2] [list leaf $label]]
    }
    if {[dict exists $functions $expression]} {
      dict set busy $key 1
      lassign [map [dict get $functions $expression] $polarity] cost depth tree
      set best [list $cost $depth [list signal $label $tree $depth]]
    }
  }

  dict set busy $key 1
  foreach form $::forms {
    lassign $form master output order outer inverted widths
    set children [lassign [operation $expression [expr {$polarity != $inverted}]] op]
    if {$op ne $outer} continue

    # Children into the form's groups: a surplus is split into balanced
    # runs, each a sub-expression of its own, and a shortfall is met by
    # repeating children, since AND and OR are idempotent.
    set groups [llength $widths]
    if {[llength $children] > $groups} {
      set runs {}
      set start 0
      for {set group 0} {$group < $groups} {incr group} {
        set size [expr {([llength $children] - $start + $groups - $group - 1) / ($groups - $group)}]
        set run [lrange $children $start [expr {$start + $size - 1}]]
        incr start $size
        lappend runs [expr {[llength $run] == 1 ? [lindex $run 0] : [list $op {*}$run]}]
      }
      set children $runs
    }
    while {[llength $children] < $groups} {
      lappend children [lindex $children end]
    }
    set children [lsort -command {apply {{a b} {
      expr {[llength $b] - [llength $a]}
    }}} $children]

    set inner  [expr {$outer eq "or" ? "and" : "or"}]
    set stages [expr {$inverted ? 1 : 2}]
    set cost   1
    set depth  -$infinite
    set inputs {}
    foreach child $children width $widths {
      if {[llength $child] > 1 && [lindex $child 0] eq $inner && [llength $child] - 1 <= $width} {
        set literals [lrange $child 1 end]
      } else {
        set literals [list $child]
      }
      while {[llength $literals] < $width} {
        lappend literals [lindex $literals end]
      }
      foreach literal $literals {
        lassign [pin_plan $literal] literal_cost literal_depth tree
        incr cost $literal_cost
        set depth [expr {max($depth, $literal_depth + $stages)}]
        lappend inputs $tree
      }
    }
    if {$cost >= $infinite} continue
    lassign $best best_cost best_depth
    if {$best_cost >= $infinite || $depth < $best_depth || ($depth == $best_depth && $cost < $best_cost)} {
      set best [list $cost $depth [list gate $form $inputs]]
    }
  }
  dict unset busy $key
  dict set memo $key $best
  return $best
}

# -----------------------------------------------------------------------------
# Spares, wiring and touched nets
# -----------------------------------------------------------------------------

# Each used spare is {cell form net name sources}. A flop's form is
# {master output {D} flop}.
set used     {}
set touched  {}
set built    {}
set new_nets 0

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc eco_net {} {
  global block eco_stage new_nets
  set net [odb::dbNet_create $block ${eco_stage}_net_$new_nets]
  incr new_nets
  touch $net
  return $net
}

# The free spare of a master nearest to a point
proc take_spare {master point} {
  global spares eco_stage
  lassign $point x y
  set best ""
  set distance 0
  foreach inst [dict get $spares $master] {
    lassign [$inst getLocation] sx sy
    set here [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $here < $distance} {
      set best $inst
      set distance $here
    }
  }
  if {$best eq ""} {
    error "$eco_stage: no free $master left"
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  return $best
}

# One pin of a spare moved from its tie net to a net of the change
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc source_text {tree net} {
  switch [lindex $tree 0] {
    gate    { return [$net getName] }
    default { return [lindex $tree 1] }
  }
}

# build TREE SINK NAME: the net of a tree, built from its inputs up. Each
# gate takes the free spare nearest to its inputs' places and the sink.
proc build {tree sink name} {
  global leaves built used
  switch [lindex $tree 0] {
    leaf {
      return [lindex [dict get $leaves [lindex $tree 1]] 0]
    }
    signal {
      lassign $tree kind label subtree depth
      if {![dict exists $leaves $label]} {
        set net [build $subtree $sink $label]
        dict set leaves $label [list $net [net_place $net] $depth]
      }
      return [lindex [dict get $leaves $label] 0]
    }
  }
  if {[dict exists $built $tree]} {
    return [dict get $built $tree]
  }
  lassign $tree kind form inputs
  lassign $form master output order

  set sources {}
  set places  [list $sink]
  foreach input $inputs {
    set source [build $input $sink ""]
    lappend sources $source
    lappend places [net_place $source]
  }
  set inst [take_spare $master [centre $places]]
  set net  [eco_net]
  $inst setDoNotTouch 0
  [$inst findITerm $output] connect $net

  set texts {}
  foreach pin $order input $inputs source $sources {
    rewire $inst $pin $source
    lappend texts [source_text $input $source]
  }
  $inst setDoNotTouch 1
  lappend used [list $inst $form $net $name $texts]
  dict set built $tree $net
  return $net
}

# eco_map SIGNAL CELL PIN: the signal of the table, built on spares, in
# place of the net on the pin of a cell
proc eco_map {signal inst pin} {
  global infinite memo eco_stage
  lassign [map $signal 1] cost depth tree
  if {$cost >= $infinite} {
    error "$eco_stage: the spare masters cannot form $signal"
  }
  puts "$eco_stage: $signal in $cost gates, $depth stages deep"
  set net [build $tree [$inst getLocation] $signal]
  set memo {}
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  rewire $inst $pin $net
  $inst setDoNotTouch $keep
}

# eco_signal NAME POLARITY SINK: a name of the table built once in the
# given polarity, which later outputs then read as a leaf. The tree mapper
# does not share across outputs, and left to itself it built both
# polarities of some signals, loading their late inputs twice.
proc eco_signal {name polarity sink} {
  global infinite memo eco_stage
  lassign [map $name $polarity] cost depth tree
  if {$cost >= $infinite} {
    error "$eco_stage: the spare masters cannot form $name"
  }
  puts "$eco_stage: [lindex $tree 1] in $cost gates, $depth stages deep"
  build $tree $sink $name
  set memo {}
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Loads, placement refinement, routing and checks
# -----------------------------------------------------------------------------

# An x1 spare into eight loads took about 150 ps at the slow corner, so a
# gate of the change with more than four loads is copied onto other spares
# of its master, and the loads are shared out by place from west to east.
proc share_loads {} {
  global used
  set fanout_limit 4
  foreach entry $used {
    lassign $entry inst form net name texts
    lassign $form master output order outer
    if {$outer eq "flop"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {[llength $loads] <= $fanout_limit} continue

    set loads  [lsort -integer -index 1 $loads]
    set copies [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set share  [expr {([llength $loads] + $copies - 1) / $copies}]
    for {set copy 1} {$copy < $copies} {incr copy} {
      set group  [lrange $loads [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
      set places {}
      foreach load $group {
        lappend places [lrange $load 1 2]
      }
      set twin   [take_spare $master [centre $places]]
      set driven [eco_net]
      $twin setDoNotTouch 0
      [$twin findITerm $output] connect $driven
      foreach pin $order {
        rewire $twin $pin [[$inst findITerm $pin] getNet]
      }
      $twin setDoNotTouch 1
      foreach load $group {
        set iterm [lindex $load 0]
        set cell  [$iterm getInst]
        set keep  [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $iterm disconnect
        $iterm connect $driven
        $cell setDoNotTouch $keep
      }
      lappend used [list $twin $form $driven [string trim "$name copy $copy"] $texts]
    }
  }
}

# Placement refinement: each gate of the change moves to the free spare of
# its master that shortens its nets most, measured as half perimeters, and
# the spare it leaves goes back onto its cluster's tie net. The first pick,
# nearest to each gate's inputs, left wires of 26 um across the cone.
proc net_length {net skip point} {
  lassign $point x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  expr {$x1 - $x0 + $y1 - $y0}
}

proc gate_length {inst point} {
  set length 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    incr length [net_length [$iterm getNet] $inst $point]
  }
  return $length
}

proc move_gate {inst spare} {
  set ties {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set ties [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  $spare setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    touch $net
    $iterm disconnect
    set target [$spare findITerm $pin]
    if {[$target getNet] ne "NULL"} {
      $target disconnect
    }
    $target connect $net
    if {[dict exists $ties $pin]} {
      $iterm connect [dict get $ties $pin]
      touch [dict get $ties $pin]
    }
  }
  $inst setDoNotTouch 1
  $spare setDoNotTouch 1
}

proc refine_places {} {
  global used spares eco_stage
  for {set pass 0} {$pass < 4} {incr pass} {
    set moves 0
    foreach index [lsearch -all $used *] {
      lassign [lindex $used $index] inst form
      if {[lindex $form 3] eq "flop"} continue
      set master [[$inst getMaster] getName]
      set best   $inst
      set length [gate_length $inst [$inst getLocation]]
      foreach spare [dict get $spares $master] {
        set here [gate_length $inst [$spare getLocation]]
        if {$here < $length} {
          set best   $spare
          set length $here
        }
      }
      if {$best eq $inst} continue
      move_gate $inst $best
      dict set spares $master [linsert [lsearch -all -inline -not -exact [dict get $spares $master] $best] end $inst]
      lset used $index 0 $best
      incr moves
    }
    puts "$eco_stage: refinement pass $pass moved $moves gates"
    if {!$moves} break
  }
}

proc eco_finish {} {
  global block before used touched dbu eco_stage
  share_loads
  refine_places

  # Wires of every net whose pins changed go, and those nets are routed
  # again.
  set rerouted {}
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/${eco_stage}_drc.rpt -verbose 1

  # Every cell of A stands where and as it stood, and none was added.
  frozen_cells_check $block $before

  puts "$eco_stage: spares used"
  puts [format "  %-16s %-20s %8s %8s  %s" cell master x_um y_um function]
  foreach entry $used {
    lassign $entry inst form net name sources
    lassign $form master output order outer inverted widths
    lassign [$inst getLocation] x y
    if {$outer eq "flop"} {
      set kind flop
    } else {
      set kind [format "%s%s{%s}" [expr {$outer eq "or" ? "ao" : "oa"}] [expr {$inverted ? "i" : ""}] [join $widths ,]]
    }
    set text "[$net getName] = $kind\([join $sources {, }]\)"
    if {$name ne ""} {
      append text " is $name"
    }
    puts [format "  %-16s %-20s %8.3f %8.3f  %s" [$inst getName] $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $text]
  }
  puts "$eco_stage: [llength $used] spares used, [llength $rerouted] nets routed again"
  foreach name [lsort -dictionary $rerouted] {
    puts "  $name"
  }

  set faults [check_wiring]
  if {$faults} {
    error "$eco_stage: $faults wiring faults after routing"
  }

  write_db $::env(ECO_DATABASE)
}
