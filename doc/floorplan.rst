Floorplan
=========

The slice is a rectangle twice as wide as it is tall, with six SRAM macros in a compact block of two
rows and three columns flush with its east edge. The logic lies in the west region and in the spine
between the macro rows. The outline
follows from the synthesized standard-cell area and the 46% starting utilization, and is written in
``flow/config.mk``. The macros, pins, channels and blockages are placed by
``flow/scripts/floorplan.tcl``, which finds every object by query.

.. image:: images/vd_slice_final_r27.png
   :alt: final database of run r27, logic shaded by density, macros in grey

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
     - 1822.06 x 908.48 um (1,655,305 um2), 46.0%
   * - core origin in the die
     - (10.12, 10.88) um
   * - die
     - 1842.30 x 930.24 um, 1,713,781 um2

The outline is fixed at RTL freeze, together with ERR_BITS 5, on which it rests.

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
     - MY
     - (862.50, 521.00)
     - port 0 faces the spine, its address pins the east address channel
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
     - R180
     - (862.50, 17.30)
     - port 0 faces the spine, its address pins the east address channel
   * - sample delay
     - ``u_sample_delay/u_delay_ram.u_sram``
     - MX
     - (1352.40, 44.90)
     - the write port faces the spine, the read data face the south channel

Each macro's top edge stands 0.8 um above a multiple of 6.9 um, which keeps the router's tracks
clear of the macro's pins. The sample delay stands at (1352.40, 44.90), one step of that grid above
the south channel's straps (see below). Port 1 of each survivor bank is never read, so its inputs
are tied off, clk1 included. The constraints put a clock of their own on the tied clk1 pins, only
so that they do not count as unclocked.

Port 0's address, csb0 and web0 pins lie on the macro's left edge when it is not mirrored in x.
The middle column's banks are mirrored in x (MY and R180, where the plan has R0 and MX), so that
those pins face the address channel on their east side, beside bank 1's and the survivor's address
logic in the east column; port 0 still faces the spine. Unmirrored, their 18 address and select
nets crossed the spine between banks 3 and 0, and with the south strip closed to routing (below)
the first global routing left 180 congested cells there, with 286 nets crossing x = 1000 um;
mirrored, every global routing of the stage ended without a congested cell, with 155 nets crossing
(run r59, ``runs/r59_south_strip_trials.rst``).

The sample delay stands at the east end because its 18-bit read word goes to the east pins, while
its write word comes from the west along the spine either way. The read word leaves the macro's
bottom edge into the south channel, where the output registers capture it, and the east pins stand
beside that channel. In run r05 the sample delay stood in the west column with a south channel of
its own, which left the spine beside the parameter store 57.9 um tall, and that did not route.

Pin reach
---------

Every SRAM pin that is used is driven or captured from powered rows, within the distances below.
They are taken from the ss_100C_1v60 Liberty and the platform's wire capacitance for estimates
(met2 0.136, met3 0.215 and met4 0.148 fF/um, met3 taken as the worst).

.. list-table::
   :header-rows: 1

   * - Pin group
     - Limit
     - Longest wire
   * - SRAM inputs driven by a buf_4
     - 0.5 ns of slew, which a buf_4 reaches at about 114 fF (0.396 ns at 89 fF, 1.39 ns at 326 fF)
     - (114 - 7) / 0.215, about 500 um
   * - SRAM inputs driven by a dfxtp_2
     - 0.5 ns of slew at about 62 fF (0.476 ns at 59 fF, 1.53 ns at 195 fF)
     - (62 - 7) / 0.215, about 250 um
   * - SRAM outputs (dout0, dout1)
     - the macro's own 27.56 fF limit, with about 2 fF for the capturing pin
     - (27.56 - 2) / 0.215, about 120 um

The SRAM input pin is 6.9 fF. A read word leaves the macro at the falling edge of its clock, so a
capture register has half a period, 6.67 ns, less the macro's clock-to-output (0.34 to 0.48 ns in
its typical view, 10% more with the derate), 0.4 ns of uncertainty and its own setup. About 5 ns
remain, and a 120 um wire takes under 0.1 ns of it, so the capacitance limit binds and not time.
Run r15 shows what happens otherwise: the sample delay's read word ran over 500 um to the output
registers, with up to 420 fF on a pin rated for 27.56 fF, 2.9 ns of slew and -0.823 ns of setup.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Rows that reach them
   * - parameter store port 0 (din0, dout0, wmask0, clk0)
     - north (MX)
     - the north channel's rows, which hold the register port logic, 2 um above the pins
   * - parameter store addr0, csb0, web0
     - west, upper 171 um
     - the west region's rows, which end 2 um from the pins
   * - parameter store port 1 (dout1, clk1, addr1[0])
     - south (MX), facing the spine
     - the spine's rows beside the parameter store
   * - parameter store addr1[7:4] and addr1[3:1], csb1
     - north, and the east edge 68 to 83 um from the top and 15 um from the bottom
     - the north channel and the spine, at most 90 um up the address channel
   * - survivor banks port 0
     - facing the spine, address and selects on the west edge within 171 um of it
     - the spine's rows; for bank 2, whose west edge faces the west region, a repair buffer in the
       west region's rows, since the spine's drivers lie about 650 um away
   * - sample delay port 0
     - north (MX), facing the spine
     - the spine's rows over the sample delay
   * - sample delay dout1, clk1, addr1[0]
     - south (MX)
     - the south channel's rows, which hold the output registers, 2 um below the pins
   * - sample delay addr1[7:4], addr1[3:1], csb1
     - north, and the east core edge 68 to 83 um from the top and 15 um from the bottom
     - the spine's rows and the south channel's rows, within 90 um

Channels and regions
--------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Use
   * - west region
     - x 10.12 to 372.60 um, full height
     - BMU, add-compare-select array, tables, input stage
   * - spine beside the parameter store
     - 78.6 um tall, x 372.60 to 852.38 um, capped at 8% density during global placement (5% to release 1.2)
     - routing between the west region and the rest of the spine
   * - spine
     - 106.2 um between the survivor banks, 78.6 um over the sample delay, capped at 30% density
       during global placement
     - decision packing, survivor control and traceback, sample delay control
   * - address channels
     - 10.12 um between the columns, no rows
     - port 0's address, csb0 and web0, port 1's tie-offs, the wires between the spine and the
       south channel
   * - north channel
     - 28.46 um over the parameter store, capped at 40% during global placement
     - the register port logic, beside port 0 and under the register port pins
   * - south channel
     - 34.02 um under the sample delay, x 1344.58 um to the east edge, capped at 10% during global
       placement
     - the output registers, beside the read word and the east pins

Each channel is sized from the wires that run along it against the tracks that it holds (met1 0.34
um, met2 0.46 um, met3 0.68 um and met4 0.92 um pitch, less the global router's adjustment of 0.35,
0.2, 0.1 and 0.1).

.. list-table::
   :header-rows: 1

   * - Channel
     - Tracks along it
     - Wires along it
   * - address channel, 10.12 um
     - 17 on met2 and 9 on met4
     - 10 address and select wires of the macro to the east, and the tie-offs of port 1 of the
       bank to the west. Between the second and third columns the output registers add about 8
       (2 decision bits, addr1[0] of the sample delay, clock, reset, scan in and out), for about
       24 wires in the 160 um below the third column's address pins
   * - die margin east of the third column, 10.12 um
     - 17 on met2 and 9 on met4
     - the sample delay's addr1[3:1] and csb1 and survivor bank 1's port 1 tie-offs, whose pins lie
       on the core edge, and no other wire
   * - north channel, 28.46 um
     - 54 on met1 and 37 on met3
     - with the register port inside it, only the register port's links to the core (about 30) pass
       its west end; the register port pins and port 0 reach its cells across it
   * - south channel, 34.02 um
     - 65 on met1 and 45 on met3
     - the 20 east outputs; the read word and port 1's address cross it

Both channels toward the edges must also hold a VDD and a VSS met5 strap clear of the macro's halo,
or their rows get no supply. The met5 straps run at a 27.2 um pitch with VDD and VSS 13.6 um apart
(centres at 24.48 + 27.2k um for VSS and 38.08 + 27.2k um for VDD), so the north channel holds the
straps at 894.9 and 908.5 um, and the sample delay's bottom edge is raised to 44.90 um, so that the
south channel holds those at 24.5 and 38.1 um with the halo ending at 42.90 um. The met4 straps
cross both channels at their 27.14 um pitch and meet the met5 straps there.

The BMU sends 32 branch metrics (288 bits) to the add-compare-select array, and the eight states
read each other's metrics every cycle, while only the 16 decision bits travel east. Both units
therefore stay west of the spine beside the parameter store, the narrowest part of the spine, which
then carries the decisions, the survivor banks' ports, the sample delay's write word and control.
The spine takes cells only up to 30% density during global placement, and the part beside the
parameter store only up to 8% (5% to release 1.2), from the west region's edge on. The caps are lifted after global
placement, because the detailed placer treats a capped area as full. Left free, the placer spread
the ACS and then the BMU along the whole spine, and 863 nets crossed the spine beside the parameter
store (runs r05 and r06). Placement regions for the two units made the global placer diverge. With
the first 150 um of that part left uncapped as an overflow of the west region, the cells placed
there brought 413 nets across its 78.6 um mouth, which holds about 250 horizontal tracks, and global
routing spilled over the parameter store and the survivor bank below it (run r10).

The channels toward the edges are capped to the size of their units. 40% of the north channel's
13,655 um2 is 5,462 um2, which holds the 5,126 um2 of register port cells (43.6% of the 11,745 um2
of rows there), and 10% of the south channel's 16,588 um2 is 1,659 um2, which holds the 1,308 um2 of
output registers. The caps bind during global placement only, so that repair buffers and the clock
tree can use the rest. Capped at half their area they
also took table logic and part of the reversal buffer, 76 nets then crossed the macros between the
channels and the spine, and global routing overflowed by 1,381 tracks, 729 of them over the sample
delay (run r16). Exclusive regions for the two units would be the direct means, but the global
placer counts every partial blockage of the core as fixed area inside each region, reads a negative
utilization there and diverges (GPL-0305, run r17).

The spine beside the parameter store is capped at 8% (5% to release 1.2), which keeps logic out of it during global
placement but not the cells that the SRAM pins along it need. The 64 read bits of the parameter
store's port 1 and survivor bank 2's port 0 leave the macros there, and most of their pins lie
over 120 um from the west region. The caps are lifted before timing repair, which then puts a
buffer at each pin that the capture registers do not reach within the SRAM's 27.56 fF.

Rows shorter than 14 um are removed, because they would get no taps, so the address channels hold no
rows. Below the sample delay's bottom edge the rows keep their parts west of the macros and under
the sample delay. Under the flipped survivor banks, which stand 6.4 um above the core edge by the
alignment, no met5 strap runs, and no used pin faces that strip, so it holds no rows.

The south strip
~~~~~~~~~~~~~~~

A signal wire runs only where a repeater can stand beside it, or is short enough for its driver
over its whole length. The strip under survivor banks 2 and 3, from the die's south edge to the
banks' bottom edge (17.30 um) between x 372.60 and 1342.28 um, has neither rows nor straps, and in
run r58 the global router used it as a bypass of the spine: 21 nets besides the four tie nets ran
there, up to 980 um on met1, and held the 14 slew pins that failed that run's sign-off. The
floorplan script therefore blocks met1 to met4 over the strip for global and detailed routing
alike, but for one window under each bank, from its address channel to 3 um past its tied clk1 and
addr1[0] (met4, on the bank's bottom edge): x 766.72 to 852.38 um under bank 2 and 862.50 to 948.16
um under bank 3. Each window is a dead end, so only the four tie nets reach into it, and their tie
cells stand at the mouth of the address channel above the window (``flow/scripts/strip_ties.tcl``).
``scripts/strip_nets.py`` checks the final DEF: it fails if any net but those four has wire in the
strip (it fails on run r58's).

Before the closure, the strip's load was counted against the tracks that would take it (run r58's
final DEF):

.. list-table::
   :header-rows: 1

   * - Where
     - Tracks
     - Nets in run r58
   * - the strip
     - blocked from release 1.3
     - 25, the four tie nets among them; 31 in a first routing of the same placement
   * - spine between banks 3 and 0, crossing x = 1014 um, 106.2 um
     - 312 met1 and 156 met3; 203 and 140 after the router's adjustments, less about 78 met1
       tracks under the rails
     - 258 (159 on met1, 98 on met3)
   * - address channel to the south channel, crossing y = 200 um, 10.12 um
     - 22 met2 and 11 met4
     - 21 (15 on met2, 6 on met4)

The spine between banks 3 and 0 had about 20 tracks to spare, fewer than the 31 nets that the
strip took, and closing the strip there left 180 congested cells (trial A of run r59). Raising bank
3 by one 27.6 um step, the plan's fallback, narrows that spine to 78.6 um and left 835 (trial B).
The cause was the spine's own demand: 176 of the 286 nets crossing x = 1000 um ran within the
middle column, and 18 more were the address and select nets of banks 0 and 3, whose pins faced the
west address channel while their drivers stand in the east column. Mirroring the middle column's
banks in x (above) took those off and let the rest spread: 155 nets crossed there and no global
routing left a congested cell (trial C). The spine beside the parameter store keeps its 8% cap,
which the west region's 76% bound needs with the six west clusters.

West region density
-------------------

The plan's figure of about 60% was an estimate for a netlist from ABC's abc_area.script in a larger outline.
The west region's rows hold 327,435 um2. The units that must stay there take 211,304 um2 after scan
replacement (BMU 159,180, add-compare-select array 39,871, tables 11,600 and input stage 653 um2, run
r19), and its taps 5,530 um2, so they fill 66.2% of the rows before placement. Hold and timing repair
and the clock tree added 11,133 um2 (3.4 points) to the region between global placement and the
final database in run r10, which gives 69.6% as the least that the region can hold. Cells of other
units that serve pins on the region's edges (the parameter store's address drivers, survivor bank
2's address buffers, register port cells beyond the north channel's cap) come on top, and are the
difference to the measurement. The region routed without a router marker inside it at 75.7% in run
r10, so its figure is at most 76% in the final database, an estimate that rests on that run. Run
r19 ended at 75.5%, and runs r23, r25, r26 and r27, after the ECO's clock-driver copies, clock
repeaters and repairs, at 76.5%, 76.6%, 76.9% and 77.0%, over the bound.

``scripts/west_density_by_stage.tcl`` splits the region's area by stage and cell kind. In run r27
the region holds 71.9% after placement, 74.5% after the clock tree (6,097 um2 of clock buffers and
1,421 um2 of delay cells), 75.7% after global routing's repair and antenna diodes, and 75.7% after
detailed routing, within the bound. The ECO's three rounds then add 4,163 um2 (1.27 points): 2,186
um2 of clock-driver copies and clock repeaters, 1,532 um2 of hold delay cells, 232 um2 of buffers,
201 um2 of antenna diodes and 14 um2 of stronger logic cells. The region routed with no router
marker at 77.0% in run r27, but that is a measurement, not a derivation, so the bound stays at 76%
and the miss stays listed in ``signoff/pending``.

Runs r29 to r34 (``runs/r29_west_density.rst``) tried to take that area out at its causes. Most
of the region's buffers are the global placer's: its two timing-driven iterations keep what
repair_design inserts on the placement of their moment, and 2,310 of the 2,943 ``place*``
buffers of run r27's global placement stand in the region. With both iterations virtual the
placement changed and global routing overflowed by 1,969 tracks (run r29); with only the second
kept the region held 72.46% after placement (run r30). Taking the placer's buffers out after
global placement and buffering the finished placement once put the region at 70.2% after
placement and 72.8% after the clock tree, 1.7 points below run r27. With every such buffer taken
out, global routing overflowed along the parameter store's north edge (run r32); with only the
region's taken out, the first global routing had no overflow, but the repair at global routing
did not complete (run r33). Sizing the ECO's hold delay cells to each pin's need put the final
database at 76.83% and left one SRAM address pin at 0.591 ns of slew, over the 0.5 ns limit (runs
r31 and r34). None of these changes is in the flow; the bound stays at 76%.

With the clock tree built at its own stage and one ECO round (``runs/r38_release_1_2.rst``), the
region holds 74.44% after the clock tree, 75.40% after global routing, 75.41% after detailed
routing and 75.82% in the final database of release 1.2 (run r50, ``scripts/west_density_by_stage.tcl``;
the floorplan check reads 75.8%): the ECO adds 1,334 um2 there, 450 um2 of buffers, 374 um2 of
clock-family cells resized from data buffers, 319 um2 of stronger logic cells, 160 um2 of hold
cells and 30 um2 of diodes, and no clock-tree cell. Its repairs aim at 80% of the slew and
capacitance limits in release 1.2 (run r45's lighter round added 463 um2 and left slew misses).
The antenna repair at global routing takes a 10% margin on the ratio, which put
733 um2 of diodes in the region where the 30% margin had put 1,603 um2 (runs r46 and r42).
Taking the placer's buffers out of the region gains nothing at global routing, where the repair
upsizes the same drivers instead (75.33% against 75.31% at the same step, run r39).

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a later functional change can be made
with metal and via masks alone. ``flow/scripts/spare_cells.tcl`` places them in clusters after
global placement, before the clock tree, and finds every place and cell by query. A cluster holds
these cells of the restricted list, 153.9 um2 in all:

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 45

   * - Cell
     - Count
     - Area (um2)
     - Use
   * - sdfxtp_2
     - 2
     - 27.53
     - register bits, of the design's own scan type
   * - inv_2, nand2_2, nor2_2
     - 2 each
     - 3.75, 6.26, 6.26
     - enables, selects, decodes
   * - mux2_2
     - 1
     - 11.26
     - a 2:1 select or a register's hold
   * - a21oi_2, o21ai_2
     - 1 each
     - 8.76 each
     - an AND-OR term, a 2:1 select from NAND gates
   * - xnor2_2
     - 1
     - 16.27
     - a compare, or an inverter with one input on the tie
   * - buf_4, dlygate4sd3_1
     - 1 each
     - 7.51, 10.01
     - a long net, or a hold delay
   * - conb_1
     - 1
     - 3.75
     - the tie of every spare input

A cluster covers a patch of a few register bits with their enable, read-back and compare
logic, or three 2:1 selects (a mux2, an o21ai with a NAND and an inverter, and an a21oi with a
NOR and two inverters, one of them the xnor2). Logic spares are dont_touch. Spare flip-flops are
not, since a dont_touch flip-flop stops the tree builder: each takes the clock port of its area
ahead of the tree, so that it is a sink of that tree and a change that uses it changes no clock
net. Its D input is tied, and it stands in a scan chain ahead of a nearby flip-flop of the same
clock, in the shortest chain that has one, so that chain balance and the scan shift test include
the spares from the start. Flip-flops reset synchronously here, so a spare needs no reset pin.

The pool, from the global placement of runs r57 and r58 (release 1.3), is spread by unit:

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Region
     - Clusters
     - Area (um2)
     - Flip-flops
     - Places
   * - West region
     - 6
     - 923
     - 12 on core_clk
     - middles of a grid of 2 x 3 tiles, 181.2 x 302.8 um (BMU, add-compare-select array,
       tables, input stage)
   * - Spine
     - 3
     - 462
     - 6 on core_clk
     - middle of each macro column (traceback and reversal logic)
   * - North channel
     - 11
     - 1,693
     - 22 on reg_clk
     - three at the middles of 160 um segments (n0 to n2, at the centroid of their registers
       across the channel), and a reserve of eight in the channel's upper rows nearest the
       CONTROL and set registers
   * - South channel
     - 2
     - 308
     - 4 on core_clk
     - register centroids of the output registers' two halves
   * - Total
     - 22
     - 3,386
     - 44
     -

Every register of the block must lie within 250 um of a cluster with a flip-flop on its own
clock. No point of a west tile lies more than 176 um from its middle, and no point of the spine
more than 245 um from its column's middle (240 um along the column, 45 um across the spine). The
script then measures the reach for every register and adds a cluster at any register out of
reach; in runs r51 and r56 none was out of reach. In an earlier placement of run r51 the core
reset synchronizer, the one core_clk register in the north channel, was, and got a cluster of its
own. A reserve of eight clusters stands at the register port, because a register
field of a few bits with its enable, read-back and a 2:1 select at each bit that it steers takes
about seven (three for five flip-flops with their next-state logic, two for the read-back, two for
four selects, since one cluster makes at most three), and at least one whole cluster must stay
unused within reach of each register that a change touches. The north channel holds the register
port, where register changes land, so its clusters stand every 160 um: every point of the channel
then has two clusters within reach, one for a change to take and one that stays whole. In
segments of 450 um (runs r51 and r56, two clusters) s_axi_rdata[20], at the channel's east end,
had only n1 within reach, and ECO 1 took cells of it. ECO 1 takes each of its read-back terms from
the nearest cluster that leaves a whole one within reach of every register it touches, and its
edit fails if a touched register has none; ``scripts/spare_reach.py`` checks both rules on the
final databases. The north channel clusters and the west tile w5 lie within reach of the CONTROL
and set registers as well.

The spares count in every area and density figure. The west region ended release 1.2 at 75.82%
of its 327,435 um2 of rows, about 590 um2 under its bound of 76%, and its six clusters need 923 um2.
The room is made at placement: the cap on the spine beside the parameter store rises from 5% to 8%
(``flow/scripts/floorplan.tcl``), which lets about 1,100 um2 more of the logic at the mouth stand
there in global placement. After the clock tree of run r51 the west region held 73.9% with its
spares, against 74.4% without them in run r50, and the spine beside the parameter store 12.5%
against 9.6%. No bound moves. Where the spine narrows at the sample delay, every survivor address
and reversal net to the east column crosses, and with the spares global routing overflowed there
by 78 tracks (run r51). The 100 um on each side of that step are capped at 20% for global
placement, which moved the remaining overflow to two single tracks at the top edge of a south
survivor bank, and the router cleared those in 54 of its 100 extra iterations.

Load limit of each spare kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reach in length cannot judge a net that a change taps: a 123 um branch on ``u_regs/net5378``,
a buf_1 that already carried the register port's loads, read 1.32 ns at 96 pins (run r58's
fourth ECO 1). Every net that a metal change makes, changes or taps is therefore held to its
driver: its whole load (the wires that it keeps, the branches to its new loads or a spanning tree
over its pins if it is routed again whole, at the platform's capacitance per um, and its pins)
must stay below 80% of the load at which the driver's output transition reaches 0.5 ns at
ss_100C_1v60, read from the Liberty tables at an input transition of 0.5 ns
(``eco/drive_limits.py``). A longer net takes a spare buffer, whose cluster then counts as used.
``eco/load_rule.py`` applies the rule to the edited database before any routing and fails the
stage on a net over it (it fails the edits of commits e4c8f64 and 917ccf0 on run r58's base, on
16 nets each). The limits of the spare kinds, from ``python3 eco/drive_limits.py`` on the kit's
ss_100C_1v60 Liberty file:

.. list-table::
   :header-rows: 1

   * - Spare kind
     - Load at 0.5 ns (fF)
     - Limit, less 20% (fF)
     - About this much new wire at 0.1745 fF/um, with one input pin
   * - sdfxtp_2 (Q)
     - 62.8
     - 50.3
     - 270 um
   * - inv_2
     - 67.5
     - 54.0
     - 290 um
   * - nand2_2
     - 58.5
     - 46.8
     - 250 um
   * - nor2_2
     - 25.8
     - 20.6
     - 100 um
   * - mux2_2
     - 60.1
     - 48.1
     - 260 um
   * - a21oi_2
     - 23.4
     - 18.8
     - 90 um
   * - o21ai_2
     - 23.4
     - 18.7
     - 90 um
   * - xnor2_2
     - 21.1
     - 16.9
     - 80 um
   * - buf_4
     - 113.9
     - 91.1
     - 510 um
   * - dlygate4sd3_1
     - 31.7
     - 25.4
     - 130 um

The tie cell drives constants and is not held to the rule.

The spares' places, kinds, clocks and use are written to ``vd_slice_spares.txt`` among the hand-off
views (``make views``), since chip integration needs them for later metal changes.

Pins
----

The west inputs stand on the left edge around the spine's height, the east outputs on the right
edge beside the south channel, and the register port, clocks, resets and scan on the top edge over
the west region and the north channel. The south edge has no pins. Each clock port is buffered at its pin (see Clock
trees). Signals route on met1 to met4. The power grid has met4 and met5 straps, and its met5
straps carry the block's supply pins, where the chip grid meets it.

Clock trees
-----------

core_clk reaches 2,252 scan flip-flops, 18 clock gates (16 table entries and the two halves of
the reversal buffer) and seven SRAM clock pins (port 0 of the four survivor banks, both ports of
the sample delay and port 1 of the parameter store). reg_clk reaches the 115 flip-flops of the
register port and port 0 of the parameter store. The sinks follow the floorplan, not the core's
outline: most lie in the west region, a column 362 um wide and 908 um tall, and the rest in the
spine, the south channel and the gap between the two north-row macros of the first column.

.. list-table:: core_clk sinks by region (placement of run r27)
   :header-rows: 1

   * - Region
     - Flip-flops on the region's tree
     - Clock gates, and the flip-flops behind them
     - SRAM clock pins
   * - west region
     - 1,482
     - 16 table entries, 352
     - none
   * - spine
     - 140
     - the two halves of the reversal buffer, 256
     - 6
   * - south channel
     - 18
     - none
     - 1 (the sample delay's port 0)
   * - north gap
     - 4
     - none
     - none

Limits and sizes
~~~~~~~~~~~~~~~~

The sign-off holds every flip-flop's clock pin at 150 ps of slew at tt_025C_1v80, and every pin
at 0.5 ns at each corner. The tree is built on the ss_100C_1v60 views, where a clkbuf_16's output
transition into the same load is 1.5 times that at tt_025C_1v80, so 150 ps at tt_025C_1v80 is
225 ps at ss_100C_1v60. The loads that meet 150 ps at tt_025C_1v80, with 0.1 ns at the input,
follow from the Liberty tables:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input capacitance
     - Load at 150 ps, tt_025C_1v80
     - Delay into 50 fF, ss_100C_1v60
   * - clkbuf_4
     - 2.1 fF
     - 47 fF
     - 394 ps
   * - clkbuf_8
     - 3.9 fF
     - 81 fF
     - 310 ps
   * - clkbuf_16
     - 7.4 fF
     - 133 fF
     - 275 ps

A flip-flop's clock pin is 1.78 fF (sdfxtp_2), and a clock wire is 0.215 fF/um in the placement
estimate (met3). The tree builder's own search takes leaf clusters of ten flip-flops within 50 um,
about 18 fF of pins and 150 um of wire, 50 fF in all. A clkbuf_8 drives that with a third of its
load to spare for routed wires, which carried up to 0.32 fF/um in run r25, so the leaves are
clkbuf_8 (``-sink_clustering_buffer``). A clkbuf_16 leaf, as before, had more margin than it needs
and put twice the input load on the level above. One clkbuf_16 driving another meets 150 ps over
about 580 um of estimated wire, so the trunk's repeaters stand at most 450 um apart. The macro
tree's clusters hold at most four sinks within 100 um: sized to the macros the builder made
clusters 960 um across, and a table entry's gate hung on a leaf in the spine over 1,000 um away
(387 ps of clock slew at tt_025C_1v80 in run r19).

Branches
~~~~~~~~

``flow/scripts/cts/pre_cts.tcl`` splits core_clk ahead of the tree builder
(``flow/scripts/cts/clock_regions.tcl``):

1. The port gets a clkbuf_16 at its pin on the north edge, which drives a hub on the spine below
   the port, 436 um down, and the root of the north gap's four flip-flops.
2. Each region gets a root buffer at the centroid of its sinks, one for its flip-flops and SRAM
   clock pins and one for its clock gates. A trunk runs from the hub along the spine to the west
   roots and another to the spine roots. The south trunk leaves the spine through the 10 um gap
   between the survivor bank and the sample delay, where no rows run, and has a repeater at each
   end of the gap.
3. The tree builder builds a tree under each root and under each clock gate, and under reg_clk's
   port (``-clk_nets``). The clock gates become sdlclkp_4, since an sdlclkp_2 drove its branch's
   root buffer with 0.26 ns of slew at ss_100C_1v60.

One tree over the whole core, as the builder made it before, put its branch points over the
macros, and legalisation moved them back west, so that buffers in the west region drove leaves in
the spine up to 1,400 um away (0.70 ns of slew at ss_100C_1v60 on estimated wires in run r36's
first trial). Its flip-flops spread over 1,161 ps at ss_100C_1v60 on estimated wires, and
over 1,526.7 ps at sign-off after the ECO's clock repairs.

``flow/scripts/cts/post_cts.tcl`` then works on the built trees with estimated wires:

1. reg_clk's port gets a clkbuf_16 at its pin.
2. Leaf nets whose flip-flops see more than 0.18 ns at ss_100C_1v60, about 120 ps at
   tt_025C_1v80, have their loads grouped by place within 250 um, and each far group gets a copy of
   the leaf's driver at its centre (``flow/scripts/cts/clock_split.tcl``). The builder sizes a gated
   branch's leaves by load and not by spread, and a table entry's 22 flip-flops lie up to 400 um
   apart. A leaf with an SRAM clock pin is split whatever its estimated slew, and the leaf itself
   moves beside the pins that it keeps: the builder hung the spine's six SRAM clock pins on two
   leaves, each driving three pins up to 500 um apart along the macros' edges, and on routed wires
   survivor bank 3's clk0 saw 0.626 ns at tt_025C_1v80 (trial T5 in ``runs/r38_release_1_2.rst``).
   Split, survivor banks 2 and 3 have a leaf each, bank 0 shares one with the parameter store's
   port 1 and bank 1 one with the sample delay's port 0, each in the spine's rows beside its pins.
3. Each clock net driven by the tree's own cells gets a clkbuf_16 halfway to each group of loads
   (within 250 um) that lies more than 300 um from its driver. Routed, such nets ran two to three
   times their estimate: the spine tree's root net, with four loads up to 495 um away, ran
   2,645 um of wire in run r42 and read 0.98 to 1.10 ns at ss_100C_1v60 against 0.35 to 0.42 ns
   estimated (trials K1 and C2 in ``runs/r38_release_1_2.rst``).
4. Each region's flip-flops, and the flip-flops behind each clock gate, form a group. The groups
   earlier than the latest get a clkbuf_4 at their root or at their gate's clock input, one at a
   time, until each group's mean arrival is within 0.1 ns of the latest. The builder balances the
   arrival at a gate's clock pin, not at the flip-flops behind it: the reversal buffer's 128
   flip-flops a half, strung along the spine, came 0.6 ns after the west region's.
5. reg_clk's mean arrival at its flip-flops is brought to core_clk's by a chain of clkbuf_16 at
   its root. Paths between the two clocks then see only the 150 ps that the ports may differ by,
   which the constraints hold as inter-clock uncertainty.
6. The constraints are read again, since the port budgets count from the mean arrival of the built
   trees, and timing is repaired.

Routing
~~~~~~~

The clock nets route on met1 to met4 with the default width and spacing, as the signal nets do.
The floorplan sets the clock layer range to met3 and met4 (the platform's ``fastroute.tcl``), but
the global router keeps only the nets that drive no leaf cell there: in run r42 the 533 clock
nets ran 20.1 mm on met1, 22.2 mm on met2, 20.3 mm on met3 and 11.6 mm on met4. The tree is
therefore estimated with that mix (``flow/scripts/cts/pre_cts.tcl``: 5.76e-4 kohm and 1.69e-4
pF per um, against met3's 1.57e-4 kohm and 2.15e-4 pF), not with met3 as the platform sets.
The global routing stage takes the tree builder's non-default rules off, since with overflow left
the router dropped them one clock net at a time and ran its 30 extra iterations again after each
(run r08). At global routing met1 and met2 are about half used and met3 and met4 a third (run
r36).

The ECO after routing makes no clock repair. ``scripts/clock_skew.tcl`` reports the arrivals of
both trees, the skew between them and the arrivals at the port registers, and fails where a tree's
flip-flops spread over 500 ps at ss_100C_1v60, or where the trees' means, or a group of port
registers and its tree's mean, differ by more than 150 ps. Arrivals are read with the parasitics
loaded before the constraints, since the constraints time the design as they are read.
