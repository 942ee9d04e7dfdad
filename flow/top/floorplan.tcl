# ============================================================================
# floorplan.tcl : top strip, slice row, pins and taps
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ischia_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}

set slice_master [[ord::get_db] findMaster ischia_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set slice_pitch  [expr {$slice_width + $slice_channel}]

set row_height  0.27
set row_bottom  [expr {$core_margin + $south_rows * $row_height}]
set row_top     [expr {$row_bottom + $slice_height}]
set die_height  [expr {$row_top + $band_rows * $row_height + $core_margin}]

# M5 tracks repeat every 0.048 um: the row starts on one.
set track_pitch 0.048
set row_west    [expr {ceil($core_margin / $track_pitch) * $track_pitch}]
set row_east    [expr {$row_west + 8 * $slice_width + 7 * $slice_channel}]
set east_west   [expr {$row_east + $slice_channel}]
set die_width   [expr {$east_west + $east_region_width + $core_margin}]
set die_width   [expr {ceil($die_width / 0.432) * 0.432}]

puts [format "top outline: die %.3f x %.3f um, slice row %.3f to %.3f um" \
  $die_width $die_height $row_west $row_east]

# The strip under the slice row lies outside the core: it has no rows and
# carries only the scan wires between the south pins and the slices.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $row_bottom [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------
# Odd slices are mirrored about the y axis, so that their clockwise flow runs
# west, as the folded ring needs.
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  set orient [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name $slice -orientation $orient \
    -location [list [expr {$row_west + $index * $slice_pitch}] $row_bottom]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A side halo of half a channel removes the rows between slices, so the
# channels carry wires only.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x [expr {$slice_channel / 2}] -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc north_region {middle span} {
  return [format "top:%.3f-%.3f" [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]]
}

# Client ports over their stops
foreach client {0 1 2 3} place $client_places {
  set middle [expr {$row_west + $place * $slice_pitch - $slice_channel / 2}]
  set_io_pin_constraint -pin_names [port_names client${client}_*] \
    -region [north_region $middle $client_pin_span]
}

# Clock and core reset at the middle of the north edge, where the clock's
# trunk and the reset pipeline start
set die_middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
  -region [north_region $die_middle 4.0]

# L2 port, register ring, TAP and test pins on the east edge
set_io_pin_constraint -pin_names [port_names {l2_* cfg_* tck tms tdi tdo trst_n test_mode scan_en}] \
  -region right:*

# Each slice's scan ports under it, the top's own under the east region
for {set index 0} {$index < 8} {incr index} {
  set chains {}
  for {set bit [expr {8 * $index + 8}]} {$bit < 8 * $index + 16} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set middle [expr {$row_west + $index * $slice_pitch + $slice_width / 2}]
  set_io_pin_constraint -pin_names $chains \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - 20}] [expr {$middle + 20}]]
}
set chains {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $chains \
  -region [format "bottom:%.3f-%.3f" $east_west [expr {$die_width - $core_margin}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 4 -min_distance_in_tracks

source [file join [file dirname [info script]] .. scan swap.tcl]

save_stage 1_floorplan
record_figures 1_floorplan
