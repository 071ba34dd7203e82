# Clock port buffers and tree balancing

# Return the mean clock arrival in ns at the registers of a clock
# The SRAM clock pins are left out, since the parameter store is clocked by both trees.
proc vd_mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match *u_sram/* [get_full_name $pin]]} {
      continue
    }
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "balance_clocks: no registers on $clock"
  }
  return [expr {$total / $count}]
}

# Drive each clock port's net from a buffer at its pin
# The clock pins stand on the north edge, away from the tree's root, so without a buffer
# the port alone drives a millimetre of wire (1.77 ns of slew on core_clk in run r05).
# core_clk gets its buffer with its trunk ahead of the tree (clock_regions.tcl).
proc vd_buffer_clock_ports {ports} {
  set block [ord::get_db_block]
  foreach clock_port $ports {
    set bterm [$block findBTerm $clock_port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set y [expr {[$pin_box yMin] / 1000.0 - 15.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] \
      -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_port_tree -location [list $x $y]
    puts [format "balance_clocks: %s buffered at (%.1f, %.1f)" $clock_port $x $y]
  }
}

# Delay the register clock at its root until the two trees meet
# The core clock's registers sit behind the SRAM and clock-gate branches, which the tree
# builder balances by delaying the core clock's register tree. The register port's tree is
# far smaller, so it reaches its registers over a nanosecond earlier, and every path
# between the two clocks would carry that skew. A chain of clock buffers at the root of
# reg_clk closes the gap to within half a buffer's delay. The arrivals are read on a legal
# placement with the constraints of the built tree.
proc vd_balance_register_clock {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm reg_clk]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$pin_box xMin] / 1000.0}]
  set y [expr {[$pin_box yMin] / 1000.0 - 20.0}]
  set step 0.0
  for {set stage 0} {$stage < 16} {incr stage} {
    set core_latency [vd_mean_register_latency core_clk]
    set reg_latency [vd_mean_register_latency reg_clk]
    set gap [expr {$core_latency - $reg_latency}]
    puts [format "balance_clocks: core_clk %.3f ns, reg_clk %.3f ns, gap %+.3f ns" \
      $core_latency $reg_latency $gap]
    if {$gap < 0.1 || ($stage > 0 && $gap < 0.5 * $step)} {
      break
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] \
      -buffer_name reg_clk_balance_$stage -net_name reg_clk_balanced_$stage -location [list $x $y]
    estimate_parasitics -placement
    set step [expr {[vd_mean_register_latency reg_clk] - $reg_latency}]
  }
}

# Add stages at reg_clk's root while the trees' gap exceeds 0.1 ns
# Used by the timing ECO on the extracted wires of the routed database. Each new buffer goes
# between the port and the chain that the tree stage built, beside its first stage, and its
# nets are marked as clock nets.
proc vd_rebalance_register_clock {gap} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm reg_clk]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$pin_box xMin] / 1000.0}]
  set y [expr {[$pin_box yMin] / 1000.0 - 20.0}]
  set step 0.0
  set added 0
  while {$gap > 0.1 && ($added == 0 || $gap >= 0.5 * $step) && $added < 4} {
    set reg_before [vd_mean_register_latency reg_clk]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] \
      -buffer_name reg_clk_balance_eco_$added -net_name reg_clk_balanced_eco_$added -location [list $x $y]
    set new ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set new [$iterm getInst]
      }
    }
    if {$new eq "" || ![string match reg_clk_balance_eco_* [$new getName]]} {
      error "balance_clocks: the new stage does not follow the reg_clk port"
    }
    foreach iterm [$new getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $net setSigType CLOCK
      }
    }
    set step [expr {[vd_mean_register_latency reg_clk] - $reg_before}]
    set gap [expr {$gap - $step}]
    puts [format "balance_clocks: %s added at reg_clk's root, %+.3f ns, gap now %+.3f ns" [$new getName] $step $gap]
    incr added
  }
  return $added
}
