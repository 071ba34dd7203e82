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

# Legalise and repair again when repair_design's own legalisation gives up
# Its incremental legalisation, at the stock displacement limit, failed on one buffer at
# a survivor bank's read pins (DPL-0036 in run r18), while a detailed placement of the
# same database then placed every cell. The repair is therefore resumed once after a
# detailed placement at the wider limit.
if {[info commands ::vd_stock_repair_design] eq ""} {
  rename ::repair_design ::vd_stock_repair_design
  proc ::repair_design {args} {
    if {[catch {::vd_stock_repair_design {*}$args} message]} {
      if {![string match "*DPL-0036*" $message]} {
        error $message
      }
      puts "grt_setup: repair_design stopped on DPL-0036, legalising and repairing again"
      detailed_placement
      ::vd_stock_repair_design {*}$args
    }
  }
}
