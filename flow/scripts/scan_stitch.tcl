# Scan chain stitching

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan_stitch: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the net on an output pin, making one if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 6
set column_width [expr {40 * $dbu}]

# Find the east edge of the west region
# Columns start again at the westmost macro edge, so that no column holds flip-flops on
# both sides of it and each chain crosses into the spine only once. A column across that
# edge stitched its flip-flops back and forth through the spine's mouth (72 scan nets
# crossed it).
set region_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set region_edge [expr {min($region_edge, [[$inst getBBox] xMin])}]
  }
}
set east_offset 100000

# Collect the scan flip-flops by clock and edge
# Falling-edge flip-flops go ahead of rising-edge ones, and the register domain ahead of
# the core domain, so that a chain changes clock at most once.
set groups {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set edge rise
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set edge fall
  }
  set port [clock_port $clock_pin]
  lassign [$inst getLocation] x y
  if {$x < $region_edge} {
    set column [expr {$x / $column_width}]
  } else {
    set column [expr {$east_offset + ($x - $region_edge) / $column_width}]
  }
  dict lappend groups "$port $edge" [list $column $y $inst]
}
set order {}
foreach key {"reg_clk fall" "reg_clk rise" "core_clk fall" "core_clk rise"} {
  if {[dict exists $groups $key]} {
    lappend order $key
  }
}
foreach key [dict keys $groups] {
  if {$key ni $order} {
    error "scan_stitch: flip-flops clocked from $key, which no chain plan covers"
  }
}

# Order each group along columns, up one column and down the next
set sequence {}
foreach key $order {
  set cells [lsort -real -index 1 [lsort -integer -index 0 [dict get $groups $key]]]
  set columns {}
  foreach cell $cells {
    dict lappend columns [lindex $cell 0] $cell
  }
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend sequence [list [lindex $member 2] $key]
    }
    set upward [expr {!$upward}]
  }
  puts "Scan group $key: [llength [dict get $groups $key]] flip-flops"
}

# Cut the sequence into balanced chains and stitch them
set total [llength $sequence]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flip-flops for $chain_count chains"
}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $sequence $start [expr {$end - 1}]]
  set start $end

  # Drive the first scan input from the chain's port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set previous [$scan_in getNet]
  set changes 0
  set last_key ""
  foreach member $members {
    lassign $member inst key
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $inst Q]
    if {$last_key ne "" && $key ne $last_key} {
      incr changes
    }
    set last_key $key
  }

  # Drive the chain's output port from its last flip-flop
  $scan_out disconnect
  $scan_out connect $previous
  puts [format "Chain %d: %d flip-flops, %d clock changes, from %s to %s" $chain \
    [llength $members] $changes [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}

# Remove the tie cells and buffers that drove the scan outputs
eliminate_dead_logic
