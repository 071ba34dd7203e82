# Scan chain trace

set placed $::env(VD_PLACED)
set work $::env(VD_SCAN_WORK)
set chain_count 6

read_db $placed
set block [ord::get_db_block]

# Write the stitched netlist
write_verilog $work/vd_slice_placed.v
puts "trace_chains: wrote $work/vd_slice_placed.v"

# Return the scan data pins and output ports that a net reaches, through buffers and inverters
# Each entry is the pin or port and the number of inverters passed on the way.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads [list pin $iterm $inversions]
    } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv)_[0-9]+$} \
                 $master -> kind]} {
      set output [$inst findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set step [expr {[string match *inv $kind] ? 1 : 0}]
      lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
    }
  }
  return $loads
}

# Return the clock port and edge of a flip-flop, through buffers, inverters and clock gates
proc clock_source {inst} {
  set edge rise
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set edge fall
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $edge]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match "*inv*" [[$driver_inst getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [$driver_inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return [list none $edge]
}

# Count the scan flip-flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "trace_chains: $scan_flops scan flip-flops in the database"

# Walk each chain from scan_in to scan_out
set errors {}
set visited [dict create]
set lengths {}
set chains [dict create]
set report [open $work/chains.txt w]
set members_file [open $work/chain_members.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend errors "chain $chain has no scan_in net"
    lappend lengths 0
    dict set chains $chain {}
    puts $report "$chain 0 0 0 none none"
    continue
  }
  set net [$start getNet]
  set inversions 0
  set members {}
  set clocks {}
  set changes 0
  set falling 0
  set last_clock ""
  set end ""
  while {1} {
    set loads [scan_loads $net $inversions]
    set pins [lsearch -all -inline -index 0 $loads pin]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $pins] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] kind end inversions
      break
    }
    if {[llength $pins] != 1 || [llength $ports] != 0} {
      lappend errors "chain $chain forks or stops after [llength $members] flip-flops at net\
        [$net getName] ([llength $pins] scan inputs, [llength $ports] ports)"
      break
    }
    lassign [lindex $pins 0] kind iterm inversions
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      lappend errors "chain $chain reaches $name a second time"
      break
    }
    dict set visited $name $chain
    lappend members $name
    lassign [clock_source $inst] clock edge
    if {$edge eq "fall"} {
      incr falling
    }
    if {$last_clock ne "" && "$clock $edge" ne $last_clock} {
      incr changes
    }
    set last_clock "$clock $edge"
    dict incr clocks "$clock $edge"
    puts $members_file "$chain [llength $members] $clock $edge $name"
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend errors "chain $chain stops at $name, whose Q is open"
      break
    }
    set net [$output getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend errors "chain $chain ends on $end"
  }
  if {$changes > 1} {
    lappend errors "chain $chain changes clock or edge $changes times"
  }
  if {$falling > 0} {
    lappend errors "chain $chain has $falling falling-edge flip-flops, which the shift bench does not model"
  }
  set length [llength $members]
  dict set chains $chain $members
  lappend lengths $length
  set parity [expr {$inversions % 2}]
  puts $report "$chain $length $parity $changes [lindex $members 0] [lindex $members end]"
  puts [format "trace_chains: chain %d: %d flip-flops, %d inversions, %d clock changes, to %s" \
    $chain $length $inversions $changes [expr {$end eq "" ? "nothing" : $end}]]
  dict for {key count} $clocks {
    puts "trace_chains:   $key: $count"
  }
}
close $report
close $members_file

# Choose a link for the fault case
# The fault case feeds the next flip-flop of a chain from the scan input of the one before,
# so that the chain skips one flip-flop. Only nets whose names need no escape are chosen, for
# sed, and most nets inside the units carry hierarchical names, so every chain is searched,
# chain 3 first.
set fault ""
foreach fault_chain {3 2 4 1 5 0} {
  set chain_members [dict get $chains $fault_chain]
  for {set index 1} {$index < [llength $chain_members] - 1} {incr index} {
    set skipped [[[$block findInst [lindex $chain_members $index]] findITerm SCD] getNet]
    set next [[[$block findInst [lindex $chain_members [expr {$index + 1}]]] findITerm SCD] getNet]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$skipped getName]] && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$next getName]]} {
      set fault "$fault_chain [$skipped getName] [$next getName] [lindex $chain_members $index]"
      break
    }
  }
  if {$fault ne ""} {
    break
  }
}
set fault_file [open $work/fault_link.txt w]
puts $fault_file $fault
close $fault_file
if {$fault eq ""} {
  lappend errors "no link of any chain has plain net names for the fault case"
} else {
  puts "trace_chains: fault case skips [lindex $fault 3] in chain $fault_chain"
}

# Check coverage and balance
set traced [dict size $visited]
if {$traced != $scan_flops} {
  lappend errors "the chains hold $traced of $scan_flops scan flip-flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "trace_chains: chains hold $traced of $scan_flops scan flip-flops, lengths $shortest to $longest"
if {$shortest == 0 || $longest > 1.05 * $shortest} {
  lappend errors "chain lengths $shortest to $longest differ by more than 5%"
}

# Report the result
foreach error $errors {
  puts "trace_chains: ERROR $error"
}
if {[llength $errors] > 0} {
  puts "trace_chains: FAIL"
  exit 1
}
puts "trace_chains: PASS, lengths in $work/chains.txt"
