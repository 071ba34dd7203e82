# Hold repair with delay cells

# Put delay cells ahead of each pin that still misses hold
# repair_timing -hold left 90 endpoints unrepaired (RSZ-0064, run r10), most of them between
# the two clock trees with over 10 ns of setup slack. Each round puts one dlygate4sd3_1 ahead
# of every pin that misses hold by the margin, unless the pin has less setup slack than the
# reserve. Ports are skipped and counted with the endpoints left.
proc vd_insert_hold_delays {max_per_pin margin setup_reserve} {
  set inserted 0
  set skipped {}
  for {set round 0} {$round < $max_per_pin} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      lappend candidates [get_full_name [get_property $path endpoint]]
    }
    set pins {}
    foreach name [lsort -unique $candidates] {
      # Output ports are left to repair_timing, which leaves them at or over its own
      # margin: get_pins does not find them (STA-0511 in run r21, at out_sample0[5], 0.02 to
      # 0.05 ns over hold)
      if {[llength [get_ports -quiet $name]] > 0} {
        lappend skipped $name
        continue
      }
      set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0]
      if {$setup_path ne "" && [get_property $setup_path slack] < $setup_reserve} {
        lappend skipped $name
        continue
      }
      lappend pins $name
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $pin] \
        -buffer_name "${::vd_eco_prefix}hold_delay_$inserted" -net_name "${::vd_eco_prefix}hold_net_$inserted"
      incr inserted
    }
    puts "eco: round $round, [llength $pins] delay cells, worst hold slack [format %.3f [worst_slack -min]]"
  }
  puts "eco: $inserted delay cells inserted, [llength [lsort -unique $skipped]] hold endpoints left for their setup slack"
}
