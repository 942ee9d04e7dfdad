# ============================================================================
# trunk_trim.tcl : 1.0 GHz trunk trim on the routed top
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

if {![info exists ::env(ISCHIA_GRADE)] || $::env(ISCHIA_GRADE) ne "1ghz"} {
  error "trunk_trim.tcl: the trim is measured on the 1.0 GHz grade's routed top alone"
}

set ::clock_tree_built 1
load_stage 5_route
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Tap and leaf buffers of S4 and S5
# ----------------------------------------------------------------------------
# On sign-off's parasitics S4 and S5 reach their pins 10 to 12 ps ahead of S0
# and S1. The tap and the leaf of each slice go from SLVT to LVT, which holds
# them back about 6 ps, so that each slice moves together with the stop
# registers beside it. The LVT cell has the same outline and pins, so no wire
# is touched.
set trim_slices {u_slice4 u_slice5}
set trim_cell   BUFx16f_ASAP7_75t_L
set trim_master [$db findMaster $trim_cell]

set trimmed {}
foreach slice $trim_slices {
  set index [string range $slice 7 end]
  set tap [[[[$block findITerm $slice/core_clk] getNet] getFirstOutput] getInst]
  foreach inst [list $tap [$block findInst clock_leaf_$index]] {
    set master [$inst getMaster]
    if {[$master getWidth] != [$trim_master getWidth] || [$master getHeight] != [$trim_master getHeight]} {
      error "trunk_trim.tcl: [$inst getName] is a [$master getName], of another outline than $trim_cell"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $trim_master
    $inst setDoNotTouch 1
    lappend trimmed "[$inst getName] [$master getName] -> $trim_cell"
  }
}
foreach line $trimmed {
  puts "trunk trim: $line"
}

save_stage 5_trim
