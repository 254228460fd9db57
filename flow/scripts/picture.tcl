# =============================================================================
# picture.tcl : PNG of a placed or routed DEF
# =============================================================================

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
                  $::env(PLATFORM_DIR)/lef/fakeregfile_*x64.lef] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros over the outline; a routed layout shows its signal wires
# too, without the grid. The detailed view draws cells narrower than a
# pixel.
set options [list \
  -display_option {Misc/Instances/* false} \
  -display_option {{Misc/Detailed view} true}]
if {$::env(ROUTED)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  lappend options -display_option {Nets/* false}
}
save_image -width 640 {*}$options $::env(IMAGE)
