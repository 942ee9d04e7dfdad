# ============================================================================
# layout_image.tcl : picture of a level from its DEF
# ============================================================================
# IMAGE_MODE routed draws cells, macros, pins and signal routing; density
# draws the placement density map over the cells.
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

# The power grid is left out in both, since it would hide the rest.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
switch $::env(IMAGE_MODE) {
  routed {
  }
  density {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
      -display_option {{Heat Maps/Placement Density} true}
  }
  default {
    error "layout_image: IMAGE_MODE must be routed or density"
  }
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
