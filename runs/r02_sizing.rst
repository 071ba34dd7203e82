r02: sizing at ERR_BITS 5, 6 and 7
==================================

Each width was synthesized with the fa_2 adder map, placed on the outline of r01 and resized by the
flow's repair_design. The cells were counted on the resized database by ``scripts/count_cells.tcl``,
without taps and fill.

.. list-table::
   :header-rows: 1

   * - ERR_BITS
     - Synthesized cells
     - Synthesized area (um2)
     - Placed cells
     - Placed area (um2)
     - Flip-flops
   * - 5
     - 32,474
     - 235,162
     - 36,499
     - 287,053
     - 2,385
   * - 6
     - 36,141
     - 264,038
     - 40,360
     - 318,429
     - 2,513
   * - 7
     - 38,990
     - 286,396
     - 43,242
     - 341,999
     - 2,609

ERR_BITS 5 is nearest the planned 36,000 placed cells, so the block is delivered at 5. The adder map
saved about a fifth of the cells against r01 at the same area, because the BMU's sums map onto full
adders rather than nand and xor trees. The add-compare-select loop keeps its parallel-prefix carries,
because its adders are written out in the RTL.

At ERR_BITS 5 the error clip is 15. The bench's workload channel is scaled to it, as the equalizer's
gain would be, and the model detects at a bit-error rate of 1.17e-2 against 6.6e-2 for a slicer
(1.03e-2 at ERR_BITS 6 on the channel scaled for 6).
