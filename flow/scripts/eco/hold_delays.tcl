# Hold repair with delay cells

# Put delay cells ahead of each pin that still misses hold
# repair_timing -hold left 90 endpoints unrepaired (RSZ-0064, run r10), most of them between
# the two clock trees with over 10 ns of setup slack. Each round puts a cell ahead of every
# pin that misses hold by the margin, unless the pin has less setup slack than the reserve.
# Ports are skipped and counted with the endpoints left.
# The cell is sized to the pin's need: a buf_1 (3.75 um2) where the pin misses the margin by
# no more than short ns, a dlygate4sd3_1 (10.01 um2) elsewhere. At ff_n40C_1v95 a buf_1
# delays 33 to 51 ps into 0.5 to 3.5 fF and a dlygate4sd3_1 350 to 372 ps. On run r27's
# first-round database, with its own extraction, 49 of the 115 endpoints under the second
# round's 0.1 ns missed it by 40 ps or less, and most pins are scan inputs (SCD). A pin
# that a buf_1 leaves short gets another cell in the next round.
proc vd_insert_hold_delays {max_per_pin margin setup_reserve {short 0.03}} {
  set inserted 0
  set short_cells 0
  set skipped {}
  for {set round 0} {$round < $max_per_pin} {incr round} {
    set candidates {}
    set need [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      lappend candidates $name
      dict set need $name [expr {$margin - [get_property $path slack]}]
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
    set round_short 0
    foreach pin $pins {
      set cell sky130_fd_sc_hd__dlygate4sd3_1
      if {[dict get $need $pin] <= $short} {
        set cell sky130_fd_sc_hd__buf_1
        incr round_short
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name "${::vd_eco_prefix}hold_delay_$inserted" -net_name "${::vd_eco_prefix}hold_net_$inserted"
      incr inserted
    }
    incr short_cells $round_short
    puts "eco: round $round, [llength $pins] delay cells ($round_short buf_1), worst hold slack [format %.3f [worst_slack -min]]"
  }
  puts "eco: $inserted delay cells inserted ($short_cells buf_1), [llength [lsort -unique $skipped]] hold endpoints left for their setup slack"
}
