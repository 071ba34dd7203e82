Run r27: the three-round ECO, SIGNOFF PASS
==========================================

Run r27 is ``make signoff`` of commit 1f56b71, whose one change to the flow is the ECO stage's
third round, at the committed eight threads. Its build folder started as a copy of run r26's build
before the ECO (the stages up to detailed routing and filling), since no input of those stages
changed between run r26's commits and 1f56b71; ``make signoff`` found every one of them up to date
and started at the ECO.

How it ran
----------

- The ECO's first round ran from 14:43 to 15:53 (70 min) and wrote ``5_4_eco1.odb``.
- The session ended during the second round's detailed routing and stopped the run.
- The second and third rounds then ran by hand, in the same checkout, with the command that the
  stage runs (``flow/flow.mk``, target ``eco``: ``VD_ECO_ROUND`` 2 and 3, the same environment, the
  same eight threads), from ``5_4_eco1.odb``: 54 and 18 min. The stage's stamp was then written by
  ``flow/scripts/run_stage.py`` with the stage's own inputs and outputs and an empty command, so
  that ``make signoff`` took the three databases as the stage's output.
- ``make signoff`` then ran the final stage, the GDS, the sign-off command and the project's checks
  in 16 min 42 s.

Run r28 (below) builds the same flow from an empty build folder in one ``make signoff``.

The ECO's rounds
----------------

Each line is the round's own figure, on its own extraction (``eco: after`` and the steps before
it; the full lines are in ``runs/r27_signoff_excerpt.txt``).

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - At its end: setup / hold slow, hold fast (ns); slew and capacitance pins
   * - first
     - the first round of run r26, line for line: 12 repeaters on 10 clock nets, 26 delay cells,
       519 nets rerouted, 26, 3, 1 and 1 antenna nets over three repair rounds
     - +1.149 / +0.011, -0.156; 82 and 0
   * - second
     - the second round of run r26, line for line: the output-register stages out (+0.314 to
       +0.049 ns), reg_clk delayed by one clkbuf_16, 2 repeaters, 15 drivers raised or buffered,
       82 delay cells, 306 nets rerouted, 9 and 1 antenna nets over two rounds
     - +1.214 / +0.409, +0.035; 15 and 0
   * - third
     - 1 SRAM read pin buffered, 6 drivers raised or buffered for slew over 0.45 ns, among them
       ``wire8029``, the driver of ``net8021`` that carried run r26's 15 slew pins (clkbuf_8 to
       clkbuf_16), 29 delay cells to 0.1 ns at the fast corner, 72 nets rerouted, 3 antenna nets
       repaired in one round
     - +1.206 / +0.458, +0.102; 0 and 0

The first two rounds repeat run r26 exactly: the west region's area by cell kind after each of
them is the same to the um2 (table below), and so are their log lines.

Sign-off
--------

Within ``make signoff`` the sign-off command ended with SIGNOFF FAIL, 27 checks passed, because the
checkout of 1f56b71 still listed the antenna, clocks and electrical rows of run r26 in
``signoff/pending`` and nothing failed under them. Every check item other than those rows passed.
With the pending list of commit 73b0b06 (the electrical row removed; the antenna and clocks rows
had gone in a4cd95f), ``signoff run signoff/vd_slice.toml --out build/signoff/confirm`` on the same
database ended with **SIGNOFF PASS vd_slice: 30 passed** (not applicable: frozen, rebuilt, levels,
faults), in 14 min 20 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - run r26 (e8706f4)
     - run r27 (1f56b71)
   * - sign-off verdict with the pending rows of the figures
     - SIGNOFF OPEN, 29 passed; electrical open
     - SIGNOFF PASS, 30 passed
   * - setup at ss_100C_1v60 (ns)
     - +1.049
     - +1.041
   * - hold at ss, tt, ff (ns)
     - +0.377, +0.126, +0.043
     - +0.455, +0.187, +0.075
   * - pins over 0.5 ns of slew at ss, tt, ff
     - 15, 0, 0
     - 0, 0, 0
   * - worst slew at ss (ns)
     - 0.535 (u_survivor/place5045/A)
     - 0.481 (u_survivor/u_bank3.u_sram/addr0[5])
   * - worst capacitance at ss (fF, at most 27.56 on the SRAM pins)
     - within
     - 24.04 (u_regs/u_param_ram.u_sram/dout0[0])
   * - port skew of core_clk at ss, tt, ff (ns, at most 0.5)
     - 0.392, 0.212, 0.147
     - 0.390, 0.212, 0.148
   * - antenna nets
     - 0
     - 0
   * - clock slew at tt (ps, at most 150)
     - 130.6
     - 130.7
   * - own clock skew report: trees; west inputs; east outputs (ps, at most 150)
     - +67.7; +63.7; +110.4
     - +68.4; +64.8; +111.1
   * - west region density (at most 76%)
     - 76.9%
     - 77.0%
   * - logic cells, cell area
     - 28,111, 288,076 um2
     - 28,165, 288,518 um2
   * - power at the workload, IR drop
     - 70.3 mW, 0.039%
     - 70.4 mW, 0.039%
   * - router violations, DRC, LVS
     - 0, clean, matched
     - 0, clean, matched (69,208 instances, 30,294 nets, 167 ports)

The project's own checks in ``make signoff``: scan shift, four-state reset, clock skew and both
cell-list checks passed; the floorplan check was open on the west region's density alone.
``signoff run signoff/vd_slice.toml --release --out build/signoff/release`` on the same database,
with the pending list of 73b0b06, ended with SIGNOFF PASS vd_slice: 30 passed (not applicable:
frozen, rebuilt, levels, faults), in 11 min 57 s. Run r27's database is release 1.1.

West region density by stage
----------------------------

``scripts/west_density_by_stage.tcl`` measures the west region as the floorplan check does and
splits its cells by kind. On each stage's database of run r27 (um2 of the region's 327,435 um2 of
rows; fill and decap cells count as free):

.. list-table::
   :header-rows: 1

   * - Database
     - Density
     - Logic
     - Buffers
     - Clock
     - Delay
     - Diodes
     - Taps
   * - ``3_place``
     - 71.88%
     - 206,233
     - 23,247
     - 358
     - 0
     - 0
     - 5,530
   * - ``4_cts``
     - 74.49%
     - 206,984
     - 23,520
     - 6,455
     - 1,421
     - 0
     - 5,530
   * - ``5_1_grt``
     - 75.69%
     - 208,102
     - 24,183
     - 6,942
     - 1,471
     - 1,614
     - 5,530
   * - ``5_3_fillcell``
     - 75.71%
     - 208,102
     - 24,183
     - 6,942
     - 1,471
     - 1,675
     - 5,530
   * - ``5_4_eco1``
     - 76.57%
     - 208,116
     - 24,333
     - 9,077
     - 1,852
     - 1,805
     - 5,530
   * - ``5_4_eco2``
     - 76.90%
     - 208,116
     - 24,398
     - 9,128
     - 2,783
     - 1,851
     - 5,530
   * - ``5_route`` (``6_final`` the same)
     - 76.98%
     - 208,116
     - 24,415
     - 9,128
     - 3,003
     - 1,876
     - 5,530

The routed database before the ECO holds 75.71%, within the derived 76%. The three ECO rounds add
4,163 um2 (1.27 points): 2,186 um2 of clock-driver copies and clock repeaters (the first round's),
1,532 um2 of hold delay cells, 232 um2 of slew and read-pin buffers, 201 um2 of antenna diodes and
14 um2 of stronger logic cells. Run r26's databases give the same figures up to its second round
(76.90%). The ``signoff/pending`` row now carries this measurement. No change to reduce the
density was tried in this run.

Hand-off views
--------------

``make views``, ``make views-check``, ``make cell-list-report`` and ``make test-views-check`` ran in
run r27's build folder after its ``make signoff``, at commit 73b0b06 (the view scripts are those of
853e796), then ``make views-doc RUN=r27``, which regenerated ``doc/integration_pins.inc`` and
``doc/integration_timing.inc``. The read-back ended VIEWS READBACK PASS with 0 failed, the cell-list
report found 0 removed cells in the final netlist (26,547 kit cells) and GDS (69,202), and
test-views-check passed 16 of 16 broken copies. ``make views`` took 3 min 49 s.
``runs/r27_handoff_views.txt`` holds the excerpt.

Run r28: make signoff from an empty build
-----------------------------------------

Run r28 is ``make signoff`` in a clean clone of commit b80af90 with an empty build folder, at the
committed eight threads, from 16:25 to 20:06 (3 h 42 min), beside run r27's continuation on the
same machine. During the ECO's first round the checkout was moved to 73b0b06, which changes only
``signoff/pending`` and adds ``scripts/west_density_by_stage.tcl``; neither is an input of a flow
stage, so every stage ran on the inputs of a clean clone of 73b0b06, and the sign-off command read
the pending list of 73b0b06. The project's checks read the pending keys at the start of the run,
and the ``floorplan`` key is the same in both commits.

- Stages: synthesis to filling 57 min; the ECO's rounds 68, 54 and 21 min; final stage and GDS
  3 min; the sign-off command and the project's checks 18 min.
- The ECO's three rounds printed the same figures as run r27's (``eco: after`` +1.149 / +0.011 /
  -0.156 with 82 slew pins, +1.214 / +0.409 / +0.035 with 15, +1.206 / +0.458 / +0.102 with 0).
- The databases after each ECO round, the final database, its DEF and its netlist have the same
  SHA-256 as run r27's; the GDS files differ, as the stream carries its write time.

Verdicts (``build/signoff_run/summary.txt``):

.. code-block:: text

   PASS signoff                 build/signoff_run/signoff.log
   PASS scan_shift               38 s  build/signoff_run/scan_shift.log
   PASS xcheck                    2 s  build/signoff_run/xcheck.log
   OPEN floorplan                 7 s  build/signoff_run/floorplan.log
   PASS clock_skew               19 s  build/signoff_run/clock_skew.log
   PASS cell_list_netlist         1 s  build/signoff_run/cell_list_netlist.log
   PASS cell_list_gds            12 s  build/signoff_run/cell_list_gds.log
   SIGNOFF RUN DONE: every miss is listed in signoff/pending

The sign-off command ended with ``SIGNOFF PASS vd_slice: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with the figures of run r27 (setup +1.0409 ns, hold +0.0746 ns, power
70.361 mW, cell area 288,520 um2). The project's floorplan check is open on the west region's
density alone (77.0% against 76%), so by the project's definition, SIGNOFF PASS with every project
script passing, the block is not yet signed off.
