# Global routing resources

# Pad tie cells and widen the legalisation limit
source [file join [file dirname [info script]] legalize.tcl]

# Reserve track capacity by layer
# met1 carries the rails and the cells' own pins, and met2 most pin access, so the global
# router gets less of them than of met3 and met4. The placer never reads these figures,
# since they are set only here. With 0.5, 0.3, 0.15 and 0.15 the slice ended
# with about 8,100 tracks of overflow, and with these with about 2,800 (run r08).
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Repair slew and capacitance with a margin at global routing
# Routed wires came out slower than their global-route estimates: run r19 ended with data
# pins up to 0.59 ns at ss_100C_1v60 against 0.5, on nets that detailed routing ran long on
# met1. The stage's repair_design reads these two variables when it is called.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Take the clock tree's non-default rules off
# With overflow left, the router drops them one clock net at a time and runs its 30
# extra iterations again after each (run r08), which took longer than routing itself.
set rules_removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "grt_setup: non-default rules taken off $rules_removed nets"

# Let the repairs' incremental routing overflow
# repair_design and repair_timing route the nets that they change incrementally, without
# congestion iterations, and stop on GRT-0232 at any overflow (run r35, where the full
# routing ahead of them had none). Overflow is allowed during each repair, and the
# incremental routing after it, which the flow runs with overflow forbidden, routes in full
# on overflow (below).
proc vd_with_congestion {command args} {
  grt::set_allow_congestion 1
  set failed [catch {$command {*}$args} message]
  grt::set_allow_congestion 0
  if {$failed} {
    error $message
  }
}

# Legalise at the wider limit when repair_design's own legalisation gives up
# Its incremental legalisation, at the stock displacement limit, fails on buffers that it
# puts at the survivor banks' read pins (DPL-0036 in runs r18 and r33), while a detailed
# placement at the wider limit places every cell. The repair itself is complete by then, so
# only the legalisation is run again. Resuming the repair after it stopped the repair's
# incremental routing on GRT-0232 or crashed the global router (run r33).
if {[info commands ::vd_stock_repair_design] eq ""} {
  rename ::repair_design ::vd_stock_repair_design
  proc ::repair_design {args} {
    if {[catch {vd_with_congestion ::vd_stock_repair_design {*}$args} message]} {
      if {![string match "*DPL-0036*" $message]} {
        error $message
      }
      puts "grt_setup: repair_design stopped on DPL-0036, legalising at the wider limit"
      detailed_placement
    }
  }
  rename ::repair_timing ::vd_stock_repair_timing
  proc ::repair_timing {args} {
    vd_with_congestion ::vd_stock_repair_timing {*}$args
  }
}

# Route in full where the flow would route incrementally
# The incremental routing after repair_design and legalisation ran for 20 minutes on one core
# without finishing in run r51, whose first routing had needed 54 extra iterations; in run r50
# it took 10 seconds. Before that, incremental routing had left one track of overflow at a
# survivor bank's top edge (run r21) and stopped on GRT-0232 after a wide legalisation (run
# r37), where a full routing with 100 extra iterations ended without overflow. Each routing
# that the flow starts incrementally is therefore a full routing with up to 100 iterations,
# about two minutes each at this size. The repairs' own routing of the nets they change stays
# incremental (above).
if {[info commands ::vd_stock_global_route] eq ""} {
  rename ::global_route ::vd_stock_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -start_incremental] >= 0} {
      puts "grt_setup: incremental routing replaced by a full routing at its end"
      return
    }
    if {[lsearch -exact $args -end_incremental] < 0 && [lsearch -exact $args -congestion_report_file] < 0} {
      return [::vd_stock_global_route {*}$args]
    }
    # Each routing may end with a few congested cells, which detailed routing clears; run r51
    # ended with two cells of one track each after repair_design. The first routing, whose
    # wires only give the repairs their parasitics, is held to the same bound: in run r57 it
    # swung between one and five cells of one track each in the spine from its 40th to its
    # 100th extra iteration, where run r56's, on a placement that differed only by the north
    # channel's spare clusters, had ended without overflow after 54.
    set options [lsearch -all -inline -not -exact $args -end_incremental]
    set options [lsearch -all -inline -not -exact $options -verbose]
    set index [lsearch -exact $options -congestion_iterations]
    if {$index >= 0} {
      set options [lreplace $options $index [expr {$index + 1}]]
    }
    set report_index [lsearch -exact $options -congestion_report_file]
    if {$report_index < 0} {
      error "grt_setup: a routing needs -congestion_report_file"
    }
    set report [lindex $options [expr {$report_index + 1}]]
    file delete -force $report
    ::vd_stock_global_route -allow_congestion -congestion_iterations 100 -verbose {*}$options
    set cells 0
    if {[file exists $report]} {
      set handle [open $report]
      set cells [regexp -all -line {^violation type:} [read $handle]]
      close $handle
    }
    if {$cells > $::vd_congested_cells_allowed} {
      error "grt_setup: routing left $cells congested cells, over $::vd_congested_cells_allowed"
    }
    puts "grt_setup: routing left $cells congested cells ($::vd_congested_cells_allowed allowed)"
  }
}
set ::vd_congested_cells_allowed 10
