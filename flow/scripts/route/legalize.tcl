# Legalisation settings

# Keep conb_1 one site from its neighbours, since abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Let legalisation reach the spine from the macros' far edges
# The tree builder drops buffers for the survivor banks' clk1 pins at the north and south
# edges, and the repair at global routing puts wire buffers over the macros, where no rows
# run. The nearest rows lie up to 150 rows away, beyond the stock limit of 100 rows
# (DPL-0036 in runs r09 and r10).
if {[info commands ::vd_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::vd_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1000 200}
    }
    ::vd_stock_detailed_placement {*}$args
  }
}
