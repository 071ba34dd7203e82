Floorplan
=========

The slice is a rectangle twice as wide as it is tall, with six SRAM macros in two rows of three in
its east part and the datapath running west to east along the spine between the rows. The outline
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
     - 1842.30 x 930.24 um, 1,713,771 um2

The outline is fixed at RTL freeze.

Macros
------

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
     - (252.08, 486.50)
     - port 0 faces the north channel towards the register logic, port 1's data face the spine and the tables
   * - survivor bank 0
     - ``u_survivor/u_bank0.u_sram``
     - R0
     - (792.12, 500.30)
     - port 0 faces the spine
   * - survivor bank 1
     - ``u_survivor/u_bank1.u_sram``
     - R0
     - (1332.16, 500.30)
     - port 0 faces the spine
   * - sample delay
     - ``u_sample_delay/u_delay_ram.u_sram``
     - MX
     - (252.08, 44.90)
     - port 0 faces the spine, the read data face the south channel
   * - survivor bank 2
     - ``u_survivor/u_bank2.u_sram``
     - MX
     - (792.12, 31.10)
     - port 0 faces the spine
   * - survivor bank 3
     - ``u_survivor/u_bank3.u_sram``
     - MX
     - (1332.16, 31.10)
     - port 0 faces the spine

Each macro's top edge stands 0.8 um above a multiple of 6.9 um, which keeps the router's tracks
clear of the macro's pins. A macro is never closer than 14 um to a core edge unless it is flush with
it, because shorter rows get no taps.

Channels and regions
--------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Use
   * - west region
     - x 10.12 to 192.08 um, full height
     - registers, tables, BMU
   * - address channels
     - 60.26 um, west of each macro column
     - address and control pins of port 0, and port 1's address of the macro to the west; soft blockage
   * - spine
     - 44.1 um under the parameter store and the sample delay, 71.7 um under the survivor banks
     - ACS at its mouth, decision packing, traceback and reversal buffer, output registers
   * - north data channel
     - 35.4 um over the parameter store
     - port 0's 69 data, mask and clock wires towards the register logic; soft blockage
   * - south data channel
     - 34.0 um under the sample delay
     - port 1's read data; soft blockage
   * - survivor edge strips
     - 20 to 22 um along the north, south and east edges
     - logic; the banks' port 1 pins there are tied off

The 46% outline leaves 113 um between the macro rows, so the data channels are held to the 30 um
that their wires need. Even so the free area outside the blocked channels holds the logic at 69 to
81% by region at global placement, against the plan's 60%. The misses are listed in
``signoff/pending`` and described in run r04.

Pins
----

The west inputs stand on the left edge around the spine's height, the east outputs on the right
edge at the spine's mouth, and the register port, clocks, resets and scan on the top edge over the
west region. The south edge has no pins. Signals route on met1 to met4. The power grid has met4 and
met5 straps, and its met5 straps carry the block's supply pins, where the chip grid meets it.
