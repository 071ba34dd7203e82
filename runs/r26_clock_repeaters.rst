Run r26: clock repeaters in the ECO
===================================

Run r26 is ``make signoff`` in a clean clone of commit 6ef04a3 with an empty build folder, at the
committed eight threads. It was stopped in the ECO's first round, after synthesis, placement, clock
tree and both routing stages had run, when a trial (below) showed the east output registers
coming late; the checkout was moved to b8defbd and ``make signoff`` started again, so every stage
before the ECO is that of the clean clone (their inputs did not change) and the ECO ran from its
first round. During that round the checkout was moved to e8706f4, whose one change, the second
round's hold margin, is read by the second round only. A clean clone of e8706f4 therefore runs
the same stages on the same inputs; that was not run.

Cause: the trunk nets above the first round's copies
----------------------------------------------------

Of run r25's 77 pins over 0.5 ns at ss_100C_1v60, 64 lay on clock nets. Reading them in run r25's
final database with its sign-off parasitics showed the same shape on each: the first ECO round
splits a slow clock net by place and hangs a copy of its driver beside each group of loads, with the
copy's input on the driver's input net. Those input nets, the trunk nets above the split drivers,
then reach from the tree's centre across the core:

.. list-table::
   :header-rows: 1

   * - Net (run r25, sign-off parasitics at ss_100C_1v60)
     - Driver at (um)
     - Loads
     - Spanning length (um)
     - Capacitance (fF)
     - Slowest load (ns)
   * - ``clknet_3_7_0_core_clk_regs``
     - 373, 487
     - copies at x = 276 to 1,781
     - 1,781
     - 442
     - 0.696
   * - ``clknet_3_3_0_core_clk_regs``
     - 422, 484
     - copies at x = 40 to 820
     - 1,641
     - 397
     - 0.750
   * - ``clknet_3_1_0_core_clk_regs``
     - 498, 422
     - copies at x = 303 to 1,765
     - 1,619
     - 401
     - 0.719
   * - ``delaynet_25_core_clk``
     - 774, 419
     - copies at x = 115 to 138
     - 1,203
     - 340
     - 0.642
   * - ``clknet_1_1_0_core_clk_regs``
     - 558, 468
     - copies at x = 1,487 and 1,718
     - 1,381
     - 320
     - 0.691

Every driver is a clkbuf_16, whose Liberty table at ss_100C_1v60 gives about 0.6 ns of output
transition at 0.4 pF whatever the wire; the loads of each net saw nearly the same edge (0.67 to
0.70 ns on ``clknet_3_7_0``), so the drive, not the wire's resistance, set it. The same stages set
the port skew miss: ``clkbuf_3_7_0_core_clk_regs`` took 0.84 ns with 0.46 ns at its input from
``clknet_1_1_0``, and put ``u_bmu/u_metric1[2].metric[4]``, the head of scan chain 3 and so a
port register, 0.502 ns after the clock's mean. Over all of run r25's clock nets, the capacitance
came to 0.19 to 0.32 fF a um of the minimum spanning tree over the net's pins, and the nine nets
over 0.5 ns spanned 983 to 1,781 um.

Fix
---

``vd_repeat_clock_nets`` in ``flow/scripts/eco/clock_split.tcl`` keeps the loads within 400 um of a
net's driver on the driver, groups the others by place within 1,000 um, and gives each group a
clkbuf_16 on the line from the driver to the group's centre, where the wire before it and the
wire after it are about equal. A net whose loads all lie within 400 um of the driver has them
halved across the driver instead, each half behind a repeater at its centre. The first round
takes every clock net whose pins span over 1,000 um after the split (its copies have no wires yet);
later rounds take the clock nets over 0.45 ns on the extracted wires. The ECO's antenna repair now
runs up to three rounds while a net is over the rule.

Trials on run r25's routed database
-----------------------------------

The ECO's rounds ran by hand on run r25's ``5_3_fillcell.odb`` (the routed database that run
r25's own ECO started from), with the scripts named in each row, at eight threads, and were judged
on the ECO's own extraction. The same inputs give the same rounds in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Round (scripts)
     - What it did
     - Result on its own extraction
   * - first round, a limit of 950 um (not committed)
     - 13 repeaters, one of them on the core_clk port's own net (952 um), whose loads saw 0.39 ns
       at sign-off in run r25
     - stopped before routing; the limit became 1,000 um
   * - first round, 1,000 um, far loads grouped within 1,000 um at half the reach (not committed)
     - on the two table-entry nets whose loads all lie within 400 um, the loads on both sides
       of the driver fell into groups centred 34 and 88 um from it, so the repeaters stood beside
       the driver
     - stopped before routing; such nets are now halved across the driver
   * - first round (6ef04a3)
     - 12 repeaters on 10 clock nets; 26 nets over the antenna rules after routing, 3, 1 and 1
       after three repair rounds
     - setup +1.149 / hold +0.011 ns slow, hold -0.156 ns fast; 82 slew pins, none on a clock
       net (run r25's first round: 93, most on the trunk nets); the east output registers
       +0.314 ns from the core_clk mean, the worst port register +0.363 ns from the mean that
       sign-off uses
   * - the output-register step of b8defbd alone, in a session on that round's database
     - took out the 5 stages that the round had put ahead of the output registers' leaf buffers
     - output registers +0.314 to +0.049 ns
   * - second round (6ef04a3: hold to 0.05 ns, no step to take stages out)
     - reg_clk delayed by one clkbuf_16 (core_clk registers +0.279 ns after the reg_clk ones),
       2 repeaters by slew, 16 delay cells, 3 antenna nets repaired in one round
     - setup +1.202 / hold +0.325 ns slow, hold -0.006 ns fast on a scan path
       (``u_survivor/read_word[0]`` to ``read_select[2]/SCD``) that the round had left at
       +0.050 ns; 15 slew pins
   * - third round on that second round (e8706f4: hold to 0.1 ns)
     - 80 delay cells, 177 nets routed again, 1 antenna net repaired in one round
     - setup +1.204 / hold +0.451 ns slow, hold +0.101 ns fast; 0 slew and 0 capacitance pins

The hold miss of the trial's second round came on a path that the round had not touched: its
routing also reroutes the 1,400 or so nets whose wires it cannot read back, clock nets among them,
and the nets that a round changes have no wires while it repairs. At the start of that round 55
endpoints were under 0.05 ns of hold at the fast corner and 115 under 0.1 ns, so commit e8706f4
makes the second and later rounds repair to 0.1 ns. Commit b8defbd takes the stages ahead of the
output registers' leaf buffers out again when the registers come over 150 ps late.

Result
------

``make signoff`` as described at the top, 2 h 29 min from its restart at the ECO stage (the first
start had reached the ECO's first round in 55 min). The ECO's first round repeated the trial's
first round line for line; its
second round took out the 5 output-register stages (+0.314 to +0.049 ns), delayed reg_clk by one
clkbuf_16, put 2 repeaters on clock nets by slew, inserted 82 delay cells, rerouted 306 nets and
repaired 9 antenna nets in two rounds. It ended at setup +1.214 / hold +0.409 ns slow, hold
+0.035 ns fast and 15 slew pins on its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - run r25 (810d9e2)
     - run r26 (e8706f4)
   * - sign-off verdict in ``make signoff``
     - SIGNOFF FAIL, 27 passed (clocks)
     - SIGNOFF FAIL, 27 passed: antenna and clocks pass every check but fail on their pending
       rows, which nothing fails under; electrical open
   * - setup at ss_100C_1v60 (ns)
     - +0.989
     - +1.049
   * - hold at ss, tt, ff (ns)
     - +0.350, +0.130, +0.039
     - +0.377, +0.126, +0.043
   * - pins over 0.5 ns of slew at ss, tt, ff
     - 77, 2, 0
     - 15, 0, 0
   * - worst slew at ss (ns)
     - 0.750 (eco1_clock_copy_33/A)
     - 0.535 (u_survivor/place5045/A)
   * - port skew of core_clk at ss, tt, ff (ns, at most 0.5)
     - 0.502, 0.259, 0.155
     - 0.392, 0.212, 0.147
   * - antenna nets
     - 1
     - 0
   * - clock slew at tt (ps, at most 150)
     - 130.3
     - 130.6
   * - own clock skew report: trees; west inputs; east outputs (ps, at most 150)
     - +36.2; +12.2; +46.5
     - +67.7; +63.7; +110.4
   * - west region density (at most 76%)
     - 76.6%
     - 76.9%
   * - logic cells, cell area
     - 28,017, 286,865 um2
     - 28,111, 288,076 um2
   * - power at the workload, IR drop
     - 70.1 mW, 0.039%
     - 70.3 mW, 0.039%

All 15 slow pins lie on one net, ``net8021``: the buf_6 ``wire8029`` that the second round's
``repair_design`` put in drives 164 fF over 568 um to two logic loads and 12 antenna diodes, and
the round's own routing left it at 0.535 ns with no later round to repair it. The trial's third
round cleared the same kind of leftover on its own extraction, so HEAD's ECO stage (1f56b71) runs
three rounds; run r27, ``make signoff`` of that commit from run r26's build before the ECO, had not
ended when this record was written.

With the pending rows restated from these figures (commit a4cd95f: the antenna and clocks rows
removed, the electrical and floorplan rows restated), ``signoff run signoff/vd_slice.toml`` on run
r26's database ended with SIGNOFF OPEN, 29 checks passed and electrical open, in 14 min 42 s.

``runs/r26_signoff_excerpt.txt`` holds excerpts of the reports.
