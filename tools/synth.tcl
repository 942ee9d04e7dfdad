# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the SS corner
# ============================================================================
set design    $::env(DESIGN)
set synth_dir $::env(SYNTH_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first because the first library sets the time unit (ps); the
# macros' views are in ns and must come last.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  lappend libraries $lib_dir/$macro.lib
}
foreach view [split $::env(BLOCK_LIBS)] {
  lappend libraries $view
}
read_liberty $libraries

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells barred as in layout. The flops kept are those with a scan twin
# (DFFHQN to SDFH), so DFFHQx4 and DFFLQx4 stay out. The set/reset flop stays
# in for the TAP's own registers on trst_n, which are left off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set blackboxes [split $::env(BLACKBOXES)]
set read_options {}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl -top $design {*}$read_options [split $::env(RTL_FILES)]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names, and constant or equal ones stay, so that the
# sign-off RTL check and equivalence checking pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $synth_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                 > $synth_dir/results.rpt
report_cell_usage              > $synth_dir/cell_usage.rpt
report_checks -path_count 20   > $synth_dir/paths.rpt
write_register_record $synth_dir/registers.txt
write_netlist $synth_dir/$design.v
