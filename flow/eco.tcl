# ============================================================================
# eco.tcl : timing ECO on a routed level
# ============================================================================
set level $::env(LEVEL)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] $level settings.tcl]

set ::clock_tree_built 1
load_stage 5_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
if {[llength $hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set block [ord::get_db_block]
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Parasitics by scene
# ----------------------------------------------------------------------------
# Sign-off's parasitics fit only when sign-off read this same routed
# database, that is a finish without the ECO. Otherwise the stage extracts
# its own, one file for both scenes, since the kit has one set of rules.
if {$::env(ECO_PARASITICS) ne ""} {
  set spef_files [dict create slow $::env(ECO_PARASITICS)/SS.spef fast $::env(ECO_PARASITICS)/FF.spef]
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/5_eco_input.spef
  set spef_files [dict create slow $results_dir/5_eco_input.spef fast $results_dir/5_eco_input.spef]
}
dict for {scene spef} $spef_files {
  read_spef -corner $scene $spef
}

# ----------------------------------------------------------------------------
# Violations before repair
# ----------------------------------------------------------------------------
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

proc report_violations {stage} {
  global results_dir setup_margin hold_margin
  report_checks -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 50 \
    -endpoint_path_count 1 > $results_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 50 \
    -endpoint_path_count 1 > $results_dir/${stage}_hold.rpt
  report_scenes $stage
}

report_violations 5_eco_before

# ----------------------------------------------------------------------------
# Snapshots of cells and connections
# ----------------------------------------------------------------------------
# A cell counts as changed when it is new, resized or moved, and a net as
# touched when its pins changed or one of its cells did.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc changed_cells {before} {
  set changed [dict create]
  dict for {name state} [cell_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed $name 1
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The router's own limits on what repair may disturb come in
# ECO_REPAIR_ARGS from the make include.
remove_fillers
set cells_before [cell_snapshot]
set nets_before  [net_snapshot]

# Each repair runs only where its side misses the margin, since the
# router's hold repair also pads ends that meet it narrowly.
global_route -start_incremental
if {[worst_slack -max -scene slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_REPAIR_ARGS)
}
if {[worst_slack -min -scene fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_REPAIR_ARGS) {*}$hold_repair_args
}

# Only new and changed cells are legalized: the others are locked meanwhile.
set changed [changed_cells $cells_before]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------
set changed [changed_cells $cells_before]
set touched [dict create]
dict for {name pins} [net_snapshot] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts [format "eco: %d cells changed, %d cells more, %d nets to route again" \
  [dict size $changed] $added [dict size $touched]]

global_route -end_incremental

# ----------------------------------------------------------------------------
# Filler cells and supply
# ----------------------------------------------------------------------------
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The route can stop on a pin without access point (DRT-1231) on a net that
# the ECO did not touch. Then every signal wire is taken off, the global
# routes are kept as guides, and the route runs again.
if {[catch {detailed_route -output_drc $results_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: no access to a pin, every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $results_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $results_dir/5_eco.spef
}
report_violations 5_eco

save_stage 5_eco
record_figures 5_eco
puts [format "eco: %d s" [expr {[clock seconds] - $start_time}]]
