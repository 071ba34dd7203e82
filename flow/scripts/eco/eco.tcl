# Timing ECO on the routed slice

foreach name {VD_ROUTED VD_ECO VD_KIT VD_FLOW_SDC VD_ECO_REPORTS VD_RCX_SLOW VD_RCX_FAST PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}

# Read the routed database at both corners
read_db $::env(VD_ROUTED)
source [file join [file dirname [info script]] .. route drt_setup.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

extract before $::env(VD_ROUTED)
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
vd_eco_report before

# Measure the gap between the two trees' register means
# The tree script balances them on estimated wires, and the routed core_clk tree, which is
# far larger, comes out later than the estimate (421 ps apart in run r15).
source [file join [file dirname [info script]] .. cts balance_clocks.tcl]
set tree_gap [expr {[vd_mean_register_latency core_clk] - [vd_mean_register_latency reg_clk]}]
puts [format "eco: core_clk registers %+.3f ns after the reg_clk registers" $tree_gap]

# Report the clock slew that the tree left
set clock_slew 0.0
foreach pin [get_pins -hierarchical * -filter "is_clock==1 && direction==input"] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
}
puts [format "eco: clock slew up to %.3f ns at ss_100C_1v60, left to the clock tree stage" $clock_slew]

# Leave the database as it is when it meets every limit
# The routed file itself is copied, since extraction leaves the session's wires without the
# patches that detailed routing added for the minimum area rule (run r13: 701 met3 minimum
# area markers at sign-off, none in the routed database).
set limits_met [expr {$setup_before >= 0.0 && $hold_before >= 0.0
  && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
  && [sta::max_fanout_violation_count] == 0 && $tree_gap <= 0.1}]
if {$limits_met} {
  puts "eco: every limit is met, the routed database is kept"
  file copy -force $::env(VD_ROUTED) $::env(VD_ECO)
  exit
}

# Repair on the placed cells, then route the touched nets again
# Unchanged cells are locked around the legalisation, so that only new and resized cells
# move, and only the nets whose pins changed lose their wires before the incremental
# routing. The repairs read the extracted wires of the routed database.
remove_fillers
# Legalisation moves only PLACED cells. A stopped antenna repair once left 26,791 cells FIRM
# (runs r44 and r45), and the ECO's resized cells then overlapped their neighbours; the stage
# stops if any cell is FIRM, rather than leave them.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    incr firm
  }
}
if {$firm > 0} {
  error "eco: $firm cells are FIRM in the routed database, which legalisation would not move"
}
global_route -start_incremental
set before_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# Balance the two trees again on the extracted wires
# The clock tree stage delays reg_clk at its root until the two trees' register means meet on
# placement estimates (balance_clocks.tcl), and stops within half a stage (about 0.2 ns a
# clkbuf_16 at ss_100C_1v60). The routed trees come out later than their estimates, the far
# larger core_clk tree by more: in run r58 core_clk's mean read 384 ps over its estimate and
# reg_clk's 151 ps, so a gap of -70 ps on estimates became +162.8 ps at sign-off, against 150
# (run r50: +202 and +80 ps, -70 became +51.7). Here the gap is read on the routed wires, and
# a stage is added at reg_clk's root, after the tree stage's chain, while the gap exceeds
# 0.1 ns and the last stage closed more than half of it. The new buffer's nets are clock nets,
# routed with the ECO's other touched nets.
vd_rebalance_register_clock $tree_gap

# Buffer the SRAM read pins and raise the drivers of slow nets
# The ECO makes no clock repair: the clock tree stage builds and balances the trees. After
# repair_design, the drivers of loads still over 0.45 ns on the extracted wires are raised or
# buffered (slew_repair.tcl).
# repair_design times the nets that it creates with no wires, so it aims at 80% of each limit,
# as the repair at global routing does (SLEW_MARGIN 20): in run r48, with no margin, two of its
# repeaters drove routed nets of 548 and 957 um at 0.506 to 0.514 ns at ss_100C_1v60 at sign-off
# (wire7801, buf_6, to a clock gate's enable, and u_survivor/wire7804, buf_16).
source [file join [file dirname [info script]] slew_repair.tcl]
vd_buffer_sram_reads 27.56e-15 0.85 $::vd_eco_prefix
repair_design -slew_margin 20 -cap_margin 20 -verbose
vd_eco_report "after repair_design"
vd_upsize_slow_drivers 0.45 $::env(VD_KIT)/dont_use.txt $::vd_eco_prefix
vd_eco_report "after the slew repair"
repair_timing -setup -verbose
vd_eco_report "after setup repair"
repair_timing -hold -hold_margin 0.02 -verbose
vd_eco_report "after hold repair"

# Raise the drivers that the hold cells left slow
# A buf_1 hold cell ahead of an SRAM address pin gave 0.59 ns of slew at ss_100C_1v60 at
# sign-off (u_sample_delay/u_delay_ram.u_sram/addr1[2], run r34).
vd_upsize_slow_drivers 0.45 $::env(VD_KIT)/dont_use.txt ${::vd_eco_prefix}late_
vd_eco_report "after the second slew repair"

# Check the repairs' nets on their legal placement
# The repairs time the nets that they create with no wires, and legalisation then moves their
# cells to rows. In trial T5 (run r40's routing) repair_design put buf_1 repeaters on the
# south edge's long nets over the survivor banks, where no rows run; legalisation set one
# beside its driver, driving 1,000 um, and another 750 um from its load, 3.2 and 2.6 ns at
# ss_100C_1v60 after routing. So the new and resized cells are legalised here, every net is
# estimated from placement, and the drivers of loads still over 0.45 ns are raised once more.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# On these estimates a slow load is bound by its wire, and a driver raised four-fold stayed slow
# (buf_1 to buf_4 over 1,000 um, 0.76 ns after routing in trial T6), so each such driver
# becomes the strongest of its family, up to sixteen-fold. The threshold is 0.40 ns, 80% of
# the limit: the nets that this pass read at 0.45 ns or less on placement estimates ran to
# 0.514 ns on their routed wires in run r48.
estimate_parasitics -placement
vd_upsize_slow_drivers 0.40 $::env(VD_KIT)/dont_use.txt ${::vd_eco_prefix}placed_ 16 1
vd_eco_report "after the slew repair on placement estimates"
set touched {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
# Guides that the incremental routing sent round the SRAMs give way to the pins' box
# (corridor_guides.tcl)
source [file join [file dirname [info script]] corridor_guides.tcl]
vd_corridor_guides
detailed_route -output_drc $::env(VD_ECO_REPORTS)/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Repair the antennas in a session of its own
# In run r46's database the stock antenna repair of this session inserted its diodes but left
# three of their nets without guides to the new pins, and the detailed routing stopped
# (DRT-0206, "pin not visited"); on the same database written and read again, the repair and
# routing completed. So the routed database is written here, and the antenna rounds, the fill
# and the final report run on it in a new session (antenna_round.tcl).
set ::env(VD_ECO_ROUTED) [file join $::env(VD_ECO_REPORTS) ${::vd_eco_prefix}routed.odb]
write_db $::env(VD_ECO_ROUTED)
# The pins that the rerouting left over the slew limit get their drivers raised, in a session
# of its own (slew_round.tcl), which writes the routed database again if it changes it
foreach round {1 2} {
  exec openroad -exit -no_init -threads [thread_count] \
    [file join [file dirname [info script]] slew_round.tcl] >@ stdout 2>@ stderr
}
exec openroad -exit -no_init -threads [thread_count] \
  [file join [file dirname [info script]] antenna_round.tcl] >@ stdout 2>@ stderr
