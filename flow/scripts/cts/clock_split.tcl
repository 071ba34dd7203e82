# Clock leaf repair after the tree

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

# Return whether an instance is one of the tree builder's dummy loads, a buffer driving nothing
proc vd_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Return whether an instance terminal is a macro's clock pin
proc vd_macro_clock_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] && [string match -nocase clk* [[$iterm getMTerm] getName]]}
}

# Split the leaf nets whose registers see a slow edge
# The tree builder sizes a gated branch's leaves by the buffer's load, not by their spread:
# a table entry's 22 registers lie up to 400 um apart, and its two leaves reached 184 ps of
# clock slew at tt_025C_1v80 on estimated wires (run r35). Here the loads of each leaf net
# over the threshold (ns, at the slow corner) are grouped by place, within a box of span um
# in half perimeter; the driver keeps the group nearest to it, and each other group gets a
# copy of the driver (a clock buffer, its input on the driver's input net) at the group's
# centre, at the same level of the tree. A net whose loads form one group gets its driver
# raised to clkbuf_16 when it is a smaller clock buffer. Only nets whose loads are all
# register, clock gate or macro clock pins, or the tree builder's dummy loads, are split, so
# that the trunk and the regions' roots stay as built.
# A leaf net with a macro clock pin is split whatever its estimated slew: the builder hung the
# six SRAM clock pins of the spine on two clkbuf_16 leaves, each driving three pins up to 500
# um apart along the macros' edges, and on routed wires survivor bank 3's clk0 pin saw 0.626 ns
# at tt_025C_1v80 (trial T5 on run r40's routing), over the 0.5 ns limit of every pin. Split,
# each pin or pair of pins within the span gets its own copy of the leaf in the rows beside it,
# and the leaf itself moves beside the pins that it keeps.
proc vd_split_clock_nets {threshold span prefix} {
  set block [ord::get_db_block]
  set copies 0
  set upsized 0
  set nets_split 0
  set candidates {}
  foreach sta_net [get_nets -hierarchical *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isSpecial]
        || [regexp {^(core_clk|reg_clk)} [$net getName]]} {
      continue
    }
    set driver ""
    set driver_pin ""
    set loads {}
    set slowest 0.0
    set macro_pins 0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_pin $pin
      } elseif {[$iterm isInputSignal]} {
        set macro_pin [vd_macro_clock_pin $iterm]
        incr macro_pins $macro_pin
        if {[[$iterm getMTerm] getName] ne "CLK" && !$macro_pin
            && ![vd_dummy_load [$iterm getInst]]} {
          set loads {}
          break
        }
        lappend loads $iterm
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
          set slowest $slew
        }
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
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
    if {$slowest > $threshold || $macro_pins > 0} {
      lappend candidates [list $net $driver $loads $slowest [get_cells -of_objects $driver_pin] $macro_pins]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net driver loads slowest sta_inst macro_pins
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
      puts [format "clock_split: clock net %s, %.3f ns, %d loads in one group, driver %s" \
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
    # A leaf of macro clock pins moves to the centre of the group it kept, beside its pins
    if {$macro_pins > 0} {
      lassign [lindex $centres $nearest] cx cy
      $inst setLocation [expr {round($cx * 1000 - [$master getWidth] / 2)}] [expr {round($cy * 1000)}]
      $inst setPlacementStatus PLACED
    }
    incr nets_split
    puts [format "clock_split: clock net %s, %.3f ns, %d loads split into %d groups" \
      [$net getName] $slowest [llength $loads] [llength $groups]]
  }
  puts "clock_split: $nets_split clock nets split with $copies copies of their drivers, $upsized drivers raised to clkbuf_16"
}


# Put a repeater halfway to the far loads of each clock net
# Long clock nets route far longer than their estimate: in run r42 the spine tree's root net,
# a clkbuf_16 with four loads up to 495 um away, ran 2,645 um of wire against about 1,100 um of
# estimate, and read 0.98 to 1.10 ns at ss_100C_1v60 after routing, while its estimate, with
# the clock wires' layer mix, was 0.35 ns (trial K1). The split above adds such far loads, since
# each copy hangs on the net above its leaf. Here the loads of a clock net that lie more than
# reach um from its driver are grouped by place within span um, and each group gets a clkbuf_16
# halfway between the driver and the group's centre, which drives the group. The trunk and
# the ports' nets, named after their clocks, keep their own repeaters.
proc vd_repeat_far_clock_loads {reach span prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set repeaters 0
  set nets_repeated 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]
        || [regexp {^(core_clk|reg_clk)} [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # Only the tree's own drivers: clock buffers, inverters and gates, not the tie cells of
    # the idle SRAM ports' clock pins
    if {$driver eq "" || ![regexp {clkbuf|clkinv|dlclkp} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [vd_iterm_xy $driver] dx dy
    set points {}
    set far {}
    foreach iterm $loads {
      lassign [vd_iterm_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend points [list [llength $far] $x $y]
        lappend far $iterm
      }
    }
    if {[llength $far] > 0} {
      lappend candidates [list $net $dx $dy $points $far]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net dx dy points far
    foreach group [vd_group_points $points $span] {
      set cx 0.0
      set cy 0.0
      foreach key $group {
        lassign [lindex $points $key] k x y
        set cx [expr {$cx + $x / [llength $group]}]
        set cy [expr {$cy + $y / [llength $group]}]
      }
      set repeater [odb::dbInst_create $block $master ${prefix}repeater_$repeaters]
      set repeater_net [odb::dbNet_create $block ${prefix}repeater_net_$repeaters]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $repeater_net
      foreach key $group {
        set iterm [lindex $far $key]
        $iterm disconnect
        $iterm connect $repeater_net
      }
      set mx [expr {($cx + $dx) / 2}]
      set my [expr {($cy + $dy) / 2}]
      $repeater setLocation [expr {round($mx * 1000 - [$master getWidth] / 2)}] [expr {round($my * 1000)}]
      $repeater setPlacementStatus PLACED
      incr repeaters
    }
    incr nets_repeated
    puts [format "clock_split: clock net %s, %d loads beyond %.0f um, %d repeaters" \
      [$net getName] [llength $far] $reach [llength [vd_group_points $points $span]]]
  }
  puts "clock_split: $repeaters repeaters on $nets_repeated clock nets"
}
