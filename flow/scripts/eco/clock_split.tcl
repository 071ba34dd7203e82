# Clock and read-pin repairs of the ECO, on the extracted wires of the routed database

# Nets whose pins the ECO changed without a new or resized cell on them
# eco.tcl takes their wires off with those of the touched cells.
set ::vd_eco_changed_nets [dict create]

# Group points so that each group fits in a box of the given half perimeter (um)
# Agglomerative: the two groups whose joint box is smallest merge first, while it fits.
# Each point is a list {key x y}; the result is a list of groups, each a list of keys.
proc vd_group_points {points span} {
  set groups {}
  foreach point $points {
    lassign $point key x y
    lappend groups [list [list $key] $x $y $x $y]
  }
  while {[llength $groups] > 1} {
    set best -1
    set best_size 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] keys_i ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $j] keys_j bx0 by0 bx1 by1
        set size [expr {max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0)}]
        if {$size <= $span && ($best < 0 || $size < $best_size)} {
          set best $i
          set best_j $j
          set best_size $size
        }
      }
    }
    if {$best < 0} {
      break
    }
    lassign [lindex $groups $best] keys_i ax0 ay0 ax1 ay1
    lassign [lindex $groups $best_j] keys_j bx0 by0 bx1 by1
    set merged [list [concat $keys_i $keys_j] [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
      [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    set groups [lreplace $groups $best_j $best_j]
    set groups [lreplace $groups $best $best $merged]
  }
  set result {}
  foreach group $groups {
    lappend result [lindex $group 0]
  }
  return $result
}

# Location of an instance terminal in um
proc vd_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] valid x y
  if {!$valid} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Split the clock nets whose loads see a slow edge
# Run r19's routed database had clock nets whose loads spread over 300 to 1,200 um: the
# tree builder sizes a gated branch's leaves by the buffer's load, not by their spread, and
# routed on met1 such a leaf reached 190 ps of clock slew at tt_025C_1v80; the trunk nets
# reached 0.8 ns at ss_100C_1v60 at the leaf buffers' inputs. A buffer beside the slow
# pins, as the ECO first did, added a level and spread its own net (672 ps in run r19).
# Here the loads of each such net are grouped by place, within a box of span um in half
# perimeter; the driver keeps the group nearest to it, and each other group gets a copy of
# the driver (a clock buffer or inverter, its input on the driver's input net) at the
# group's centre. The copies stand at the same level of the tree as the driver. A net
# whose loads form one group gets its driver raised to clkbuf_16 when it is a smaller
# clock buffer.
proc vd_split_clock_nets {threshold span prefix} {
  set block [ord::get_db_block]
  set copies 0
  set upsized 0
  set nets_split 0
  set candidates {}
  foreach sta_net [get_nets -hierarchical *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set driver_pin ""
    set loads {}
    set slowest 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_pin $pin
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
          set slowest $slew
        }
      }
    }
    if {$driver eq "" || [llength $loads] < 1} {
      continue
    }
    # Only single-input drivers are copied: clock buffers and inverters
    set inputs 0
    foreach mterm [[[$driver getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
    if {$inputs != 1} {
      continue
    }
    if {$slowest > $threshold} {
      lappend candidates [list $net $driver $loads $slowest [get_cells -of_objects $driver_pin]]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net driver loads slowest sta_inst
    set inst [$driver getInst]
    set master [$inst getMaster]
    set points {}
    set index 0
    foreach iterm $loads {
      lassign [vd_iterm_xy $iterm] x y
      lappend points [list $index $x $y]
      incr index
    }
    set groups [vd_group_points $points $span]
    if {[llength $groups] == 1} {
      if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]]
          && [$master getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        replace_cell $sta_inst \
          [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_16] 0]
        incr upsized
      }
      puts [format "eco: clock net %s, %.3f ns, %d loads in one group, driver %s" \
        [$net getName] $slowest [llength $loads] [[$inst getMaster] getName]]
      continue
    }
    # The driver keeps the group whose centre is nearest to it
    lassign [vd_iterm_xy $driver] dx dy
    set centres {}
    set nearest 0
    set nearest_distance -1
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set cx 0.0
      set cy 0.0
      foreach key [lindex $groups $g] {
        lassign [lindex $points $key] k x y
        set cx [expr {$cx + $x / [llength [lindex $groups $g]]}]
        set cy [expr {$cy + $y / [llength [lindex $groups $g]]}]
      }
      lappend centres [list $cx $cy]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $g
        set nearest_distance $distance
      }
    }
    set output [[$driver getMTerm] getName]
    for {set g 0} {$g < [llength $groups]} {incr g} {
      if {$g == $nearest} {
        continue
      }
      set name ${prefix}clock_copy_$copies
      set copy [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          [$copy findITerm [$mterm getName]] connect [$iterm getNet]
          dict set ::vd_eco_changed_nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block ${prefix}clock_copy_net_$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm $output] connect $copy_net
      foreach key [lindex $groups $g] {
        set iterm [lindex $loads $key]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [lindex $centres $g] cx cy
      set width [[$copy getMaster] getWidth]
      $copy setLocation [expr {round($cx * 1000 - $width / 2)}] [expr {round($cy * 1000)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    dict set ::vd_eco_changed_nets [$net getName] $net
    incr nets_split
    puts [format "eco: clock net %s, %.3f ns, %d loads split into %d groups" \
      [$net getName] $slowest [llength $loads] [llength $groups]]
  }
  puts "eco: $nets_split clock nets split with $copies copies of their drivers, $upsized drivers raised to clkbuf_16"
}

# Length of a minimum spanning tree over points {x y}, in Manhattan distance
proc vd_spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set reach [lrepeat $count 1e18]
  set joined [lrepeat $count 0]
  lset joined 0 1
  set current 0
  set total 0.0
  for {set step 1} {$step < $count} {incr step} {
    lassign [lindex $points $current] cx cy
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $joined $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < [lindex $reach $i]} {
        lset reach $i $distance
      }
      if {$next < 0 || [lindex $reach $i] < [lindex $reach $next]} {
        set next $i
      }
    }
    lset joined $next 1
    set total [expr {$total + [lindex $reach $next]}]
    set current $next
  }
  return $total
}

# Put repeaters on clock nets whose loads lie far from their driver
# The split hangs each copy on its driver's input net, so the trunk nets above the split
# drivers reached from the tree's centre across the core: in run r25 clknet_3_7_0_core_clk_regs
# ran from its driver at x = 373 um to copies at 797, 1,161, 1,379 and 1,781 um, with 442 fF
# on one clkbuf_16, which gives about 0.6 ns of edge at ss_100C_1v60 by its Liberty table
# at any wire; 64 of the 77 pins over 0.5 ns there lay on such nets, and the driver's delay
# (0.84 ns on clkbuf_3_7_0) put a port register 0.502 ns after the clock's mean. Here the
# loads within near um of the driver stay with it; the others are grouped by place, within
# a box of span um in half perimeter, and each group gets a clkbuf_16 between the driver
# and the group's centre, where the wire ahead of the repeater and the group's own wire are
# about equal. A net whose loads all lie within near um of the driver has them halved across
# the driver, and each half gets a repeater at its centre.
# Two ways to pick the nets: by "length", every clock net whose pins' minimum spanning tree
# is longer than limit um, which needs no wires and so serves the first round, whose copies
# have none yet; by "slew", every clock net whose slowest load is over limit ns on the
# extracted wires. On run r25's sign-off parasitics a clock net carried 0.19 to 0.32 fF a um
# of that length, and the nine clock nets over 0.5 ns at ss_100C_1v60 spanned 983 to 1,781
# um. In a trial on run r25's routed database a limit of 950 um also took the port's own
# net (952 um, 0.39 ns at sign-off), so the first round takes 1,000 um and leaves the net at
# 983 um to the second.
proc vd_repeat_clock_nets {by limit near span prefix} {
  if {$by ni {length slew}} {
    error "eco: vd_repeat_clock_nets picks nets by length or slew, not $by"
  }
  set repeaters 0
  set repaired 0
  set candidates {}
  foreach sta_net [get_nets -hierarchical *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    set points {}
    set slowest 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $pin $iterm]
        if {$by eq "slew"} {
          set slew [get_property $pin slew_max]
          if {$slew > $slowest} {
            set slowest $slew
          }
        }
      } else {
        continue
      }
      lappend points [vd_iterm_xy $iterm]
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength $loads] < 2} {
      continue
    }
    if {$by eq "slew"} {
      set measure $slowest
    } else {
      set measure [vd_spanning_length $points]
    }
    if {$measure > $limit} {
      lappend candidates [list $net $driver $loads $measure]
    }
  }
  set unit [expr {$by eq "slew" ? "ns" : "um"}]
  foreach candidate $candidates {
    lassign $candidate net driver loads measure
    set name [$net getName]
    lassign [vd_iterm_xy $driver] dx dy
    set points {}
    set near_span 0.0
    set index 0
    set all {}
    foreach load $loads {
      lassign [vd_iterm_xy [lindex $load 1]] x y
      lappend all [list $index $x $y]
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $near} {
        lappend points [list $index $x $y]
      } elseif {$distance > $near_span} {
        set near_span $distance
      }
      incr index
    }
    if {[llength $points] > 0} {
      set groups [vd_group_points $points $span]
    } else {
      # Loads all about the driver: they are halved across the driver along the axis of their
      # wider spread, and each half gets a repeater at its centre
      set xs [lmap point $all {lindex $point 1}]
      set ys [lmap point $all {lindex $point 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set centre [expr {$axis == 1 ? $dx : $dy}]
      set low {}
      set high {}
      foreach point $all {
        if {[lindex $point $axis] < $centre} {
          lappend low [lindex $point 0]
        } else {
          lappend high [lindex $point 0]
        }
      }
      set points $all
      set near_span 0.0
      set groups {}
      foreach half [list $low $high] {
        if {[llength $half] > 0} {
          lappend groups $half
        }
      }
      if {[llength $groups] < 2} {
        puts [format "eco: clock net %s, %.3f %s, %d loads on one side of the driver and within %.0f um, left" \
          $name $measure $unit [llength $loads] $near]
        continue
      }
    }
    foreach group $groups {
      set pins {}
      set cx 0.0
      set cy 0.0
      set x0 1e9
      set y0 1e9
      set x1 -1e9
      set y1 -1e9
      foreach key $group {
        lassign [lindex $points [lsearch -exact -index 0 $points $key]] k x y
        lappend pins [lindex $loads $key 0]
        set cx [expr {$cx + $x / [llength $group]}]
        set cy [expr {$cy + $y / [llength $group]}]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
      }
      # The wire ahead of the repeater is f times the distance plus the near loads' reach,
      # the wire after it (1 - f) times the distance plus the group's own spread
      set distance [expr {max(1.0, abs($cx - $dx) + abs($cy - $dy))}]
      set spread [expr {$x1 - $x0 + $y1 - $y0}]
      set f [expr {($distance + $spread - $near_span) / (2.0 * $distance)}]
      set f [expr {min(1.0, max(0.3, $f))}]
      set rx [expr {$dx + $f * ($cx - $dx)}]
      set ry [expr {$dy + $f * ($cy - $dy)}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
        -buffer_name ${prefix}clock_repeater_$repeaters -net_name ${prefix}clock_repeater_net_$repeaters \
        -location [list $rx $ry]
      # The new net is found from a load, since insert_buffer may rename it
      [[lindex $loads [lindex $group 0] 1] getNet] setSigType CLOCK
      puts [format "eco: clock net %s, %.3f %s: repeater %d at %.0f %.0f for %d loads %.0f um away" \
        $name $measure $unit $repeaters $rx $ry [llength $group] $distance]
      incr repeaters
    }
    dict set ::vd_eco_changed_nets $name $net
    incr repaired
  }
  puts "eco: $repaired clock nets given $repeaters repeaters"
}

# Buffer the SRAM read pins that drive more than the given share of their limit (farads)
# The SRAM view allows 27.56 fF on each output. Timing repair put its repeaters along the
# read nets, up to 115 um from the pins, so the pins drove the wire to them (up to 34 fF at
# tt_025C_1v80 in run r19). A buf_2 goes beside each such pin, outside the macro's edge.
proc vd_buffer_sram_reads {limit share prefix} {
  set count 0
  foreach cell [get_cells -hierarchical * -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set sta_net [get_nets -quiet -of_objects $pin]
      if {$sta_net eq ""} {
        continue
      }
      set capacitance [$sta_net capacitance [sta::cmd_scene] max]
      if {$capacitance <= $share * $limit} {
        continue
      }
      lassign [vd_iterm_xy [sta::sta_to_db_pin $pin]] x y
      if {$y * 1000 >= [$box yMax] - 1000} {
        set y [expr {$y + 4.0}]
      } elseif {$y * 1000 <= [$box yMin] + 1000} {
        set y [expr {$y - 4.0}]
      } elseif {$x * 1000 >= [$box xMax] - 1000} {
        set x [expr {$x + 6.0}]
      } else {
        set x [expr {$x - 6.0}]
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_full_name $sta_net] \
        -buffer_name ${prefix}read_buffer_$count -net_name ${prefix}read_net_$count -location [list $x $y]
      puts [format "eco: %s drives %.1f fF, buffered" [get_full_name $pin] [expr {$capacitance * 1e15}]]
      incr count
    }
  }
  puts "eco: $count SRAM read pins buffered"
}

# Delay the east output registers' clock when it comes early, and take the delay out again
# when it comes late
# The tree script moves the output registers' leaf buffers one level up the tree, since the
# tree builder fed them from a node 1.2 mm away (354 ps after the core_clk registers' mean
# in run r19). On estimated wires that move gave -59 ps, and on run r23's routed database,
# after the ECO's clock-net copies, -264.8 ps, against the 150 ps that the clock skew
# report allows the port registers. When the routed mean is earlier than the limit (ns),
# each leaf buffer that feeds those registers gets a clkbuf_4 ahead of its input, beside
# it. The gap is measured again afterwards on the wires known at that point. On run r23's
# routed database and sign-off parasitics this put a stage ahead of 5 leaf buffers and
# moved the registers' mean from -0.215 to -0.041 ns, the new nets counted without wires.
proc vd_output_register_pins {} {
  set pins {}
  foreach path [find_timing_paths -to [get_ports out_*] -group_path_count 1000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path startpoint]]
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
      lappend pins [get_full_name $pin]
    }
  }
  return [get_pins [lsort -unique $pins]]
}

proc vd_output_register_gap {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] - [vd_mean_register_latency core_clk]}]
}

# Take out a clock buffer stage: its loads move to its input net
proc vd_remove_clock_stage {inst} {
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "" || $input_net eq "NULL" || $output_net eq "" || $output_net eq "NULL"} {
    error "eco: [$inst getName] is not a buffer between two nets"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict set ::vd_eco_changed_nets [$input_net getName] $input_net
}

proc vd_delay_output_registers {limit prefix} {
  set pins [vd_output_register_pins]
  set gap [vd_output_register_gap $pins]
  puts [format "eco: %d output registers %+.3f ns from the core_clk registers" [llength $pins] $gap]
  # Registers late by more than the limit lose the stages that an earlier round put ahead
  # of their leaf buffers: in a trial on run r25's routed database, the first round's clock
  # repeaters (vd_repeat_clock_nets) came after those stages and left the registers
  # +0.35 ns from the mean on the extracted wires.
  if {$gap > $limit} {
    set stages [dict create]
    foreach pin $pins {
      set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver_pin] != 1} {
        continue
      }
      set leaf [get_cells -of_objects $driver_pin]
      set leaf_input [get_pins -of_objects $leaf -filter "direction==input"]
      set stage_pin [get_pins -quiet -of_objects [get_nets -of_objects $leaf_input] -filter "direction==output"]
      if {[llength $stage_pin] != 1} {
        continue
      }
      set stage [sta::sta_to_db_inst [get_cells -of_objects $stage_pin]]
      if {[string match eco*_output_clock_delay_* [$stage getName]]} {
        dict set stages [$stage getName] $stage
      }
    }
    dict for {name stage} $stages {
      vd_remove_clock_stage $stage
    }
    set after [vd_output_register_gap $pins]
    puts [format "eco: %d stages ahead of the output registers' leaf buffers taken out, now %+.3f ns from the core_clk registers" \
      [dict size $stages] $after]
    return
  }
  if {$gap >= -$limit} {
    return
  }
  set leaves [dict create]
  foreach pin $pins {
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver_pin] != 1} {
      continue
    }
    set leaf [get_cells -of_objects $driver_pin]
    if {![string match sky130_fd_sc_hd__clkbuf_* [get_property $leaf ref_name]]} {
      continue
    }
    dict set leaves [get_full_name $leaf] [get_pins -of_objects $leaf -filter "direction==input"]
  }
  set count 0
  dict for {name input} $leaves {
    lassign [vd_iterm_xy [sta::sta_to_db_pin $input]] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $input \
      -buffer_name ${prefix}output_clock_delay_$count -net_name ${prefix}output_clock_net_$count \
      -location [list [expr {$x - 4.0}] $y]
    # The new net is found from the leaf's input, since insert_buffer may rename it
    [[sta::sta_to_db_pin $input] getNet] setSigType CLOCK
    incr count
  }
  set after [vd_output_register_gap $pins]
  puts [format "eco: %d leaf buffers of the output registers delayed, now %+.3f ns from the core_clk registers" \
    $count $after]
}
