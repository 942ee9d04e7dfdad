# ============================================================================
# swap.tcl : replace functional flops with their scan twins
# ============================================================================
# Every DFFHQN flop on a scanned clock becomes the SDFH flop of the same drive
# and Vt. Both have only QN, so the function keeps its polarity. SE and SI
# stay open until the chains are stitched after global placement.
set scan_clocks   {core_clk cfg_clk}
set scan_excluded {u_test.u_tap.*}

set block [ord::get_db_block]

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------
# Clocks are looked up before the first edit: each edit makes the timer
# propagate its clocks again.
set left_out 0
set faults   {}
set swaps    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr left_out
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    lappend faults "$name ($master_name) has no scan twin"
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins $name/CLK] clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $scan_clocks} {
    lappend faults "$name is clocked by '$clocks', not by one of $scan_clocks"
    continue
  }
  lappend swaps [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
}

# A new instance takes the old one's nets and then its name, since the two
# masters differ in their pin count.
foreach swap $swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] scan_swap_twin]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
}
set swapped [llength $swaps]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Every ICG's test enable must come from logic, never from a tie, so that
# test_mode or scan_en can force the gate open.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied && [$net getFirstOutput] ne "NULL"} {
    set tied [string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]
  }
  if {$tied} {
    lappend faults "clock gate [$inst getName] has no test enable"
  }
}

foreach fault $faults {
  puts "scan swap: $fault"
}
if {[llength $faults] > 0} {
  error "scan swap failed: [llength $faults] faults"
}
puts "scan swap: $swapped flops swapped, $left_out left off the chains, $gates clock gates"
