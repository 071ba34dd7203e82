# Buffers at the SRAMs' read data pins

# Put a buffer beside every SRAM output pin whose net loads it over the pin's limit
# The SRAM view limits each dout pin to 27.56 fF, about 100 um of routed wire. In run r10
# the sample delay's read word left its SRAM through the south channel and reached the
# output registers over the address channel, up to 420 fF, so the SRAM took 2.9 ns of the
# half cycle that its falling-edge read has (setup -0.82 ns at sign-off), and 33 read pins
# broke their capacitance limit. The buffer stands just outside the macro's edge at the
# pin and drives every load of the net; the legaliser then finds it the nearest free site.
proc vd_pin_location {iterm} {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set offset [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[$box yMin] <= [$macro yMin]} {
    set y [expr {[$macro yMin] - $offset}]
  } elseif {[$box yMax] >= [$macro yMax]} {
    set y [expr {[$macro yMax] + $offset}]
  } elseif {[$box xMin] <= [$macro xMin]} {
    set x [expr {[$macro xMin] - $offset}]
  } else {
    set x [expr {[$macro xMax] + $offset}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The threshold is in fF; the SRAM view's limit is 27.56 fF, and detailed routing again
# after the ECO changes the wires, so the threshold keeps a margin below it.
proc vd_buffer_sram_outputs {master buffer_cell threshold} {
  set count 0
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      incr checked
      set sta_net [get_nets [$net getName]]
      set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
      if {$load <= $threshold} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -net $sta_net \
        -location [vd_pin_location $iterm] \
        -buffer_name "eco_sram_buf_$count" -net_name "eco_sram_net_$count"
      incr count
    }
  }
  puts "eco: $count of $checked SRAM output nets over $threshold fF got a buffer at the pin"
  return $count
}
