# ============================================================================
# layout_image.tcl : picture of a placed level from its DEF
# ============================================================================
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set height_um [expr {double([$die dy]) / $dbu}]

# The picture is IMAGE_HEIGHT pixels tall, whatever the outline's shape.
set resolution [expr {$height_um / $::env(IMAGE_HEIGHT)}]
# Cells, macros and pins without the power grid, which would hide them
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_FILE)
