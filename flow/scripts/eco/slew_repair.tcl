# Slew repair of the ECO on the extracted wires of the routed database

# Raise the drivers of nets whose loads see a slow edge
# repair_design in the ECO leaves nets over the slew limit that the extracted wires show
# (113 pins at ss_100C_1v60 after it in run r23's second round): buf_2 repeaters driving
# 65 fF over 280 um, flip-flops driving 130 fF, and nets that routing ran for 500 um or
# more on met1 and met2, which have 5.7 times the resistance of met3 and met4 in the
# platform's RC table. Each driver of a load pin over the threshold (ns) becomes the
# cell of its family whose drive is at least four times its own (factor), or the family's
# strongest; a clkbuf_16 on a signal net becomes a buf_16, and a driver with no stronger size
# (a flip-flop at _4, a delay cell, a buf_16) gets a buffer beside it. A resized cell's
# nets lose their wires in the ECO and are routed again. Clock nets, macros and ports are
# left. On run r23's final database and its sign-off parasitics, this raised 73 drivers and
# buffered 15, and the pins over 0.5 ns at ss_100C_1v60 fell from 225 to 112 on the same
# wires; the rest are wire-bound until they are routed again.
proc vd_upsize_slow_drivers {threshold dont_use_file prefix {factor 4} {estimated 0}} {
  set dont_use [split [string trim [read [open $dont_use_file]]] "\n"]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] <= $threshold} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver_pin] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver_pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slow_pins {}
    if {[dict exists $drivers [$inst getName]]} {
      set slow_pins [lindex [dict get $drivers [$inst getName]] 3]
    }
    lappend slow_pins $pin
    dict set drivers [$inst getName] [list $inst $cell $net $slow_pins]
  }
  set resized 0
  set kept {}
  dict for {name item} $drivers {
    lassign $item inst cell net slow_pins
    set master [[$inst getMaster] getName]
    # The centre of the slow loads, in um
    set cx 0.0
    set cy 0.0
    foreach pin $slow_pins {
      lassign [vd_iterm_xy [sta::sta_to_db_pin $pin]] x y
      set cx [expr {$cx + $x / [llength $slow_pins]}]
      set cy [expr {$cy + $y / [llength $slow_pins]}]
    }
    # A repeater halfway between the driver and that centre, where each side has half the wire
    lassign [$inst getLocation] dx dy
    set centre [list [expr {($cx + $dx / 1000.0) / 2}] [expr {($cy + $dy / 1000.0) / 2}]]
    if {![regexp {^(sky130_fd_sc_hd__)([a-z0-9]+)_([0-9]+)$} $master -> library family size]} {
      lappend kept [list $name $net $centre $master]
      continue
    }
    set choice ""
    if {$family eq "clkbuf" && $size == 16} {
      set choice ${library}buf_16
    } elseif {![string match dlygate* $family] && ![string match clkdlybuf* $family]} {
      # Delay cells keep their size, since hold repair chose it
      set sizes {}
      foreach lib_cell [get_lib_cells -quiet */${library}${family}_*] {
        set cell_name [get_name $lib_cell]
        if {[regexp "^${library}${family}_(\[0-9\]+)\$" $cell_name -> other]
            && $other > $size && $cell_name ni $dont_use} {
          lappend sizes $other
        }
      }
      set sizes [lsort -integer -unique $sizes]
      foreach other $sizes {
        set choice ${library}${family}_$other
        if {$other >= $factor * $size} {
          break
        }
      }
    }
    if {$choice eq ""} {
      lappend kept [list $name $net $centre $master]
      continue
    }
    # The raised cell's inputs load their own drivers: the cell goes down from the chosen size
    # until no input's slew rises over the threshold (or over its own slew before, if that was
    # already over). In run r58 a nor2_1 driver read 0.580 ns at the input of the nor2_8 that this
    # pass had made of u_bmu/_21460_ (0.134 before). With no size that its drivers hold, the
    # cell keeps its size and gets a buffer, as a cell with no stronger size does.
    set input_slews {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      lappend input_slews $pin [get_property $pin slew_max]
    }
    set candidates [list $choice]
    if {!($family eq "clkbuf" && $size == 16)} {
      foreach other $sizes {
        if {"${library}${family}_$other" eq $choice} {
          break
        }
        set candidates [linsert $candidates 1 ${library}${family}_$other]
      }
    }
    set accepted ""
    foreach candidate $candidates {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set held 1
      foreach {pin before} $input_slews {
        if {[get_property $pin slew_max] > max($threshold, $before)} {
          set held 0
          break
        }
      }
      if {$held} {
        set accepted $candidate
        break
      }
      puts "eco: $name as $candidate would slow its drivers, tried smaller"
    }
    if {$accepted eq ""} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      lappend kept [list $name $net $centre $master]
      continue
    }
    puts "eco: $name raised from $master to $accepted for slew"
    incr resized
  }
  # A driver that has no stronger size gets a buffer, which drives its loads: a buf_16 after a
  # buffer, a buf_8 after any other cell. The buffer stands halfway between the driver and the
  # centre of the slow loads, a repeater that splits the wire: beside the driver it only added
  # a stage ahead of the same wire (run r40's routing in trial T5, where a second pass put a
  # second buf_16 beside each of four buf_16 drivers), and at the loads it left the driver
  # the whole wire (a buf_16 over 560 um, 1.01 ns at ss_100C_1v60 at the buffer's input in run r42).
  # On placement estimates (estimated 1) these drivers are left as they are: in run r43 the
  # ECO stopped on EST-0104 (inconsistent parasitics state) in that pass after two raised
  # drivers, before its first buffer, where in run r42 it raised two and buffered none. The
  # passes on extracted wires ahead of it buffer such drivers.
  set buffered 0
  foreach item $kept {
    lassign $item name net location master
    if {$estimated} {
      puts "eco: $name has no stronger size, left"
      continue
    }
    lassign $location x y
    set buffer sky130_fd_sc_hd__buf_8
    if {[string match *buf_* $master]} {
      set buffer sky130_fd_sc_hd__buf_16
    }
    insert_buffer -buffer_cell $buffer -net [get_full_name $net] \
      -buffer_name ${prefix}slew_buffer_$buffered -net_name ${prefix}slew_net_$buffered \
      -location [list $x $y]
    puts [format "eco: %s has no stronger size, %s inserted towards its slow loads (%.1f, %.1f)" \
      $name [string range $buffer 17 end] $x $y]
    incr buffered
  }
  puts "eco: $resized drivers raised and $buffered buffered for slew over [format %.3f $threshold] ns"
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
