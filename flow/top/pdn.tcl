# ============================================================================
# pdn.tcl : top power grid, M7 joins and M8 and M9 meshes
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
# Rails and M5 and M6 straps feed the band and the east region. M7 straps run
# over the whole die and join the slices' M6 pins. The M8 and M9 meshes carry
# five straps of each rail per bump pitch, one under every row and column of
# that rail's bumps, so that no point of a slice lies more than a few um of
# M7 from a mesh strap.
# The first strap of each mesh is VDD, on the line of the VDD bumps nearest
# the core's south-west corner; VSS straps lie half a strap pitch further.
set mesh_pitch [expr {$bump_pitch / $mesh_straps}]
set mesh_gap   [expr {$mesh_pitch / 2 - $mesh_width}]
set core_box   [[ord::get_db_block] getCoreArea]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set core_x     [expr {double([$core_box xMin]) / $dbu}]
set core_y     [expr {double([$core_box yMin]) / $dbu}]
proc mesh_offset {bump core pitch} {
  set offset [expr {fmod($bump - $core, $pitch)}]
  if {$offset < $pitch / 4} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}
set m8_offset  [mesh_offset $vdd_bump_y $core_y $mesh_pitch]
set m9_offset  [mesh_offset $vdd_bump_x $core_x $mesh_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8  -offset 2.16
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER

# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch than the
# generator's default, which breaks the via spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ischia_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
record_figures 2_pdn
