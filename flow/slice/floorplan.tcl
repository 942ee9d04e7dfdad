# ============================================================================
# floorplan.tcl : slice outline, macros, pins and taps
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
# Flops are counted at the size of their scan twins (DFFHQN to SDFH), which
# replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height  0.27
set core_height [expr {$slice_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set core_width [expr {($cell_area + $macro_area) / $slice_utilization / $core_height}]
set steps      [expr {int(ceil(($core_width + 2 * $core_margin - $width_offset) / $width_step))}]
set die_width  [expr {$width_offset + $steps * $width_step}]

# A width given from outside holds the outline still while the logic changes.
if {[info exists ::env(SLICE_WIDTH)] && $::env(SLICE_WIDTH) ne ""} {
  set die_width $::env(SLICE_WIDTH)
}

puts [format "slice outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro pins lie on the west edge in R0. MY turns them east, so each data pair
# faces its own logic channel and the two tag columns face each other.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set site_width 0.054
set data_width 16.72
set tag_width  14.63

set data_macros [macros_of fakeram_256x128]
set tag_macros  [macros_of fakeram7_64x28]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4} {
  error "expected 4 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

set data_x [list \
  $core_left \
  [expr {$core_left + $data_width + $data_channel}] \
  [expr {$core_right - 2 * $data_width - $data_channel}] \
  [expr {$core_right - $data_width}]]
set data_orient {MY R0 MY R0}

foreach macro $data_macros x $data_x orient $data_orient {
  place_macro -macro_name $macro -orientation $orient \
    -location [list [snap $x $site_width] $core_bottom]
}

# Tag macros sit between the pairs: ways 0 and 1 in the west column, 2 and 3
# in the east column.
set pair_gap_left  [expr {$core_left + 2 * $data_width + $data_channel}]
set pair_gap_right [expr {$core_right - 2 * $data_width - $data_channel}]
set gap_middle     [expr {($pair_gap_left + $pair_gap_right) / 2}]

set tag_x [list \
  [expr {$gap_middle - $tag_channel / 2 - $tag_width}] \
  [expr {$gap_middle - $tag_channel / 2 - $tag_width}] \
  [expr {$gap_middle + $tag_channel / 2}] \
  [expr {$gap_middle + $tag_channel / 2}]]
set tag_y [list \
  [lindex $tag_row_offsets 0] [lindex $tag_row_offsets 1] \
  [lindex $tag_row_offsets 0] [lindex $tag_row_offsets 1]]
set tag_orient {MY MY R0 R0}

foreach macro $tag_macros x $tag_x y $tag_y orient $tag_orient {
  place_macro -macro_name $macro -orientation $orient \
    -location [list [snap $x $site_width] [expr {$core_bottom + [snap $y $row_height]}]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North edge: the west half carries the clockwise inputs and the
# counter-clockwise outputs, the east half the counter-clockwise inputs and
# the clockwise outputs, with the control pins between the halves. The clockwise
# flow runs east, and the top mirrors odd slices so that theirs runs west.
# Within a half the two links alternate bit by bit, in the bit order of the
# ring registers, so every bit of either direction crosses the slice over the
# same distance (half the edge and the control pins, about 96 um).
proc link_pins {prefix} {
  set pins [list ${prefix}_valid]
  for {set bit 0} {$bit < 152} {incr bit} {
    lappend pins "${prefix}_flit\[$bit\]"
  }
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend pins "${prefix}_token\[$bit\]"
  }
  return $pins
}

proc interleave {first second} {
  set pins {}
  foreach a $first b $second {
    lappend pins $a $b
  }
  return $pins
}

set half_edge   [expr {($core_right - $core_left - $control_pin_span) / 2}]
set middle_west [expr {$core_left + $half_edge}]
set middle_east [expr {$middle_west + $control_pin_span}]

set_io_pin_constraint -pin_names [interleave [link_pins ring_cw_in] [link_pins ring_ccw_out]] \
  -region [format "top:%.3f-%.3f" $core_left $middle_west] -group -order
set_io_pin_constraint -pin_names [interleave [link_pins ring_ccw_in] [link_pins ring_cw_out]] \
  -region [format "top:%.3f-%.3f" $middle_east $core_right] -group -order

set control_pins {}
foreach port [get_ports {core_clk core_rst_n slice_id* wrck wrstn selectwir shiftwr capturewr updatewr wsi wso xtest_*}] {
  lappend control_pins [get_full_name $port]
}
set_io_pin_constraint -pin_names $control_pins \
  -region [format "top:%.3f-%.3f" $middle_west $middle_east]

# Scan pins on the south edge, in the gap between the data pairs
set scan_pins {}
foreach port [get_ports {scan_in* scan_out* scan_en test_mode}] {
  lappend scan_pins [get_full_name $port]
}
set_io_pin_constraint -pin_names $scan_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$pair_gap_left + $macro_halo}] [expr {$pair_gap_right - $macro_halo}]]

# Ring pins are spread over their whole stretch, as far apart as it allows
set track_pitch  0.048
set pin_distance [expr {int($half_edge / 318 / $track_pitch)}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_distance -min_distance_in_tracks

source [file join [file dirname [info script]] .. scan swap.tcl]

save_stage 1_floorplan
record_figures 1_floorplan
