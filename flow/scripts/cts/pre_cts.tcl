# Settings ahead of the clock tree

# Keep tie cells one site from their neighbours
source [file join [file dirname [info script]] .. route padding.tcl]

# Let legalisation reach the spine from the macros' far edges
# The tree builder drops buffers for the survivor banks' clk1 pins at the north and south
# edges, where no rows run, and the nearest rows lie up to 150 rows away in the spine,
# beyond the stock limit of 100 rows (DPL-0036 in run r09).
if {[info commands ::vd_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::vd_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1000 200}
    }
    ::vd_stock_detailed_placement {*}$args
  }
}
