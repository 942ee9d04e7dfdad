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
# Tag memory rail vias
# ----------------------------------------------------------------------------
# The tag memories' M4 supply rails are 0.096 um tall, four minimum widths.
# The via rule fills each crossing of a tag strap with a rail, so the via's M4
# enclosure is 0.216 x 0.096 um. The memory's layout is an empty cell, and the
# enclosure then stands alone at the top with an edge of an even multiple of
# the minimum width (M4.W.3). Each of these vias becomes one row of cuts
# inside an enclosure three minimum widths (0.072 um) tall, centred on the
# rail. M4 edges need a grid only in x, which the strap sets.
proc tag_rail_crossings {block} {
  set crossings {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
      continue
    }
    foreach net_name {VDD VSS} {
      set rails {}
      set iterm [$inst findITerm $net_name]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          set rect [$box getBox]
          [$inst getTransform] apply $rect
          lappend rails [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach strap [$swire getWires] {
          if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M5"} {
            continue
          }
          foreach rail $rails {
            lassign $rail x0 y0 x1 y1
            if {[$strap xMin] >= $x0 && [$strap xMax] <= $x1 &&
                [$strap yMin] <= $y0 && [$strap yMax] >= $y1} {
              lappend crossings [list $net_name [expr {([$strap xMin] + [$strap xMax]) / 2}] \
                                     [expr {($y0 + $y1) / 2}]]
            }
          }
        }
      }
    }
  }
  return $crossings
}

# Each crossing must hold exactly one via of the given name, centred on it.
proc tag_rail_vias_missing {block crossings via_name} {
  set centres {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
            [[$box getBlockVia] getName] eq $via_name} {
          lappend centres [list $net_name {*}[$box getViaXY]]
        }
      }
    }
  }
  set missing [llength [lsort -unique [struct_difference $crossings $centres]]]
  return [list $missing [llength $centres]]
}

proc struct_difference {wanted present} {
  set seen [dict create]
  foreach item $present {
    dict incr seen $item
  }
  set left {}
  foreach item $wanted {
    if {![dict exists $seen $item] || [dict get $seen $item] != 1} {
      lappend left $item
    }
  }
  return $left
}

set block [ord::get_db_block]
set tag_via_name via4_5_216_72_tag_rail
set tag_via [odb::dbVia_create $block $tag_via_name]
set params [odb::dbViaParams]
set via_tech [[ord::get_db] getTech]
$params setBottomLayer [$via_tech findLayer M4]
$params setCutLayer [$via_tech findLayer V4]
$params setTopLayer [$via_tech findLayer M5]
$params setXCutSize 216
$params setYCutSize 24
$params setXCutSpacing 34
$params setYCutSpacing 34
$params setXBottomEnclosure 0
$params setYBottomEnclosure 24
$params setXTopEnclosure 0
$params setYTopEnclosure 0
$params setNumCutRows 1
$params setNumCutCols 1
$tag_via setViaGenerateRule [$via_tech findViaGenerateRule M5_M4widePWR0p864]
$tag_via setViaParams $params

set crossings [tag_rail_crossings $block]
if {[llength $crossings] == 0} {
  error "pdn: no tag memory rail crossing found"
}

# The check must see every crossing without the new via before the swap.
lassign [tag_rail_vias_missing $block $crossings $tag_via_name] missing_before present_before
if {$missing_before != [llength $crossings]} {
  error "pdn: tag rail via check found $missing_before of [llength $crossings] crossings without the new via before the swap"
}

set swapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[$via getName] eq $tag_via_name || [[$via getBottomLayer] getName] ne "M4" ||
          [[$via getViaParams] getYCutSize] != 24 ||
          [[$via getViaParams] getXCutSize] != 216} {
        continue
      }
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $tag_via $x $y $shape
      incr swapped
    }
  }
}

lassign [tag_rail_vias_missing $block $crossings $tag_via_name] missing present
puts "pdn: tag memory rail crossings [llength $crossings], vias of the new kind $present, swapped $swapped, crossings without one $missing"
if {$missing != 0 || $present != [llength $crossings]} {
  error "pdn: $missing tag rail crossings lack a via of the new kind"
}

# ----------------------------------------------------------------------------
# Supply pins in segments
# ----------------------------------------------------------------------------
# Sign-off's drop analysis draws a block's current at the middle of each of
# its pin rectangles. With one rectangle per M6 strap, the top read the whole
# slice's current at the slice's middle and lost most of its drop on the M6
# between there and the nearest M7 strap. Each strap is written as pin
# rectangles one top M7 pitch long, so that the current enters along the
# strap, as the cells draw it. The metal is the same.
set dbu         [$block getDbUnitsPerMicron]
set pin_segment [expr {round(10.8 * $dbu)}]
set segments 0
set straps 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $grid_pin_layer || [$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} {
        error "pdn: $net_name pin box on [[$box getTechLayer] getName] is no horizontal $grid_pin_layer strap"
      }
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      incr straps
      for {set x $x_min} {$x < $x_max} {incr x $pin_segment} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x $y_min [expr {min($x + $pin_segment, $x_max)}] $y_max
        $pin setPlacementStatus $status
        incr segments
      }
    }
  }
}
puts "pdn: $straps $grid_pin_layer supply straps written as $segments pin rectangles"
if {$straps == 0 || $segments < 10 * $straps} {
  error "pdn: $straps supply straps gave only $segments pin rectangles"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
record_figures 2_pdn
