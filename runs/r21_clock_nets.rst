Runs r21 and r22: clock nets, read pins and the ECO's own antenna repair
=====================================================================

Run r19 was routed, DRC and LVS clean, and met setup, but missed clock slew, hold on one path of the
reversal buffer, slew and capacitance, antennas and the output registers' clock skew. Reading its
database gave one cause for most of these:

- The clock nets run long on met1 and met2. In r19's routed database (before its ECO) the clock
  nets carried 15.9 mm of met1; the trunk net ``clknet_4_3__leaf_core_clk_regs``, which drives
  only clock buffers over 1,163 um, had 769 um of it, and the ECO's buffer beside the reversal
  buffer's slow pins (``u_survivor/eco2_clock_net_17710``, 7 loads from x = 347 to 983 um) had
  976 um of met1 and 689 um of met2. Its far registers read 672 ps of clock slew at
  tt_025C_1v80, and the capturing clock of the hold miss is one of them.
- ``set_routing_layers -clock met3-met4`` does not keep them off met1: a trial global route of
  r19's clock tree database with it still gave the trunk net above 765 um of met1 guides. With
  ``-resistance_aware`` that net moved to met3, other trunks did not. The flow therefore
  shortens the clock nets instead.
- The tree builder puts the 18 clock gates on its macro tree with the SRAM clock pins, and sizes
  those clusters to the macros (960 um across): a table entry's gate at (190, 87) hung on a leaf
  at (1188, 419), 387 ps at tt.
- The gated branches' leaves serve up to 15 registers wherever they stand: the table entries'
  leaves spread over 300 by 390 um (150 to 190 ps at tt before the ECO).
- The clock trunk nets reached 0.8 ns at ss_100C_1v60 at the leaf buffers' inputs; with their
  antenna diodes they made about 200 of the 352 slew pins.
- repair_design in the ECO has no estimated parasitics (EST-0027) and times the nets as if they
  had no wire, so it did not see the SRAM read pins, whose repeaters stood up to 115 um away
  (``u_survivor/u_bank3.dout0[16]``: 36 fF at tt against 27.56).
- The ECO rerouted about 1,900 nets a round and had no antenna repair: 31 nets in r19.

Changes (commits 82400f1, f1f4f27, a880800, 459a92a)
----------------------------------------------------

- Clock tree: macro clusters of at most 100 um (``CTS_ARGS``), and the east output registers'
  leaf buffers fed one level up the tree (``vd_advance_output_registers``, from r20): +0.365 ns
  from the core_clk registers' mean before, -0.059 ns after, on estimated wires.
- Global routing: repair_design with 20% slew and capacitance margins, and one full reroute with
  its 30 extra iterations when the incremental routing after a repair ends with overflow. In r21
  a repair buffer at survivor bank 3's read pins left one track of overflow in one gcell at the
  bank's top edge after the incremental routing; the full reroute ended at none.
- ECO (``flow/scripts/eco/clock_split.tcl``): every clock net with a load over 0.2 ns at the slow
  corner has its loads grouped by place, each group within 150 um of half perimeter, and each group
  but the one nearest the driver gets a copy of the driver at its centre, fed from the driver's
  input net, so the copies stay at the driver's level of the tree. Only single-input drivers
  (clock buffers and inverters) are copied, never a clock gate. SRAM read pins over 85% of their
  27.56 fF get a buf_2 beside the pin. After detailed routing, one round of antenna repair with a
  30% ratio margin and a reroute. Output ports are left out of the delay-cell hold repair, and the
  reg_clk port buffer is found by its net.

Run r21: the changes on run r19's placement
-------------------------------------------

Run r21 took run r19's synthesis and placement (the scripts of those stages are unchanged) and ran
the clock tree, global and detailed routing at eight threads, then the ECO at seven threads beside
run r22. Its figures below are the flow's and the ECO's own, not sign-off's.

- Clock tree: the output registers +0.365 ns before the move, -0.059 ns after.
- Global routing: 0 overflow at the first pass; after repair_design (106 slew and 9 capacitance
  pins, 47 buffers) the incremental routing left 1 track at (979.8, 414.0), and the full reroute
  none. Antennas repaired to 0 before detailed routing.
- Detailed routing: 0 violations.
- ECO round 1, read on the extracted routed database: setup +1.219 ns, hold +0.276 ns at the slow
  corner and -0.001 ns at the fast one, 342 slew and 3 capacitance pins. 43 clock nets split with
  99 copies, 11 read pins buffered, 50 hold buffers and 27 delay cells. After its routing: 18 nets
  over the antenna rules, 5 after the repair round; setup +1.077 ns, hold -0.043 / -0.190 ns
  (slow / fast), 167 slew and 1 capacitance pins, and the core_clk registers +0.199 ns after the
  reg_clk ones. The hold misses follow from the copies' nets, which had no wires, so no
  parasitics, when round 1 repaired hold; round 2 repairs on their extracted wires.
- ECO round 2 first stopped on the reg_clk port buffer's name (fixed in a880800) and was run again
  with a880800: reg_clk one buffer later (gap -0.006 ns), 31 more clock nets split, 4 read pins
  buffered, 51 delay cells; after its repairs setup +0.884 ns and hold +0.050 ns at the fast corner
  on the wires it could see. After its routing (15 antenna nets, 2 after the repair round) the
  extracted database read setup +0.350 ns and hold -1.405 ns at the slow corner (-0.738 ns at the
  fast one), 133 endpoints. The worst path is captured behind ``clkbuf_1_0_0_core_clk_regs``,
  whose net the copies of both rounds had grown to 20 loads, 0.81 pF and 1.21 ns of slew, with
  the round's own copy ``eco2_clock_copy_22`` after it: the second round split trunk nets that
  the first had already loaded, and no round came after it to repair them. From 459a92a only
  the first round splits clock nets.

Run r22: make signoff from a clean clone, stopped
-------------------------------------------------

Run r22 was ``make signoff`` from a clean clone of a880800 with an empty build folder, started at
03:26 UTC as the release candidate. It reproduced run r21 figure for figure through synthesis,
placement, the clock tree, routing and both ECO rounds' repairs (its ECO ran at eight threads,
r21's at seven), and reached round 2's routing after 1 h 44 min. It was stopped there by hand, since
run r21 had shown that the round ends at -1.405 ns of hold, and it has no sign-off report.

Run r23: the second ECO round without a split
---------------------------------------------

Run r23 took run r21's first ECO round (``5_4_eco1.odb``) and ran the second round with the
scripts of 459a92a at eight threads, then the flow's final and GDS steps, ``signoff run`` and the
project's own checks, each by hand in run r21's build folder. Its stamps do not describe it, so it
is not a ``make signoff`` run.

- ECO round 2: reg_clk one buffer later (gap -0.006 ns), 4 read pins buffered, 14 delay cells, 90
  nets rerouted; 6 nets over the antenna rules after its routing, 1 after the repair round; setup
  +1.072 ns, hold +0.248 ns (slow) and +0.018 ns (fast) on the ECO's own extraction.
- Sign-off (``signoff run``, all checks, both modes, three corners): 25 checks passed, among them
  routing, DRC, LVS, equivalence, gate-level bench, IR drop, power and crossings. Excerpt::

      setup/func/ss_100C_1v60       0.97169 ns
      hold/func/ss_100C_1v60        0.28742 ns
      hold/func/tt_025C_1v80        0.11477 ns
      hold/func/ff_n40C_1v95        0.045864 ns
      slew/func/tt_025C_1v80 (clock) 129.61 ps (at most 150), 0 of 2367 pins over
      port_skew/func/ss_100C_1v60/core_clk 0.34838 ns (at most 0.5)
      electrical slew/func/ss_100C_1v60 225 pins over; worst eco1_clock_copy_25/A 1.771 ns
      antenna 1 net: u_survivor/net7688 on met3 (ratio 675.65, at most 400)
      record cell_area_um2 2.86e+05, recorded as 2.797e+05
      power 70.11 mW, IR drop 0.039% (VDD) and 0.036% (VSS)
      SIGNOFF FAIL: 25 passed; failed: slack, clocks, record; open: antenna, electrical

  Slack and clocks failed only on their pending rows, which had nothing left under them and are
  removed. The record then ran with ``--record`` on the same database and renewed
  ``runs/signoff.csv``; it still read the two stale pending rows and failed on them alone.
- Own checks: scan shift through all six chains PASS, four-state reset PASS, cell list on the
  final netlist and GDS PASS, floorplan FAIL on the west region's density (76.5% against 76; every
  other item passes), clock skew FAIL on the east output registers (-264.8 ps; the trees meet
  within -21.7 ps; the spread within core_clk is 1,615.6 ps, which sign-off times).

What the slews show: the first round copied trunk clock buffers (the ``clknet_4_*`` and
``clknet_3_*`` nets) and fed each copy from its driver's input net, so those input nets now run to
copies across the west region. A next step is to copy only the drivers of leaf nets, or to put a
repeater on the input net to each far group, and to use a smaller clock buffer for the copies,
which also bears on the west region's density.

.. image:: ../doc/images/vd_slice_final_r23.png
   :alt: final database of run r23, logic shaded by density, macros in grey
