r07: density caps on the spine
==============================

Run r06 showed that the spine beside the parameter store could not carry what crossed it once the
BMU spilled east. This run dropped the ACS region and instead capped the spine east of its mouth
at 30% density during global placement, with the placer's target raised to 0.82, so that the BMU
and the ACS stay in the west region and the mouth. The caps are lifted after global placement,
because the detailed placer treats a capped area as full: with the caps left in, it failed on
2,497 cells (DPL-0036).

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - nets across x = 612 um (spine beside the parameter store)
     - 863
     - 285
   * - of them driven by the BMU and the ACS
     - 529
     - 134
   * - density of the west region over rows, global placement
     - 62.1%
     - 72.6%
   * - density of the spine, over rows
     - 52.6 to 58.0%
     - 24.0 to 35.0%
   * - density of the south channel, over rows
     - 59.2%
     - 79.7%
   * - global routing overflow at iteration 5 (tracks)
     - at least 128,285
     - 30,080
   * - of it in the west region
     - 3,722
     - 304

The post-tree repair found no setup violation, and inserted 201 hold buffers. The balancing step
ended at core_clk 3,832 ps and reg_clk 3,863 ps.

Global routing still did not converge: 21,773 tracks of overflow at iteration 10 and 26,969 at
iteration 15, when it was stopped. Of the overflow at iteration 15, 10,967 tracks ran horizontally
over the parameter store, nets that did not fit in the spine beside it, and 3,799 vertically over
the sample delay, nets between the spine and the cells that had crowded into the south channel
(79.7%). Of the 285 nets across the spine beside the parameter store, 94 are driven by the survivor
logic for bank 2, which now stands in the west column, 74 by the BMU and 60 by the ACS.

Run r08 caps the spine beside the parameter store at 10%, so that the BMU and the ACS stay west of
it, and the south channel at 15%, which the output registers need.
