r05: compact macro block
========================

Run r04 showed that at 46% the plan's 60 um address channels and 20 to 40 um edge channels left
about 330,000 um2 for about 297,000 um2 of placed logic. This run put the six macros in a compact
block flush with the east edge: 10 um routing-only channels between the columns (their rows
removed by the tap script), the survivor banks flush with the north and south edges, a 28 um north
channel over the parameter store and a 24 um south channel under the sample delay, which was turned
to R0 so that its read port faced the spine. All logic then lay in the west region (x 10 to 373 um)
and in the spine.

Placement and the clock tree completed. The floorplan check read 65.0% in the west region and 45 to
62% along the spine, so the row areas were large enough on paper. Global routing did not converge.
The router was stopped at extra iteration 21 of 30:

.. list-table::
   :header-rows: 1

   * - Congestion report
     - Edges
     - Overflow (tracks)
     - Over macros
     - Spine and channels
     - West region
   * - iteration 5
     - 14,154
     - 67,380
     - 39,441
     - 27,212
     - 197
   * - iteration 15
     - 19,960
     - 80,912
     - 71,731
     - 8,993
     - 188

The west region routed. The spine could not carry what crossed it, and the router pushed the rest
over the macros, where it has no capacity. The placement shows why: the add-compare-select array
(53,872 um2) lay from x 246 to 1,447 um (10th to 90th percentile), and 38,090 um2 of the BMU sat in
the spine. An independent review of this floorplan counted 302 to 339 nets crossing the spine
beside the parameter store and the sample delay, 57.9 um tall and 158 tracks after the router's
adjustments. It also found that the output registers sat over a millimetre from the east pins, that
the core_clk port drove a millimetre of wire with 1.77 ns of slew, and that the floorplan check took
its densities over area with no rows. These are rows 15 to 21 of the design review.

The clock tree report, read with the project's clock skew script, gave a mean arrival of 2,382 ps
at the core_clk registers and 1,009 ps at the reg_clk registers, 1,374 ps apart, because the tree
builder delays the core register tree to meet the SRAM and clock-gate branches.

Fixes taken into run r06: a placement region for the add-compare-select array at the spine's mouth,
the sample delay moved to the east column so that the spine beside the parameter store is 78.6 um,
the east pins beside the sample delay's read data, survivor clk1 tied low, clock port buffers and
a balancing chain on reg_clk after the tree, and region densities over rows in the floorplan check.
The routing layer adjustments (met1 0.5, met2 0.3, met3 and met4 0.15) were not changed, since the
overflow came from the placement.
