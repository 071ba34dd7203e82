r10: ABC's speed script and a capped mouth, routed to GDS
=========================================================

Run r09 left 4,110 tracks of global-routing overflow. Its congestion report put 3,899 of them in the
west macro column (x 372 to 852 um), 3,596 on gcells over the parameter store and survivor bank 2
that have no free track, and only 19 in the west region itself. The router had spilled nets over
the two macros: nets between the west region and cells placed in the spine beside the parameter
store, whose mouth is 78.6 um tall and holds about 250 horizontal tracks. 413 nets crossed the west
region's east edge there, and the 150 um of spine next to the edge, left uncapped as an overflow of
the west region, held 4,617 um2 of the add-compare-select array, 1,912 um2 of the BMU and 624 um2
of the tables.

This run made three changes, each judged at global routing before detailed routing started:

- Synthesis runs ABC's abc_speed.script (ABC_AREA = 0) in place of abc_area.script (ABC_AREA = 1).
  A trial at commit 3307262 gave 22,193 cells and 220,190 um2 against 32,474 cells and 235,162 um2
  with abc_area.script, a worst slack after detailed
  placement of 1.67 ns against 1.62, and global routing through the old floorplan with 2,398 tracks
  of overflow against 4,110 (met1 to met3 demand down 10 to 24%).
- The spine beside the parameter store is capped at 5% density from the west region's edge on,
  in place of 10% from 150 um east of it.
- The scan chains are ordered in columns that start again at the west region's edge.

The outline stays as frozen. Its starting utilization with the abc_speed.script netlist is
43.1%; the floorplan check now holds the die to the frozen 1,713,781 um2 (the earlier documents
gave 1,713,771 um2, an arithmetic slip; the die did not change).

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - synthesized cells, area
     - 32,474, 235,162 um2
     - 22,193, 220,190 um2
   * - nets across the west region's east edge, placed
     - 413 (trial with abc_speed.script only)
     - 213, 88 of them scan links
   * - west region density over rows, global placement
     - 74.8%
     - 72.3%
   * - global routing overflow after 30 extra iterations
     - 4,110
     - 231
   * - global routing demand, met1 / met2 / met3 / met4
     - 68,650 / 74,424 / 43,265 / 23,139
     - 57,288 / 60,323 / 32,944 / 20,450

Most of the 231 tracks left lie on gcells over the SRAMs' pins, which have no free track, so they
stay whatever the placement.

Repairs at global routing
-------------------------

With the overflow down, the flow's repairs at global routing ran again: repair_design inserted
320 buffers in 212 nets, and repair_timing found 5 setup and 89 hold endpoints. It left setup at
-0.09 ns on the sample delay's read word (the SRAM launches on the falling edge, so the word has
half a cycle to reach the output registers across the south channel) and hold met. Its first
legalisation failed on nine wire buffers that the repair had put over the macros (DPL-0036 at
the stock limit of 100 rows), so the wider limit that the clock tree uses now serves global
routing and the ECO stage as well.

Antenna repair at global routing placed 397 diodes and 80 jumpers, and its reroute then spent over
20 minutes in one thread collecting nets near the overflow (a stack trace showed
FastRouteCore::getCongestionNets under GlobalRouter::updateDirtyRoutes) before it was stopped. The
run was restarted with antenna repair after detailed routing only.

The stage stamps also keyed global and detailed routing to stage names that no flow setting names,
so enabling the repairs did not at first rerun global routing. The stage names now follow the flow's
own, and an unknown name stops the stamp script.

Detailed routing
----------------

Detailed routing converged to 216 violations in 17 iterations (0 to 16), about 4 minutes each at
eight threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 3
     - 4
     - 7
     - 9
     - 13
     - 16
   * - r09
     - 26,028
     - 19,080
     - 8,957
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r10
     - 14,702
     - 9,127
     - 2,170
     - 962
     - 486
     - 413
     - 232
     - 216

The markers left gather at the parameter store's north-west corner (x 350 to 500 um, y 750 to
900 um), where its port 0 address pins face the west region and its data pins the north channel:
156 of the 284 at iteration 10 name the parameter store, most of the rest the register logic's nets
to it. Smaller groups lie at survivor bank 0's address edge and at the sample delay's read word.

Antenna repair after detailed routing found 253 violations and placed 458 diodes. Legalising them
moved enough cells that the next detailed route began again at 8,505 violations, and after 11 of
its iterations it still had 643, against 216 without the diodes. Each round of the repair is thus
a full detailed route of about 30 minutes that leaves more shorts than it removes antenna
violations, and three rounds would not have ended in the session. That run was stopped, and the
run went on from the same global route with antenna repair left out (commit 4b51fff), whose
detailed route repeated the figures above exactly at the same eight threads.

ECO stage
---------

On the routed database the ECO's extraction read a worst setup slack of +2.183 ns and a worst hold
slack of -0.384 ns (two corners loaded, RCX parasitics). The worst hold path ran from core_clk
(u_tables/tables_valid, clock at 2.25 ns) to reg_clk (u_regs/s_axi_rdata[4], clock at 3.52 ns)
with 10 ns of setup slack, and repair_timing -hold left 90 such endpoints (RSZ-0064). Three faults
stopped the stage in turn and were fixed in its entry script: its repair stopped on the overflow at
the SRAM pins (GRT-0232), since no full global route in the session had allowed congestion;
detailed routing refused the old layer options (DRT-0509); and detailed
routing refused to read back the routed database's own wires at the SRAM pins and at some cell
pins (DRT-1010 on 55 nets). A delay-cell step now follows the hold repair: on the extracted
database 58 dlygate4sd3_1 cells brought the worst hold slack to +0.050 ns. The ECO now routes every
signal net again from its guides, a full detailed route that did not end in this session, so the
final database below comes from the routed database without the ECO, through the flow's own steps
(``do-5_route do-5_route.sdc do-finish do-gds``).

Sign-off
--------

``signoff run signoff/vd_slice.toml`` on that final database and GDS, every check, both modes and
the three corners, in 9 minutes::

   SIGNOFF OPEN vd_slice (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - placed cells (no fill, decap or tap)
     - 36,591, 289,498 um2
     - 26,298, 280,343 um2
   * - worst setup slack, func, ss_100C_1v60
     - -0.717 ns, 3 endpoints
     - -0.823 ns, 6 endpoints (the sample delay's read word)
   * - worst hold slack
     - -0.619 ns at ss
     - +0.023 ns, met at every corner
   * - router markers in the final database
     - 8,767
     - 225
   * - DRC rule groups failing in the GDS
     - 13 of 16 (m1.2 1,538 markers)
     - 4 of 7 (m1.2 16, m2.2 14, m3.2 13, m4.2 2)
   * - LVS
     - 292 shorts, 9,250 wires on the SRAMs' inner met1
     - 21 signal shorts, 40 wires on the SRAMs' inner met1
   * - nets over the antenna ratio
     - 309
     - 253
   * - pins over the slew limit, ss_100C_1v60
     - 1,009
     - 322
   * - clock slew, tt_025C_1v80
     - 1.388 ns on 52 pins
     - 183 ps on 9 pins
   * - power at the workload, typical corner
     - 75.9 mW
     - 76.2 mW
   * - static IR drop
     - 0.039%
     - 0.039% (0.71 mV), limit 3%

The project's own checks on the final database: the scan shift simulation flushed all six chains,
the four-state reset check passed, the floorplan check passed with the west region at 75.7% listed
as open (after it learned to follow scan_en through the delay cell that hold repair in mode shift
put behind it), and the cell list found no removed cell in the final netlist or the GDS. The clock
skew script failed: core_clk 421 ps after reg_clk by the registers' means, and the east output
registers 316 ps after the core_clk mean, against 150 ps.

Not run: ``make signoff`` as one command (its ECO stage did not end), antenna repair, ``make views``
on this database, and ``signoff run --record``.

Next steps, from these reports: keep cells off the parameter store's port 0 pins at its
north-west corner, where most router markers stand; finish the ECO's full reroute and its hold and
setup repair; buffer the sample delay's read word nearer the macro, or give it a driver on the
spine side, since the falling-edge launch leaves it half a cycle; and balance the two trees by the
registers that cross between them rather than by their means.
