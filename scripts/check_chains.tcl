# ============================================================================
# check_chains.tcl : scan chain balance, lockups and membership
# ============================================================================
# tclsh scripts/check_chains.tcl LEVEL CHAIN_FILE, where LEVEL is slice or top.
# Exits 1 on any fault.
if {[llength $argv] != 2 || [lindex $argv 0] ni {slice top}} {
  puts stderr "usage: check_chains.tcl slice|top CHAIN_FILE"
  exit 2
}
lassign $argv level chain_file

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Eight chains a level, none more than 5% longer than the shortest. Only the
# TAP's own registers stay off the chains.
set chain_count  8
set balance      1.05
set off_chain    {u_test.u_tap.*}
set first_stage  {*sync.stage_q\[0\]*}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
if {[catch {open $chain_file} channel]} {
  puts "scan chains: cannot read $chain_file"
  exit 1
}
set headers    [dict create]
set elements   [dict create]
set unchained  {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -regexp -- [lindex $words 0] {
    {^chain$} {
      lassign $words - chain in out - flops - lockups - inverting
      dict set headers $chain [dict create in $in out $out flops $flops lockups $lockups]
      dict set elements $chain {}
    }
    {^unchained$} {
      lappend unchained [lindex $words 1]
    }
    {^\d+$} {
      lassign $words chain position kind clock name
      if {![dict exists $elements $chain]} {
        fault "element of undeclared chain $chain: $line"
        continue
      }
      dict lappend elements $chain [list $kind $clock $name]
    }
    default {
      fault "unreadable line: $line"
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Chain count and balance
# ----------------------------------------------------------------------------
if {[dict size $headers] != $chain_count} {
  fault "[dict size $headers] chains, expected $chain_count"
}
set lengths {}
dict for {chain header} $headers {
  set flops   0
  set lockups 0
  foreach element [dict get $elements $chain] {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
  }
  if {$flops != [dict get $header flops] || $lockups != [dict get $header lockups]} {
    fault "chain $chain lists $flops flops and $lockups lockups, its header says [dict get $header flops] and [dict get $header lockups]"
  }
  lappend lengths $flops
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > $balance * $shortest} {
    fault [format "chains from %d to %d flops: the longest is more than %.0f%% over the shortest" \
      $shortest $longest [expr {100 * ($balance - 1)}]]
  }
}

# ----------------------------------------------------------------------------
# Lockups, synchronizers and membership
# ----------------------------------------------------------------------------
array unset seen
dict for {chain members} $elements {
  set last_clock  ""
  set last_name   ""
  set held_by     ""
  set count [llength $members]
  for {set position 0} {$position < $count} {incr position} {
    lassign [lindex $members $position] kind clock name
    if {[info exists seen($name)]} {
      fault "$name is on chain $seen($name) and chain $chain"
    }
    set seen($name) $chain
    foreach pattern $off_chain {
      if {[string match $pattern $name]} {
        fault "$name on chain $chain belongs off the chains"
      }
    }
    if {$kind eq "lockup"} {
      if {$last_clock eq "" || $clock ne $last_clock} {
        fault "lockup $name on chain $chain is clocked by $clock, not by the flop ahead of it ($last_clock)"
      }
      if {[string match $first_stage $last_name]} {
        fault "chain $chain passes from synchronizer first stage $last_name into a lockup"
      }
      set held_by $clock
      continue
    }
    if {$last_clock ne "" && $clock ne $last_clock && $held_by ne $last_clock} {
      fault "chain $chain crosses from $last_clock to $clock at $name without a lockup latch"
    }
    set last_clock $clock
    set last_name  $name
    set held_by    ""
  }
  if {[string match $first_stage $last_name]} {
    fault "chain $chain ends on synchronizer first stage $last_name"
  }
  if {$level eq "slice" && ($count == 0 || [lindex $members end 0] ne "lockup")} {
    fault "chain $chain of the slice does not end in a lockup latch"
  }
}

foreach name $unchained {
  set allowed 0
  foreach pattern $off_chain {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    fault "$name is on no chain"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "%-6s %-14s %-14s %6s %8s" chain scan_in scan_out flops lockups]
dict for {chain header} $headers {
  puts [format "%-6s %-14s %-14s %6d %8d" $chain [dict get $header in] [dict get $header out] \
    [dict get $header flops] [dict get $header lockups]]
}
puts "off the chains: [llength $unchained]"
foreach text $faults {
  puts "FAIL $text"
}
if {[llength $faults] > 0} {
  puts "scan chains of $chain_file: [llength $faults] faults"
  exit 1
}
puts "scan chains of $chain_file: pass"
