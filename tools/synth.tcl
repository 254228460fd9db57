# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR [BLOCK_LIB ...]
# Run from the repository root. LEVEL is ars_slice or hanley_ars.

lassign $argv level out_dir
set block_libs [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir $out_dir/stages

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------

# Cells first, since the first library sets the units (ps, fF); the
# register files' views are in ns and pF.
foreach vt {R L SL} {
  foreach group {AO_*VT INVBUF_*VT OA_*VT SEQ_*VT SIMPLE_*VT} {
    set pattern [string map [list *VT ${vt}VT] asap7sc7p5t_${group}_SS_nldm_*.lib*]
    foreach lib [glob $platform/lib/NLDM/$pattern] {
      if {![string match *250407* $lib]} { read_liberty $lib }
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach lib $block_libs { read_liberty $lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Weak and delay cells are kept for hold repair. Scan flops come in after
# the floorplan, and flops without a scan twin are barred. The wrapper's
# ICGx1 is instantiated and stays.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources [glob rtl/common/*.sv]
switch $level {
  ars_slice {
    lappend sources {*}[glob rtl/slice/*.sv]
  }
  hanley_ars {
    lappend sources {*}[glob rtl/slice/*.sv] {*}[glob rtl/top/*.sv]
    read_rtl -blackbox ars_slice
  }
  default {
    error "unknown level $level"
  }
}
read_rtl -top $level -ignore_assertions {*}[lsort $sources]

# Registers keep their names and polarity, so the netlist pairs with the
# RTL register by register, and constant or equal ones are not merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 8

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -effort high -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out_dir/$level.v
report_results          > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/ends.txt
report_checks -path_count 5 > $out_dir/paths.txt
