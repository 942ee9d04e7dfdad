# ============================================================================
# pdn.tcl : slice power grid on M1, M2, M5 and M6
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M5 straps run over the whole slice, data macros included: the memories
# draw most of the slice's current, through their M4 rails. The M6 straps
# become the slice's supply pins, which the top's M7 straps join.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The halo keeps the grid's vias clear of the macros' pin edges. The data
# macros take the core's M5 straps. The tag macros get denser and wider M5
# straps of their own, which replace the core's over them.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

define_pdn_grid -name data_memories -voltage_domains CORE -macro -cells fakeram_256x128 -halo $halo
add_pdn_connect -grid data_memories -layers {M4 M5}

define_pdn_grid -name tag_memories -voltage_domains CORE -macro -cells fakeram7_64x28 -halo $halo
add_pdn_stripe -grid tag_memories -layer M5 -width $tag_strap_width -spacing 0.072 -pitch $tag_strap_pitch -offset 0.3
add_pdn_connect -grid tag_memories -layers {M4 M5}
add_pdn_connect -grid tag_memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
record_figures 2_pdn
