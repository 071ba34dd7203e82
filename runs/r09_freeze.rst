r09: first full pass, RTL freeze
================================

This run took the frozen RTL (commit 08382d2) through the whole flow to a routed database, GDS
and ``make signoff``, with the floorplan of run r08 and these changes: the survivor banks' clk1
back on core_clk (tied low, it left four unclocked SRAM pins that the constraint check fails), no
rows in the sample delay's read channel (they formed a VDD island with no met5 strap), a wider
legalisation limit after the clock tree for the buffers at the banks' far edges (DPL-0036 on three
clock buffers), no clock non-default rules in global routing, and -allow_congestion on every
global routing call.

Two steps were dropped for runtime, because the slice keeps global-routing overflow and every
incremental reroute took 15 to 20 minutes or more: the timing repairs at global routing (the ECO
stage repairs timing on the routed database instead), and antenna repair. After the first 532
diodes the flow's antenna repair had not finished its first reroute in 20 minutes.

Global routing:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - met1
     - 110,165
     - 68,650
     - 62.3%
     - 1,194
   * - met2
     - 112,310
     - 74,424
     - 66.3%
     - 2,128
   * - met3
     - 99,015
     - 43,265
     - 43.7%
     - 507
   * - met4
     - 61,449
     - 23,139
     - 37.7%
     - 281

The total is 4,110 tracks of overflow, at most 12 on one horizontal and 10 on one vertical edge,
spread over the slice rather than gathered at one cut. The flow's report after global routing gave
a worst setup slack of -0.25 ns (TNS -0.70 ns) and a worst hold
path of -0.60 ns (scan_in[2] with scan_en free), with parasitics estimated from the global routes.

The clock skew script on the tree of this run: core_clk registers at a mean of 3,882 ps, reg_clk
registers at 3,998 ps (116 ps apart), the west input registers 97 ps and the east output registers
118 ps after the core_clk mean, and the register port's registers within 1 ps of the reg_clk mean.
Within core_clk the registers spread over 922 ps, which sign-off times.

Detailed routing was capped first at 16 iterations; its third iteration alone took 14 minutes and
the run would not have ended in the session, so the cap was lowered to three (four iterations,
0 to 3, ran):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - violations
     - 26,028
     - 19,080
     - 17,947
     - 8,957

The 8,957 markers left are 6,573 shorts (3,274 on met1, 2,033 on met2), 2,369 metal spacing and
8 cut spacing faults, with 1,441,475 um of signal wire and 251,398 vias. The routed database is
therefore not clean, and its timing and the checks that read its wires are those of a layout with
shorts.

The ECO stage was not run in this session: with the overflow left, its incremental reroute and a
second detailed route would have taken about an hour. The final database, its reports and the GDS
were made from the routed database directly with the flow's own steps
(``do-5_route do-5_route.sdc do-finish do-gds``), so ``make signoff`` as a whole did not run.

Sign-off
--------

``signoff run signoff/vd_slice.toml`` ran every check on the final database and GDS of this run,
both modes and the three corners, in 15 minutes::

   SIGNOFF FAIL vd_slice (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no fill, decap or tap)
     - 36,591, 289,498 um2
   * - worst setup slack, func, ss_100C_1v60
     - -0.717 ns, 3 of 5,007 endpoints
   * - worst hold slack, ss / tt / ff
     - -0.619 / -0.431 / -0.283 ns
   * - power at the workload, typical corner
     - 75.9 mW, 47.0 mW of it the SRAMs (5 mW each at full activity plus Liberty)
   * - static IR drop, fed over the met5 pins
     - 0.039% (0.71 mV), limit 3%
   * - router markers
     - 8,767
   * - nets over the antenna ratio
     - 309

Bench, gate-level simulation on the synthesized and final netlists, coverage, mutants,
equivalence, the RTL match, structure, crossings, constraints, exceptions, corners, parasitics,
placement, macros, the power grid, power and IR drop passed. The failures all follow from the
unfinished route: its shorts (routing, drc, lvs), the skipped antenna repair and ECO, and the clock
and signal slews of nets that detour around the congestion. Each stands in ``signoff/pending``.

The project's own checks on the final database: the scan shift simulation flushed all six chains
(393 and 394 flip-flops), the four-state reset check passed, the floorplan check passed with the
west region at 77.9% listed as open, and the cell list found no removed cell in the final netlist
or the GDS. The clock skew script failed: reg_clk 287 ps before core_clk by the registers' means,
and the east output registers 236 ps after the core_clk mean. The floorplan check first counted
fill cells as logic and lost the chains at hold buffers, and was corrected for both.

RTL freeze
----------

With this run the RTL is frozen at commit 08382d2. The synthesized standard-cell area is
235,162 um2 (32,468 cells at ERR_BITS 5). At 46% starting utilization on the 2:1 rectangle the core
is 1822.06 x 908.48 um at (10.12, 10.88) and the die 1842.30 x 930.24 um, which holds 1,713,781
um2 from now on.
