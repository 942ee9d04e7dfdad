# ============================================================================
# scenes.tcl : slow and fast timing scenes after placement
# ============================================================================
# From the clock tree on, setup is repaired at SS and hold at FF in the same
# session, so that a hold buffer never costs setup unseen. common.tcl has
# read the SS libraries; the FF ones are added here and each corner becomes a
# scene of its own.
proc corner_libraries {tag block_views} {
  global lib_dir macro_lib_dir macro_masters
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]] 0]
  }
  foreach macro $macro_masters {
    lappend files $macro_lib_dir/$macro.lib
  }
  return [concat $files $block_views]
}

set fast_block_libs {}
if {[info exists ::env(BLOCK_LIBS_FAST)]} {
  set fast_block_libs $::env(BLOCK_LIBS_FAST)
}

# The memories' typical view serves both scenes and is read once.
set fast_libraries [corner_libraries FF $fast_block_libs]
foreach library $fast_libraries {
  if {[file tail [file rootname $library]] ni $macro_masters} {
    read_liberty $library
  }
}

define_scene slow -liberty [corner_libraries SS $block_libs]
define_scene fast -liberty $fast_libraries

# ----------------------------------------------------------------------------
# Figures by scene
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at FF; both are printed for each scene.
# Cells and their area leave out taps, fillers and decaps.
proc report_scenes {stage} {
  global results_dir design
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cell_count 0
  set cell_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match DECAP* [$master getName]]} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set lines {}
  foreach scene {slow fast} {
    lappend lines [format "%-12s %-11s %-5s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %7.1f  hold_tns_ps %9.1f  cells %6d  cell_area_um2 %8.1f" \
      $design $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] \
      $cell_count $cell_area]
  }
  set channel [open $results_dir/$stage.scenes w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
