r06: ACS region and the sample delay in the east column
=======================================================

The review of run r05 (design review rows 15 to 21) led to these changes: a placement region for
the add-compare-select array at the spine's mouth, the sample delay moved to the east column with
its read data facing a south channel beside the east pins, survivor clk1 tied low, clock port
buffers and a chain of clock buffers that balances reg_clk to core_clk after the tree, and region
densities over rows in the floorplan check. The spine beside the parameter store grew from 57.9 to
78.6 um.

The floorplan check passed at global placement (52.6 to 62.1% by region over rows), and the ACS
stayed in its region (x 204 to 483 um, 10th to 90th percentile). The BMU did not: 33,849 um2 of it
lay in the spine, out to x 1,259 um, and the tables and the input stage followed it. Global routing
was worse than in r05:

.. list-table::
   :header-rows: 1

   * - Congestion report, iteration 5
     - r05
     - r06
   * - total overflow (tracks)
     - 67,380
     - at least 128,285 (report capped at 20,000 edges)
   * - over the macros
     - 39,441
     - 85,975
   * - spine and channels
     - 27,212
     - 38,588
   * - west region
     - 197
     - 3,722

A count of the nets whose pins lie on both sides of a cut gave 863 nets across x = 612 um, in the
spine beside the parameter store (283 of them driven by the ACS and 246 by the BMU), against about
213 tracks there after the router's adjustments. The run was stopped at extra iteration 8.

Two ways to keep the BMU west failed in global placement. A second region for the BMU, tables,
register logic and input stage made the placer diverge (overflow 0.99, penalty 5e28), because the
cells outside both regions could not leave them. The ACS region with density caps on the spine
stopped at once with GPL-0301 (utilization 1,021%), since the placer counts the caps' fill into the
region. Run r07 keeps the caps and drops the region.

The clock balancing was checked in this run. The clock skew script first read the trees 330 ps
apart with reg_clk late. It had read the constraints before the parasitics, and the constraints
time the design as they are read, so its arrivals lacked the wires. With the parasitics loaded
first it read core_clk 3,914 ps and reg_clk 3,839 ps (75 ps apart), and the balancing step's own
figures (3,901 and 3,824 ps after seven buffers) agreed. The same script failed on run r05's
database, where the trees stood 1,374 ps apart before balancing.
