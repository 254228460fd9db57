# =============================================================================
# eco_b1.tcl : stepping B change 1 on placed spares
# =============================================================================

# The link select of B excludes a link whose aged load reads 15 unless all
# eight do. The logic sits between the S3 aged-load registers' inputs and
# the input of the exclude-mask register.
set eco_stage eco_b1
source [file join [file dirname [info script]] eco_spares.tcl]

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

# The aged loads as S3 registers them, and A's exclude mask as it reaches
# its register, each with its setup slack in A. The mask arrives about
# 200 ps before the aged loads.
set aged_bits    [eco_register_bits $::env(ECO_AGED) D 32]
set exclude_bits [eco_register_bits $::env(ECO_EXCLUDE) D 8]

dict for {bit entry} $aged_bits {
  lassign $entry inst net
  eco_leaf aged.$bit $net [get_property [eco_pin $inst D] slack_max]
}
dict for {bit entry} $exclude_bits {
  lassign $entry inst net
  eco_leaf mask.$bit $net [get_property [eco_pin $inst D] slack_max]
}
eco_depths

# -----------------------------------------------------------------------------
# Function table
# -----------------------------------------------------------------------------

for {set link 0} {$link < 8} {incr link} {
  set bits {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend bits aged.[expr {4 * $link + $bit}]
  }
  dict set functions fifteen.$link [list and {*}$bits]
}
set links {}
for {set link 0} {$link < 8} {incr link} {
  lappend links fifteen.$link
}
dict set functions all_fifteen [list and {*}$links]
for {set link 0} {$link < 8} {incr link} {
  dict set functions exclude.$link [list or mask.$link [list and fifteen.$link {not all_fifteen}]]
}

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------

# Each link's detector is built once, true, and the all-fifteen tree
# from the eight of them, inverted, so that every aged load has one gate
# more to drive.
set registers {}
for {set link 0} {$link < 8} {incr link} {
  set register [lindex [dict get $exclude_bits $link] 0]
  lappend registers [$register getLocation]
  eco_signal fifteen.$link 1 [$register getLocation]
}
eco_signal all_fifteen 0 [centre $registers]
for {set link 0} {$link < 8} {incr link} {
  eco_map exclude.$link [lindex [dict get $exclude_bits $link] 0] D
}
eco_finish
