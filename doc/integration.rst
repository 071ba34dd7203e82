Integration notes
=================

These notes are for you if you place ``vd_slice`` on the read-channel chip. The chip carries sixteen
copies, one per track channel, each with the equalizer to its west and the ECC decoder to its east.
The slice is one flat sky130_fd_sc_hd block of 1842.30 x 930.24 um with six
sky130_sram_1kbyte_1rw1r_32x256_8 macros inside. It takes two samples and gives two decisions in
every cycle of its 75 MHz core clock, with a constant latency of 202 cycles.

Every figure below names the run it was measured on. Release 1.4 is run r63 (commit 2ef4d4c), the
block with its spare cells and the register port's readies dropped with the reset, and its figures
come from its final database, its sign-off reports and the views that ``make views
VIEWS_VARIANT=base`` wrote from them. The sign-off command passes on that database (SIGNOFF PASS,
30 checks, also with ``--release``). The project's own clock skew report is open on the spread
within core_clk (1,043.3 ps against 500 ps at ss_100C_1v60); the port registers and the two trees
are within 150 ps, and the sign-off's port skew check passes (see the README). Release 1.3 was run
r61 (commit 3b77859), release 1.2 run r50 (commit c1a4af4), release 1.1 run r27.

From release 1.3 survivor banks 0 and 3, the middle macro column, are mirrored in x (MY and R180);
the pins, the abstract's obstructions and the supply straps below are those of this floorplan.
The strip between the die's south edge and survivor banks 2 and 3 holds only the wires of the
banks' tied port 1 pins.

Views
-----

``make views`` writes the views to ``build/views`` from the final database that the flow names
(``6_final.odb`` and the GDS beside it). It needs a ``make signoff`` on the same
database first, because the parasitics of each corner come from the sign-off run. The flow's final
stage extracts a single SPEF with its one-corner rules, which serves none of the three corners.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``vd_slice.gds``
     - layout, with the six SRAM layouts merged
   * - ``vd_slice.lef``
     - abstract: signal pins on the die edges, VDD and VSS straps on met5, obstructions
   * - ``vd_slice_ss_100C_1v60.lib``, ``vd_slice_tt_025C_1v80.lib``, ``vd_slice_ff_n40C_1v95.lib``
     - timing models, each written in an OpenROAD session that loaded only its own corner, from
       the constraints without their driving cells, so that the chip's own drivers are not counted twice
   * - ``vd_slice.v``, ``vd_slice.pg.v``
     - netlist without and with supply pins, both without the cells that have no signal pin
   * - ``vd_slice_<corner>.spef``
     - parasitics of each corner, from the sign-off run (maximum, nominal and minimum RC)
   * - ``vd_slice_func_<corner>.sdc``, ``vd_slice_shift_<corner>.sdc``
     - constraints of mode func and mode shift at each corner, with the port delays resolved to
       numbers, for a plain OpenSTA
   * - ``vd_slice_func.sdc``, ``vd_slice_shift.sdc``
     - constraints of mode func and mode shift as the flow and the sign-off read them, which need
       the sign-off tool's SDC helper
   * - ``readback.txt``, ``cell_list.txt``
     - the read-back of the views and the cell-list report

After writing, ``make views`` reads every view back and fails on any fault. KLayout reads the LEF
and the GDS and checks the top cell, the die, the pins against the netlist's ports and the
database, the edge of each pin, the supply pins and the obstructions, and the six SRAM instances.
OpenSTA reads each Liberty file, links the netlist with the kit's cells, reads the SPEF of each
corner, requires parasitics on every net that drives a load, and times the design. It also times
the model in a wrapper and requires that every port timed in the flat netlist is timed through the
model. For each mode and corner, OpenSTA reads the resolved constraints with the netlist, the
Liberty files of the corner and its SPEF, and the worst setup and hold slack at every port must
equal, within 1 ps, the slack that the flow's mode file with the helper gives in OpenROAD on the
same netlist and SPEF. ``make test-views-check`` breaks copies of the views and shows each of these
checks failing.
An excerpt of the read-back and of the cell-list report of run r63 is kept with the run records.
The netlist without supplies keeps the antenna diodes, as the powered one does, because the SPEF
connects them.

At chip level, time the slice through its Liberty views, and keep the clocks propagated. With ideal
clocks OpenSTA takes the model's internal clock tree delay out of its arcs, which made the ports look
3.6 to 6.3 ns faster at ss_100C_1v60 than they are (run r15, an earlier floorplan).

Constraints
-----------

The flow's mode files count each port budget from the clock's mean arrival at the slice's
registers. They ask the sign-off tool's SDC helper for the register nearest that mean on the routed
layout and give each budget against the clock at that register's pin. The views resolve this to
numbers in one file for each mode and corner, ``vd_slice_<mode>_<corner>.sdc``, because the clock's
latency differs by corner. Each input delay is the budget plus the latency of that register, and
each output delay is the budget minus it, with the late latency for the maximum delay and the early
one for the minimum. The latencies are measured in an OpenROAD session for each mode and corner that
loads only that corner's Liberty files and SPEF, and the register is the one that the helper picks
there. Comments above the port delays name the register and give its two latencies.

Each file keeps the mode file's other commands and comments. It leaves out the helper and the mode
file's switch to propagated clocks, and it ends by propagating every clock instead, because its port
delays hold only with the clock tree's latency. The files read no other file, so a plain OpenSTA
reads them with the netlist, the Liberty files of the same corner and that corner's SPEF. Use each
file only at its own corner, since at another corner the clock tree reaches the registers at other
times.

The numbers come from the release run's final database, run r63's, and each file names the script,
the database and the corner in its title. On that database the read-back of ``make views``
compared 324 port slacks for each mode and corner, and the largest difference from the mode file
with the helper was 0.05 ps. The other six, the hold of the two reset pins and both checks of
s_axi_bresp[0] and s_axi_rresp[0], are untimed with either file. The registers are the ones that
the sign-off of run r63 names at each corner.

Pins
----

The signal pins lie on three edges, and the south edge has none. The west edge carries the samples
and the dataset controls on met3 (y 603.5 to 617.8 um). The east edge carries the decisions and the
delayed samples on met3, beside the south channel (y 24.8 to 37.7 um). The north edge carries the
register port, the clocks, the resets and scan on met2, between x = 43.9 and 847.1 um. Every output
comes straight from a flip-flop, but for the three AXI readies, each ANDed with the internal register
reset. Every input reaches a flip-flop through at most a little logic.
The table is generated from the release run's abstract (``make views-doc RUN=r63``). Take pin
positions from it, never from an older copy.

.. include:: integration_pins.inc

Power
-----

VDD and VSS are pins on met5 only, as horizontal straps 1.6 um wide at a pitch of 27.2 um for each
net. The straps of the two nets alternate 13.6 um apart and run from x = 10.12 to 1832.18 um, the
width of the core (runs r27, r50, r61 and r63). Below them, met4 straps 1.6 um wide at a pitch of 27.14 um and the met1 rails of
the rows carry the supply to the cells, and every met5 strap that crosses an SRAM lands on the
macro's met4 rings. Your chip grid must bring met5 straps of the same width along the tracks of the
slice's straps, so that the pitch and phase in the table above are met. The abstract leaves met5 open
along each strap's track across the whole die for this.

The static drop from the met5 pins was 0.039% of the supply on VDD (0.705 mV, at the sample delay's
SRAM) and 0.036% on VSS (0.641 mV, at the parameter store's SRAM) in run r63 (the same in runs
r50 and r61). That is 1.3% of the 3%
per rail that the slice is allowed, which leaves the chip grid the rest. The drop is computed with ideal supplies at the pins,
so the chip grid's own drop comes on top.

The drop rests on the power at the workload, 67.8 mW at tt_025C_1v80 in run r63 (67.6 mW in run
r61). The activity is
that of the bench's workload run (test=workload, 214 us, mode func) simulated without cell delays,
so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Part, run r63
     - Power (mW)
   * - SRAM macros
     - 40.9
   * - clock network
     - 7.6
   * - sequential cells
     - 7.3
   * - combinational cells
     - 12.0
   * - total
     - 67.8

The SRAM has a typical view only. Its 40.9 mW is 10.9 mW from that view at the workload's activity
and the 5 mW for each of the six macros that the specification allows at full activity, which the
sign-off adds. The power, the drop and every timing path that starts or ends at an SRAM pin are
therefore estimates. The port
timing below does not pass through an SRAM.

Keep-outs
---------

The abstract blocks li1 and met1 to met4 over the whole die, except one routing track around each
signal pin (0.46 um on met2, 0.68 um on met3), and met5 except a band of 3.4 um either side of each
supply strap's track. Nothing of the chip may be routed over the slice. Reach each pin from outside
the die, on its own layer.

Clocks
------

Both clocks enter on the north edge. reg_clk must be core_clk divided by two, rising with every
second rising edge of core_clk. The slice times every crossing between the two clocks as an ordinary
single-cycle path, so their relative phase at the ports is part of the timing budget.

The skew between the core_clk and reg_clk ports must not exceed 150 ps in either direction, in both
modes. The slice's constraints add this figure to the uncertainty between the two clocks for setup
and for hold, and its hold repair works to it. The chip's clock network has to meet it too.

In mode shift both clocks run at 40 ns (25 MHz) with the same waveform and the same phase.

The insertion delays below are measured from each clock port with the SDC's buf_2 driver, in an
OpenROAD session for each corner with that corner's parasitics. The port registers are those that
capture an input or drive an output directly. The clock-tree script balances the two trees at
their register means, and the last row of each corner gives what is left (+77, +42 and +8 ps at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in run r63, with the sign-off's parasitics of each
corner; +2, -5 and -26 ps in run r61; ``scripts/clock_skew.tcl`` reads +37.6 ps at ss on the
flow's own extraction in run r63).

.. include:: integration_timing.inc

The first table of this include gives the insertion delays. The second gives the timing of a few
ports through the Liberty views next to the same ports in the flat netlist with the corner's
parasitics. Both are timed against the clock at the slice's own port with no budget and no
uncertainty, with propagated clocks, the buf_2 driver and a 15 fF load, and the flat netlist with
the derates of mode func. A negative setup means that the data may arrive after the clock edge at the
port, because the clock reaches the capturing register later. The last column is the sign-off's
slack of the same port against its budget. The sign-off lists the worst path of each endpoint only,
so an input whose register is reached later by another input is not listed.

The views are optimistic against the flat netlist, by up to 0.27 ns in setup, 0.29 ns in hold,
0.26 ns in maximum and 0.32 ns in minimum clock-to-output at ss_100C_1v60 (run r50). The flat figures carry the derates of
mode func, so keep at least that margin at the slice's ports, or derate its arcs at chip level.

Port budgets
------------

The slice was closed to the budgets below, against the mean clock arrival at its port registers,
with a sky130_fd_sc_hd__buf_2 driver and a 15 fF load on every port and transitions of at most
0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Ports
     - Clock
     - Mode func
     - Mode shift
   * - in_* (west)
     - core_clk
     - input delay 5.3 ns max, 0 min
     - as mode func
   * - out_* (east)
     - core_clk
     - output delay 6.0 ns max, 0 min
     - as mode func
   * - s_axi_* (north)
     - reg_clk
     - input and output delay 13.3 ns max, 0 min
     - as mode func
   * - scan_in, scan_out
     - core_clk
     - 3.333 ns, a quarter of the period
     - 10 ns, a quarter of the period
   * - scan_en
     - core_clk
     - held low
     - input delay 10 ns
   * - core_rst_n, reg_rst_n
     - own clock
     - 13.333 ns from the pin to the first synchronizer stage, no hold check
     - as mode func

Resets
------

core_rst_n and reg_rst_n are active low and can be asserted at any time. Each passes through a
two-stage synchronizer in its own clock domain, and the slice resets its flip-flops synchronously
behind it. Both clocks must run during a reset. Either reset can be applied alone, and what each
does is in :doc:`specification`.

.. list-table::
   :header-rows: 1
   :widths: 30 40

   * - Reset
     - Minimum length at the pin
   * - core_rst_n
     - 4 core_clk cycles
   * - reg_rst_n
     - 4 reg_clk cycles

Data ports
----------

The east outputs follow the west inputs by exactly 202 core cycles, the same for every step. STATUS
bits 24:16 report the same figure, so software can check the alignment that the ECC decoder and the
adaptation loop assume.

After a core reset the east outputs stay at 0 for 202 cycles, and out_gate and out_valid stay low
until the first dataset that the slice accepts reaches the east port.

The sustained rate and the latency are measured at the pins by the bench's workload run
(test=workload), which prints FIGURE mbps and FIGURE latency_cycles. The sign-off runs it on the
RTL, where its figures are held to at least 150 Mb/s and at most 272 cycles, and again in its gate
simulation (gatesim) on the netlist that it writes from the final database, from three random
starts and from all ones. In run r63 every one of those runs printed 150.004 Mb/s and 202 cycles (as in runs r50 and r61).
The bench fails a run whose latency is not 202 cycles, but on the netlist the rate is printed and
not held to its bar.

Scan
----

The slice has six scan chains, from scan_in[n] to scan_out[n]. Every flip-flop except the four of
the reset synchronizers is on a chain. To shift, run both clocks at 40 ns in phase and hold scan_en
high. In mode func scan_en must be low. The clock gates take scan_en on their test enable, so every
gated register shifts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40

   * - Chain, run r63
     - Flip-flops
     - Clocks, from scan_in
   * - 0
     - 415
     - reg_clk (the register port and its 22 spare flip-flops), then core_clk
   * - 1 to 5
     - 398, 396, 396, 397 and 405
     - core_clk

The scan shift simulation flushed all six chains on the final database of run r63.

Spare cells
-----------

From release 1.3 the block carries 22 clusters of spare cells for later metal-only changes, 330
cells in all (44 of them scan flip-flops), every one from the restricted list. ``make views``
writes their table, ``vd_slice_spares.txt``: each spare's instance, master, place, orientation,
clock (for a flip-flop) and use, either free or the function that ECO 1 gave it. Spare inputs are
tied low by their cluster's conb_1, spare flip-flops are sinks of their area's clock tree and
stand in the scan chains, and logic spares are dont_touch, so a netlist tool must keep them.
``doc/floorplan.rst`` (Spare cells) gives the pool by region and its reach.

In release 1.4 every spare is free: the table of run r63 lists 330 spares in 22 clusters, all
whole. ECO 1, the first change to be made on them with metal and via masks alone, is not made: its
last routed run (run r58's fifth, on run r58's base) was not signed off, and on release 1.4's base
its edit does not yet meet the load rule that holds every changed or tapped net to its driver (see
the README). When it is made, no cell is added, removed, moved or resized,
the clock tree, pins and outline stay, and ``build/eco1/changed_masks.txt`` will list the masks
that it changes.

Software
--------

To change a parameter set, write its 16 words into the store window and then write CONTROL with
the reload bit set. Until the reload, the slice keeps the tables it loaded, even across a gate fall,
so that a half-written set is never used. EVENTS.dropped reports a dataset that started before a
load could finish, and EVENTS.valid_gap reports in_valid low inside a gate.

From revision 0x02 (ID 0x56440205, ECO 1) the register port can select the parameter set
itself. Write CONTROL byte 2 with set_force (bit 20) at 1 and the set in force_set (bits 19:16):
the slice then loads and uses that set and ignores the in_set pins until set_force is written to
0. Both fields sit in byte 2 alone, so the byte writes of bm_shift (byte 0) and reload (byte 1)
leave them as they are, and a full-word write of CONTROL must carry them. A register-domain reset
clears both. Releases 1.2 to 1.4 read ID 0x56440105 and have no such fields.
Read ID bits 15:8 before you use them. ``doc/interface.rst`` gives the cases where a forced set
meets a load, a dataset or a reset.
