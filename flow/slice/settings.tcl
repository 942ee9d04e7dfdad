# ============================================================================
# settings.tcl : slice outline, pins, grid and layers
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The width follows the synthesized area at a fixed height of 400 rows. It is
# rounded to 0.216 + 0.432 k um, so that M5 pins stay on track when the top
# mirrors odd slices about the y axis, and the core stays on the site grid.
set slice_utilization   0.54
set slice_rows          400
set core_margin         1.08
set width_step          0.432
set width_offset        0.216

# Keep-out around every macro, free of rows and taps
set macro_halo          2.0

# Logic channel between the two data macros of a pair, and between the two
# columns of tag macros
set data_channel        18.0
set tag_channel         10.0

# Lower edges of the two tag macro rows, above the core's lower edge
set tag_row_offsets     {34.0 44.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# Width of the stretch at the middle of the north edge for clock, reset,
# identity and wrapper pins
set control_pin_span    12.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_pin_layer      M6

# M5 straps over the tag macros. Each tag macro draws about 3 mW through
# 14.6 um of thin M4 rails, and the core's 2.16 um strap pitch gives those
# rails too few vias: the drop there read 0.575% against the 0.4% share.
set tag_strap_width     0.216
set tag_strap_pitch     0.864

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers       M2-M6
set clock_layers        M4-M6
set top_routing_layer   M6
