Floorplan
=========

The slice is a rectangle twice as wide as it is tall, with six SRAM macros in a compact block of two
rows and three columns flush with its east edge. The logic lies in the west region and in the spine
between the macro rows. The outline
follows from the synthesized standard-cell area and the 46% starting utilization, and is written in
``flow/config.mk``. The macros, pins, channels and blockages are placed by
``flow/scripts/floorplan.tcl``, which finds every object by query.

.. image:: images/vd_slice_placed.png
   :alt: placed slice, logic shaded by density, macros in grey

Outline
-------

Utilization is the synthesized standard-cell area over the core area less the macros. The figures
below come from the synthesis of run r02 at ERR_BITS 5 (see ``runs/``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized standard-cell area
     - 235,162 um2
   * - macro area, 6 x 479.78 x 397.5 um
     - 1,144,275 um2
   * - free area at 46%, 235,162 / 0.46
     - 511,222 um2
   * - core area, free plus macros
     - 1,655,497 um2
   * - core at 2:1, snapped to 3,961 sites and 334 rows
     - 1822.06 x 908.48 um (1,655,285 um2), 46.0%
   * - core origin in the die
     - (10.12, 10.88) um
   * - die
     - 1842.30 x 930.24 um, 1,713,781 um2

The outline is fixed at RTL freeze.

Macros
------

The six macros take 69% of the core, so the free area is what shapes the floorplan. The macros
stand as close together as their pins allow, which leaves the west region and the spine as one
piece of logic area. The survivor banks sit flush with the north and south edges (to the 6.9 um
alignment below), the parameter store keeps a channel to the north edge for its port 0, and the
sample delay a channel to the south edge for its read data.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Lower left (um)
     - Why
   * - parameter store
     - ``u_regs/u_param_ram.u_sram``
     - MX
     - (372.60, 493.40)
     - port 0 faces the north channel towards the register logic, port 1's data face the spine and the tables
   * - survivor bank 0
     - ``u_survivor/u_bank0.u_sram``
     - R0
     - (862.50, 521.00)
     - port 0 faces the spine
   * - survivor bank 1
     - ``u_survivor/u_bank1.u_sram``
     - R0
     - (1352.40, 521.00)
     - port 0 faces the spine
   * - survivor bank 2
     - ``u_survivor/u_bank2.u_sram``
     - MX
     - (372.60, 17.30)
     - port 0 faces the spine
   * - survivor bank 3
     - ``u_survivor/u_bank3.u_sram``
     - MX
     - (862.50, 17.30)
     - port 0 faces the spine
   * - sample delay
     - ``u_sample_delay/u_delay_ram.u_sram``
     - MX
     - (1352.40, 38.00)
     - the write port faces the spine, the read data face the south channel

Each macro's top edge stands 0.8 um above a multiple of 6.9 um, which keeps the router's tracks
clear of the macro's pins. Port 1 of each survivor bank is idle, with csb1 high. Its clock pin stays
on core_clk, because a tied clock pin leaves the port unclocked in the constraints.

The sample delay stands at the east end because its 18-bit read word goes to the east pins, while
its write word comes from the west along the spine either way. The read word runs through the
south channel, which holds no rows, to the output registers at the east end of the spine. In the west column it would have
needed a south channel of its own and left the spine beside the parameter store 57.9 um tall, which
did not route (run r05).

Channels and regions
--------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Use
   * - west region
     - x 10.12 to 372.60 um, full height
     - BMU, add-compare-select array, tables, register logic, input stage
   * - spine beside the parameter store
     - 78.6 um tall, x 372.60 to 852.38 um; capped at 5% density during global placement
     - routing between the west region and the rest of the spine
   * - spine
     - 106.2 um between the survivor banks, 85.5 um over the sample delay; capped at 30% density
       during global placement
     - decision packing, survivor control and traceback, sample delay control
   * - address channels
     - 10.12 um between the columns, no rows
     - port 0's address, csb0 and web0, and port 1's tie-offs, reached from the spine
   * - north channel
     - 28.5 um over the parameter store, soft blockage
     - port 0's data, mask and clock and port 1's upper address, 74 wires towards the register logic
   * - south channel
     - 27.1 um under the sample delay, no rows
     - the read word and port 1's address, between the sample delay and the spine's east end

The BMU sends 32 branch metrics (288 bits) to the add-compare-select array, and the eight states
read each other's metrics every cycle, while only the 16 decision bits travel east. Both units
therefore stay west of the spine beside the parameter store, the narrowest part of the spine, which
then carries the decisions, the survivor banks' ports, the sample delay's write word and control.
The spine takes cells only up to 30% density during global placement, and the part beside the
parameter store only up to 5%, from the west region's edge on. That leaves room for the survivor,
sample delay and output logic and holds the BMU and the ACS in the west region at about 72%. The
caps are lifted after global placement, because the detailed placer treats a capped area as full.
Left free, the placer spread the ACS and then the BMU along the whole spine, and 863 nets crossed
the spine beside the parameter store (runs r05 and r06). Placement regions for the two units made
the global placer diverge. With the first 150 um of that part left uncapped as an overflow of the
west region, the cells placed there brought 413 nets across its 78.6 um mouth, which holds about
250 horizontal tracks, and global routing spilled over the parameter store and the survivor bank
below it. Capped from the edge, 213 nets cross the west region's edge (run r10). 88 of them are
scan links: the chains are ordered after the first placement in 40 um columns that start again
at the west region's edge, but flip-flops still move across the edge in the final placement.

Rows shorter than 14 um are removed, because they would get no taps, so the address channels hold no
rows. Below the sample delay's bottom edge the rows keep only their parts west of the macros: the
rows under the flipped survivor banks and in the south channel would reach no met5 strap of VDD,
as run r08 showed for the south channel.

Pins
----

The west inputs stand on the left edge around the spine's height, the east outputs on the right
edge at the spine's east end, and the register port, clocks, resets and scan on the top edge over
the west region. The south edge has no pins. Each clock port is buffered at its pin after the tree
is built. Signals route on met1 to met4. The power grid has met4 and met5 straps, and its met5
straps carry the block's supply pins, where the chip grid meets it.

Clock trees
-----------

The tree builder takes each clock from its port. core_clk reaches the 2,252 scan flip-flops of
the core, the 18 clock gates (16 table entries and the two halves of the reversal buffer) and eleven
SRAM clock pins (both ports of the four survivor banks and the sample delay, port 1 of the
parameter store). reg_clk reaches the 115 flip-flops of the register port and port 0 of
the parameter store. The builder balances the SRAM and clock-gate branches of core_clk against its
register branch by delaying the register branch at its root.

``flow/scripts/cts/post_cts.tcl`` then works from that tree:

1. Each clock port gets a clkbuf_16 at its pin, because the tree's root lies at the spine's mouth
   and the port alone would drive a millimetre of wire.
2. The mean arrival at the reg_clk registers is brought to that of the core_clk registers by a
   chain of clkbuf_16 cells at the root of reg_clk, one at a time, until the gap is within half a
   buffer's delay. Paths between the two clocks then see only the 150 ps that the ports may differ
   by, which the constraints hold as inter-clock uncertainty.
3. The constraints are read again, so that the port budgets count from the mean arrival of the
   built trees, and timing is repaired.

``scripts/clock_skew.tcl`` reports the arrivals of both trees, the skew between them and the
arrivals at the port registers, and fails where the trees' means, or a group of port registers and
its tree's mean, differ by more than 150 ps. Arrivals are read with the parasitics loaded before the
constraints, since the constraints time the design as they are read.
