r08: the spine beside the parameter store capped at 10%
=======================================================

Run r07 left 285 nets across the spine beside the parameter store and cells crowded into the south
channel. This run capped that part of the spine at 10% and the south channel at 15% during global
placement, with the rest of the spine at 30% as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - density of the west region over rows, global placement
     - 72.6%
     - 74.8%
   * - density of the spine beside the parameter store
     - 35.0%
     - 30.6%
   * - density of the south channel
     - 79.7%
     - 16.3%
   * - global routing overflow after 25 extra iterations, adjustments 0.5, 0.3, 0.15, 0.15
     - not reached
     - 8,099
   * - the same with adjustments 0.35, 0.2, 0.1 and 0.1 on met1 to met4
     - not run
     - 3,268 after 20 extra iterations

The post-tree repair found no setup violation. Global routing with the first adjustments ended its
iterations at about 8,100 tracks of overflow. The overflow no longer concentrated in one place: of
the 8,099 tracks at iteration 25, 5,846 lay at the edges of the macros (most at the parameter store
and survivor bank 2 in the west column), 1,357 in the spine and 896 in the west region's north
part, where the register logic meets the parameter store's north channel. A separate global route
on the same database with less capacity held back on every layer reached 2,449 to 2,771 tracks,
and the flow took those adjustments.

With overflow left after its iterations, the router dropped the clock tree's non-default rule of
one clock net at a time and ran its 30 extra iterations again after each. After eight nets and
about 30 minutes the run was stopped, and the rules are now taken off every net before global
routing.
