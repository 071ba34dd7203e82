Run r58: release 1.3's run
==========================

``make signoff`` from an empty build in a clone of its own (``/work/rel``, ``build/`` a link to an
empty folder) at commit ecdde5b, on cores 0 to 7 at eight threads, started 00:12 and ended its
base part at 01:11 (59 min, synthesis to the base's summary). Its base stages repeated run r57's
step for step (the same congested cells in the four global routings, the same violation counts in
detailed routing, the same ECO figures), as runs at one thread count do. Excerpts of the reports
are in ``runs/r58_signoff_excerpt.txt``.

Base: SIGNOFF FAIL
------------------

The sign-off command (``build/signoff_run/signoff.log``)::

    FAIL  electrical   15 of 19 items passed, 237 s
            fail slew/func/ss_100C_1v60: 14 pins over; worst u_survivor/wire7610/A 0.7469 ns (at most 0.5), u_survivor/wire7520/A 0.7428 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 3 pins over; worst u_survivor/wire7610/A 0.5404 ns (at most 0.5), u_survivor/wire7520/A 0.5385 ns (at most 0.5)
    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 0.69903, recorded as 1.1035 (within 0.267)
            fail wire_length_um: 1.2142e+06, recorded as 1.1786e+06 (within 2.36e+04)
    SIGNOFF FAIL vd_slice (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The shift mode read the same slew pins. Every other check passed: DRC, LVS, routing, antennas,
equivalence, RTL match, gate-level bench, crossings, setup and hold at every corner, IR drop,
power. The slew pins are those that the timing ECO left (``eco: after, slow setup 0.700 hold
0.388, fast setup 4.900 hold 0.093, 14 slew and 0 capacitance violations``); their cause and the
five attempts are in ``runs/r57_spare_base_trials.rst``. The record check compares with release
1.2's figures in ``runs/signoff.csv``, which are not renewed for a base that is not signed off.
Both stand in ``signoff/pending``.

The project's checks on the base's final database (``build/signoff_run/summary.txt``)::

    PASS scan_shift               17 s
    PASS xcheck                    2 s
    PASS floorplan                 3 s
    OPEN clock_skew               10 s
    PASS spare_reach               1 s
    PASS cell_list_netlist         1 s
    PASS cell_list_gds             5 s

    PASS density west                       75.9% of 327435 um2 of rows (76 at most)
    PASS density spine west                 18.5% of 33930 um2 of rows (65 at most)
    PASS chain balance                      lengths 415 397 397 398 397 403, spread 4.3% (5 at most)
    FAIL skew between the trees         core_clk mean minus reg_clk mean  +162.8 ps (150 at most)
    FAIL skew within core_clk           spread  791.1 ps over its registers (500 at most)
    2367 registers, 22 clusters, 0 with cells used: none
    spare_reach: PASS, 0 misses

Base figures against release 1.2
--------------------------------

From the sign-off's ``report.json`` of each run, the timing ECO's own lines and the project's
checks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run r50)
     - Release 1.3's base (run r58)
   * - standard-cell area (sign-off's cell_area_um2)
     - 282,067 um2
     - 286,271 um2, of it the spares 3,386 um2 (330 cells, 22 clusters, 44 flip-flops)
   * - placed cells
     - 27,053
     - 27,141
   * - west region density (floorplan check)
     - 75.8%
     - 75.9% (bound 76%)
   * - spine beside the parameter store (floorplan check)
     - 13.3% (cap 5% at placement)
     - 18.5% (cap 8%)
   * - setup at ss_100C_1v60
     - +1.104 ns
     - +0.699 ns
   * - hold at ss / tt / ff
     - +0.353 / +0.162 / +0.095 ns
     - +0.387 / +0.173 / +0.094 ns
   * - hold delay cells inserted by the timing ECO
     - see ``runs/r38_release_1_2.rst``
     - 64 (42 buf_1)
   * - core_clk spread (``scripts/clock_skew.tcl``)
     - 1,010.8 ps
     - 791.1 ps
   * - trees' means, core_clk minus reg_clk
     - +51.7 ps
     - +162.8 ps (150 at most)
   * - worst clock slew at tt_025C_1v80
     - 133.3 ps
     - 145.1 ps (150 at most)
   * - power at the workload (typical corner)
     - 68.51 mW
     - 68.87 mW
   * - port clock skew (func, worst corner)
     - 0.569 ns (as the sign-off figure reads it)
     - 0.437 ns
   * - slew pins over 0.5 ns at ss
     - 0
     - 14 (open)
   * - wire length
     - 1,178,652 um
     - 1,214,169 um
   * - nets rerouted by the timing ECO
     - 788 without wires (run r50's record)
     - 799
   * - scan chains
     - 393 or 394 flip-flops
     - 397 to 415, 4.3% apart

ECO 1 on the base of run r58
----------------------------

The ECO 1 part of ``make signoff`` stopped in its synthesis::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/eco1/src/design.json'
    ERROR: Design elaboration failed; see full log for details

``flow/flow.mk`` read the patched copy's file list from its ``design.json`` when make started, and
from an empty build the copy did not exist yet, so synthesis got no files; the trials had always
run with a copy in place. Fix (commit 39f6ac5): the synthesis runs in a make of its own after
``make eco1-src``; ``make eco1-synth`` then passed from an empty build. The ECO 1 part was run
again with ``make signoff-eco1`` in the same clone and build after the fix, on run r58's base, so
its figures belong to commit 39f6ac5 for ECO 1 and ecdde5b for the base.

First ECO 1 run (commit 39f6ac5)::

    eco1_edit: 48 spare cells of clusters n2, r0, r1, r2, r3, r4, r5, r6, r7, w5 used; touched registers with no whole free cluster within 250 um: none
    trim_def: 6 nets trimmed to the pins they keep (129 elements taken off), 15 left for a full routing
    eco1_route: routed clean; 7 held nets released to the router and listed as changed: s_axi_awaddr[11] spare_r0_lo spare_r1_lo spare_r5_lo spare_r7_lo u_regs/_135_ u_regs/u_param_ram.din0\[0\]
    eco1_database: 0 antenna violations
    changed_masks: changed li1 mcon met1 via met2 via2 met3
    changed_masks: 452 clock nets, wires changed on 0: none

    FAIL  lvs
            fail opens: 1 opens: spare_r2_lo is in 2 pieces, the smallest with spare_r2_xnor/B (451.49, 915.28)
            fail shorts: 1 shorts: u_regs/_199_ [ANTENNA_102/DIODE (442.52, 898.96)] with spare_r2_ff0_q [spare_n2_aoi/A2 (783.61, 909.84)] with u_regs/_065_ [spare_n2_mux/A0 (778.09, 918.00)]
    FAIL  routing
            fail rules/Cut_Short/via: 4 ...: eco1_set_force_d and spare_r2_ff0_q at 441.370 907.970 um, ...
            fail rules/Metal_Spacing/met1: 7 ...: eco1_control_byte2_low and spare_r2_lo at 450.570 904.060 um, ...
    FAIL  electrical
            fail slew/func/ss_100C_1v60: 100 pins over; worst spare_w5_mux/S 1.522 ns (at most 0.5), spare_w5_aoi/A1 1.522 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_r2_ff0/Q 196.3 fF (at most 194.1)
    SIGNOFF FAIL vd_slice_eco1 (not signed off): 25 passed; failed: routing, drc, lvs, parasitics, electrical, record

Every violation lies between a changed net and the old wires of a tapped or trimmed net. The
routing session had moved those wires back to their own nets as special wires before detailed
routing, and the detailed router does not see a regular net's special wires, so it routed the
other changed nets across them; the ECO's own checks (its routing report, the antenna check, the
masks) could not see it either, since they read the same session. The project's checks on the
ECO 1 database passed (rerouted nets 88 against a list of 88, scan shift, four-state reset with ID
0x56440205, floorplan, spare reach, cell lists).

Fix (commit 1243b15, ``eco/eco1_route.py``): the old wires stay on a special twin net through
detailed routing, cut at a 1.2 um window along the wire at the tap, which the tap pin covers.

Second ECO 1 run (commit 1243b15): the first routing round left 49 violations, six of them beside
the twins of tapped nets, which the rounds then tried to release as if they were nets::

    eco1_route: round 1 left 49 violations; held nets beside them: eco1_twin_11 eco1_twin_16 eco1_twin_21 eco1_twin_5 eco1_twin_6 eco1_twin_8 s_axi_awaddr[11] spare_r0_lo ...
    eco1_route: changed nets missing from the DEF: ['eco1_twin_5', 'eco1_twin_21', 'eco1_twin_11', 'eco1_twin_6', 'eco1_twin_16']

Fix (commit aadd2fe): a tapped net whose old wires block a changed net is routed whole from the
next round, and the splice reads the tapped nets that kept their wires from the routing. The
same commit gives set_force a spare buffer (``spare_r0_buf``) ahead of the four set selects.

Third ECO 1 run (commit aadd2fe)::

    eco1_route: round 1 left 55 violations; ...; clock nets beside them, kept: clknet_4_3__leaf_reg_clk_regs
    eco1_route: round 2 left 2 violations; held nets beside them: none; clock nets beside them, kept: none
    eco1_route: 8 tapped nets routed whole: spare_r1_ff1_q spare_r2_lo u_regs/_130_ u_regs/_199_ u_regs/net5379 u_regs/read_word\[0\] u_regs/u_param_ram.din0\[17\] u_regs/write_word\[1\]
    eco1_route: routed clean; 8 held nets released to the router and listed as changed: ...
    eco1_database: 0 antenna violations
    changed_masks: changed li1 mcon met1 via met2 via2 met3 via3 met4
    changed_masks: 452 clock nets, wires changed on 0: none

    FAIL  frozen       8 of 10 items passed
            fail layer/via3: 1 changes: u_regs._199_ (M3M4_PR gone from 364.78 895.22)
            fail layer/met4: 1 changes: u_regs._199_ (M3M4_PR gone from 364.78 895.22)
    FAIL  lvs
            fail shorts: 1 shorts: spare_r2_ff0_q [spare_n2_aoi/A2 (783.61, 909.84)] with u_regs/u_param_ram.din0[18] [spare_r2_nand1/B (440.45, 904.40)]
    FAIL  routing
            fail rules/Metal_Spacing/met1: 1 ...: spare_r0_ff0_q at 387.090 907.800 um
            fail rules/Short/met1: 1 ...: spare_r2_ff0_q and u_regs/u_param_ram.din0[18] at 441.370 912.390 um
    FAIL  drc          m1.2 and m2.2, 2 each at (387.2, 907.8)
    FAIL  goals        fail nets_rerouted: 90 (at most 88)
    OPEN  electrical, record

The slew of the set selects and the capacitance at set_force's flip-flop are gone; what electrical
leaves is the base's slew pins. The short and the spacing error lie beside the taps of two nets:
the twin left out every via within 0.5 um of the window, whose enclosures other branches then
crossed. A tapped net routed whole loses the via3 and met4 of its old wires (``_199_``), and the
nets that the rounds route whole and the set_force buffer's net make 90 rerouted nets. Fix
(commit e4c8f64): only vias inside the window are left out.

Fourth ECO 1 run (commit e4c8f64): routing, DRC, LVS and the goals passed, the electrical check
was open on the pending row, and [frozen] failed on via3 and met4 alone::

    eco1_route: round 1 left 56 violations; ...
    eco1_route: round 2: the old wires of tapped net u_regs/_199_ block a changed net; it is routed whole from the next round
    eco1_route: round 2 left 2 violations; held nets beside them: none; clock nets beside them, kept: none

    FAIL  frozen       8 of 10 items passed, 68 s
            fail layer/via3: 1 changes: u_regs._199_ (M3M4_PR gone from 364.78 895.22)
            fail layer/met4: 1 changes: u_regs._199_ (M3M4_PR gone from 364.78 895.22)
    OPEN  electrical   13 of 19 items passed, 148 s
            fail slew/func/ss_100C_1v60: 96 pins over; worst spare_r4_aoi/B1 1.32 ns (at most 0.5), spare_r3_aoi/B1 1.32 ns (at most 0.5)
    goals: nets_rerouted 88 (at most 88), cells added, removed, moved and resized 0
    SIGNOFF FAIL vd_slice_eco1 (not signed off): 28 passed; failed: frozen; open: electrical, record

The 96 pins are ECO 1's own, not the base's: ``u_regs/net5378`` (!reg_reset_n), tapped with a
branch 123 um long to the five new next-state gates, read 1.32 ns at them and slowed the net's
own loads at the register port. The pending row on slew, written for the base's 14 pins, covered
them too; it does not hold for these. Fix (commit 917ccf0): the five gates take a spare buffer of
that net beside the new flip-flops. ``_199_`` (read_pending and read_word[9:2] == 0) keeps a via3
and met4 on its old wires that its full routing on met1 to met3 does not lay again; that is the
cause of the two masks' change.

Fifth ECO 1 run (commit 917ccf0), the last of the session::

    eco1_edit: set_force_buffer         sky130_fd_sc_hd__buf_4         spare_r0_buf
    eco1_edit: reset_low_buffer         sky130_fd_sc_hd__buf_4         spare_r1_buf
    eco1_edit: 50 spare cells of clusters n2, r0, r1, r2, r3, r4, r5, r6, r7, w5 used; touched registers with no whole free cluster within 250 um: none
    eco1_route: 6 tapped nets routed whole: spare_r2_lo u_regs/_130_ u_regs/_199_ u_regs/net5379 u_regs/u_param_ram.din0\[17\] u_regs/write_word\[1\]
    eco1_route: routed clean; 8 held nets released to the router and listed as changed: s_axi_awaddr[11] spare_r0_lo spare_r1_lo spare_r5_lo spare_r7_lo u_regs/_135_ u_regs/net5983 u_regs/u_param_ram.din0\[0\]
    eco1_database: 0 antenna violations
    changed_masks: changed li1 mcon met1 via met2 via2 met3 via3 met4
    changed_masks: 452 clock nets, wires changed on 0: none

    FAIL  frozen       fail layer/via3, layer/met4: 1 changes: u_regs._199_ (M3M4_PR gone from 364.78 895.22)
    FAIL  routing      fail rules/Metal_Spacing/met1 and met2: 1 each: spare_r0_ff0_q at 387.090 907.800 um
    FAIL  drc          fail rule/m1.2 and rule/m2.2: 2 each at (387.2, 907.8)
    FAIL  goals        fail nets_rerouted: 90 (at most 88)
    OPEN  electrical   fail slew/func/ss_100C_1v60: 81 pins over; worst spare_n2_aoi/A1 1.248 ns (at most 0.5), spare_n2_mux/S 1.248 ns (at most 0.5)
    OPEN  record       runs/signoff.csv has no row for vd_slice_eco1
    SIGNOFF FAIL vd_slice_eco1 (not signed off): 25 passed; failed: frozen, routing, drc, goals; open: electrical, record

LVS, antennas, equivalence, the RTL match, the gate-level bench, structure, crossings, parasitics,
IR drop, setup and hold passed. The spacing error is a gap between the branch of
``spare_r0_ff0_q`` and its own old wire at the tap, which the routing session held as another net's
shape. The slew pins are ECO 1's own: the read-back terms of bits 16 and 20 stand in n2 (for
reach), and read_control and the force fields come from the reserve 260 to 490 um away on spare
drivers. These are not fixed in this session; they stand in ``signoff/pending`` with their causes.

ECO 1's figures (fifth run)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - cells added, removed, moved, resized ([frozen])
     - 0, 0, 0, 0
   * - nets rerouted (sign-off) against the script's list
     - 90 against 91 (``scripts/eco_rerouted.py`` PASS); goal 88 failed
   * - masks changed (``build/eco1/changed_masks.txt``)
     - li1, mcon, met1, via, met2, via2, met3; via3 and met4 by one via of ``u_regs/_199_``, a
       tapped net routed whole; via4 and met5 kept
   * - clock nets whose wires changed
     - 0 of 452
   * - spares used
     - 50 (clusters n2, r0 to r7, w5), with the two buffers
   * - setup at ss / hold at ss, tt, ff
     - +0.699 ns / +0.387, +0.173, +0.095 ns (the base's worst paths)
   * - slack of the CONTROL to set_q crossing
     - not read: the sign-off's crossings check passed, and no report of that path's slack was
       taken in this session
   * - project checks on ECO 1's database
     - scan shift, four-state reset (ID 0x56440205), floorplan, spare reach, cell lists: PASS

Not run for release 1.3: ``signoff run --release`` on either configuration, ``make views`` and the
spare table, ``signoff run --record``; neither configuration passed.

Layout picture of ECO 1's final database (fifth run): ``doc/images/vd_slice_eco1_r58.png``, made by
``scripts/layout_picture.py`` with the used spares and ECO 1's changed nets marked.
