# Clock regions and trunk

# Return the macro rows as lists of boxes in um, the west region's east edge first
# The macro rows' edges differ from column to column, so a point is placed against the
# macros of its own column.
proc vd_region_edges {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set west_ux [$core xMax]
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west_ux [expr {min($west_ux, [$box xMin])}]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
    if {[$box yMin] > $middle} {
      lappend north $corners
    } else {
      lappend south $corners
    }
  }
  return [list [expr {$west_ux / 1000.0}] $north $south]
}

# Return the macro of a row whose columns lie nearest a point's x
proc vd_column_macro {boxes x} {
  set best ""
  set distance 1e9
  foreach box $boxes {
    lassign $box lx ly ux uy
    set away [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0.0)}]
    if {$away < $distance} {
      set distance $away
      set best $box
    }
  }
  return $best
}

# Return the region of a point in um
# SRAM clock pins lie inside the macros' edges, so a point within the margin of the spine
# counts as the spine's.
proc vd_region_of {x y edges {margin 0.0}} {
  lassign $edges west_ux north south
  if {$x < $west_ux} {
    return west
  }
  set spine_uy [lindex [vd_column_macro $north $x] 1]
  set spine_ly [lindex [vd_column_macro $south $x] 3]
  if {$y > $spine_uy + $margin} {
    return north
  }
  if {$y < $spine_ly - $margin} {
    return south
  }
  return spine
}

# Return the region of an instance terminal
proc vd_iterm_region {iterm edges} {
  lassign [$iterm getAvgXY] found x y
  set margin [expr {[[[$iterm getInst] getMaster] isBlock] ? 40.0 : 0.0}]
  return [vd_region_of [expr {$x / 1000.0}] [expr {$y / 1000.0}] $edges $margin]
}

# Put a clock buffer at a point in um, its input on one net and its output on a new one
proc vd_clock_buffer {name input_net output_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $inst
}

# Chain repeaters at the given points in um from a driver's output, and return the last
proc vd_clock_trunk {prefix driver points} {
  set net [[$driver findITerm X] getNet]
  set index 0
  foreach point $points {
    lassign $point x y
    set driver [vd_clock_buffer ${prefix}_[incr index] $net ${prefix}_net_$index $x $y]
    set net [[$driver findITerm X] getNet]
  }
  return $driver
}

# Return the points at most step um apart along a path of points, its first point left out
# The path's own points are kept, so that a leg without rows can be spanned by its ends.
proc vd_path_points {path step} {
  set points {}
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $index / double($count)}] \
        [expr {$y0 + ($y1 - $y0) * $index / double($count)}]]
    }
    set previous $point
  }
  return $points
}

# Split core_clk into one tree a region, fed by a buffered trunk
# The sinks lie in a 360 um wide column (the west region), the spine between the macro rows,
# and the north and south channels. One tree over the whole core put its branch points over
# the macros, which legalisation moved back west, so that west buffers drove leaves up to
# 1,400 um away (0.68 ns of clock slew at ss_100C_1v60 on estimated wires in run r27).
# Each region gets a root buffer at its sinks' centroid, and the tree builder builds each
# region's tree from its root. The trunk runs from the port's buffer down to a hub on the
# spine, and from there along the spine to the west and south roots.
proc vd_split_clock_regions {clock_port} {
  set block [ord::get_db_block]
  set edges [vd_region_edges]
  set west_ux [lindex $edges 0]
  set spine_ly [tcl::mathfunc::max {*}[lmap box [lindex $edges 2] {lindex $box 3}]]
  set spine_uy [tcl::mathfunc::min {*}[lmap box [lindex $edges 1] {lindex $box 1}]]
  set spine_y [expr {($spine_ly + $spine_uy) / 2.0}]
  set bterm [$block findBTerm $clock_port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set port_y [expr {[$pin_box yMin] / 1000.0 - 15.0}]

  # Group the sinks by region, with the clock gates apart
  set sinks [dict create]
  foreach iterm [$port_net getITerms] {
    set region [vd_iterm_region $iterm $edges]
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      append region _gates
    }
    dict lappend sinks $region $iterm
  }

  # Buffer the port, then give each region a root at its sinks' centroid
  set port_buffer [vd_clock_buffer ${clock_port}_port_buffer $port_net ${clock_port}_port_tree $port_x $port_y]
  set roots [dict create]
  dict for {region iterms} $sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x / 1000.0}]
      set sum_y [expr {$sum_y + $y / 1000.0}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    if {$region eq "spine"} {
      set y $spine_y
    }
    set root [vd_clock_buffer ${clock_port}_${region}_root [[$port_buffer findITerm X] getNet] \
      ${clock_port}_${region} $x $y]
    set net [[$root findITerm X] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    dict set roots $region [list $root $x $y]
    puts [format "clock_regions: %s %s, %d sinks, root at (%.1f, %.1f)" $clock_port $region \
      [llength $iterms] $x $y]
  }

  # Feed the roots from a hub on the spine below the port, through two trunks
  # A clkbuf_16 meets 150 ps at tt_025C_1v80 into 133 fF, which is a clkbuf_16's input and
  # about 580 um of clock wire at the estimate's 0.215 fF/um, so the trunks' repeaters stand
  # at most 450 um apart. The west trunk runs along the spine towards the west root and
  # feeds the west roots, the east trunk towards the gap between the survivor bank and the
  # sample delay and feeds the spine roots. The south trunk continues from there through
  # the gap, where no rows run, so its repeaters stand at the gap's two ends. The north
  # roots stay on the port's buffer.
  set hub [vd_clock_buffer ${clock_port}_hub [[$port_buffer findITerm X] getNet] ${clock_port}_hub_net \
    $port_x $spine_y]
  set start [list $port_x $spine_y]
  set gap_x [vd_south_gap_x $edges]
  set west_x [expr {[dict exists $roots west] ? [lindex [dict get $roots west] 1] : $west_ux}]
  set feeds [dict create]
  dict set feeds west [vd_clock_trunk ${clock_port}_west_trunk $hub \
    [lrange [vd_path_points [list $start [list $west_x $spine_y]] 450.0] 0 end-1]]
  dict set feeds spine [vd_clock_trunk ${clock_port}_east_trunk $hub \
    [lrange [vd_path_points [list $start [list $gap_x $spine_y]] 450.0] 0 end-1]]
  if {[dict exists $roots south]} {
    lassign [dict get $roots south] inst x y
    set bottom [list [expr {$gap_x + 10.0}] $y]
    dict set feeds south [vd_clock_trunk ${clock_port}_south_trunk [dict get $feeds spine] \
      [concat [list [list $gap_x $spine_y] $bottom] \
        [lrange [vd_path_points [list $bottom [list $x $y]] 450.0] 0 end-1]]]
  }
  dict for {region root} $roots {
    set trunk [lindex [split $region _] 0]
    if {$trunk eq "north"} {
      continue
    }
    set input [[lindex $root 0] findITerm A]
    $input disconnect
    $input connect [[[dict get $feeds $trunk] findITerm X] getNet]
  }
  return [dict keys $roots]
}

# Return the x in um of the gap between the two south-row macros nearest the east edge
proc vd_south_gap_x {edges} {
  set boxes [lsort -real -index 0 [lindex $edges 2]]
  if {[llength $boxes] < 2} {
    error "clock_regions: no gap between the south-row macros"
  }
  return [expr {([lindex $boxes end-1 2] + [lindex $boxes end 0]) / 2.0}]
}

# Return the balance group of a register's clock pin: its clock gate, else its region
proc vd_register_group {pin clock_port} {
  set iterm [sta::sta_to_db_pin $pin]
  set gate ""
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[regexp "^${clock_port}_(west|spine|north|south)(_gates)?\$" [$net getName] -> region]} {
      return [expr {$gate ne "" ? $gate : $region}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
      set gate [$inst getName]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the mean clock arrival in ns at the registers of each balance group
proc vd_group_latencies {clock_port} {
  set totals [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins -clock $clock_port] {
    if {[string match *u_sram/* [get_full_name $pin]]} {
      continue
    }
    set group [vd_register_group $pin $clock_port]
    if {$group eq ""} {
      continue
    }
    dict incr counts $group
    dict set totals $group [expr {([dict exists $totals $group] ? [dict get $totals $group] : 0.0)
      + [get_property $pin arrival_max_rise]}]
  }
  set means [dict create]
  dict for {group count} $counts {
    dict set means $group [expr {[dict get $totals $group] / $count}]
  }
  return $means
}

# Delay the early groups until each group's registers meet the latest within tolerance
# A region's free registers are delayed at its root, a clock gate's registers at the gate's
# clock input, by a clkbuf_4 beside it for each step. The latest group is taken once, ahead
# of the first step. The two halves of the reversal buffer each clock 128 registers along
# the spine, and the tree builder balances only the arrival at the gates, so their
# registers came 0.6 ns after the west region's (run r35).
proc vd_balance_clock_groups {clock_port tolerance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set latest [tcl::mathfunc::max {*}[dict values [vd_group_latencies $clock_port]]]
  set added 0
  for {set step 0} {$step < 40} {incr step} {
    set means [vd_group_latencies $clock_port]
    set late 0
    dict for {group mean} $means {
      if {$latest - $mean <= $tolerance} {
        continue
      }
      set inst [$block findInst $group]
      if {$inst eq "NULL"} {
        set inst [$block findInst ${clock_port}_${group}_root]
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      lassign [$inst getLocation] x y
      set buffer [odb::dbInst_create $block $master ${clock_port}_balance_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${clock_port}_balanced_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm X] connect $net
      $input disconnect
      $input connect $net
      incr added
      incr late
    }
    if {$late == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set means [vd_group_latencies $clock_port]
  puts [format "clock_regions: %d delay buffers, groups from %.3f to %.3f ns against %.3f ns" $added \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $latest]
  return $means
}
