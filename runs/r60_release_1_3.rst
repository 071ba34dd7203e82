Runs r60 and r61: release 1.3, the base with spares, the south strip closed
============================================================================

``make signoff`` from an empty build in a clone of its own, at eight threads, with the floorplan of
run r59's trial C (the strip under survivor banks 2 and 3 closed to routing, banks 0 and 3
mirrored in x). ECO 1's part of each run counts only as a trial of ECO 1.

Run r60 (commit e13b58f)
------------------------

A first start at 04:42 was ended in its detailed routing, together with a trial that had been
started from the same shell job, when that trial's process group was stopped; its build folder was
emptied and the run started again from an empty build at the same commit (04:54:13 to 05:34:16,
40 min to the summary). Stage times: 4 min to placement, 1 min 18 s for the clock tree, 4 min 5 s
for global routing, 13 min 55 s for detailed routing, then the timing ECO, the final stage, the GDS
and the checks. The placement equals trial C's (HPWL 811,829,188 and 909,980,596 at the two
timing-driven iterations in both).

Global routing::

    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)

Detailed routing ended with 0 violations. The timing ECO::

    eco: before, slow setup 1.315 hold 0.305, fast setup 4.949 hold 0.044, 159 slew and 1 capacitance violations
    eco: core_clk registers -0.001 ns after the reg_clk registers
    eco: after repair_design, slow setup 1.315 hold 0.305, fast setup 4.949 hold 0.044, 3 slew and 1 capacitance violations
    eco: after hold repair, slow setup 1.315 hold 0.422, fast setup 4.949 hold 0.100, 3 slew and 1 capacitance violations
    eco: after the slew repair on placement estimates, slow setup 1.503 hold 0.454, fast setup 4.968 hold 0.034, 0 slew and 0 capacitance violations
    eco: 686 nets rerouted
    eco: antenna round 1, 15 nets over the rules before it, 0 after
    eco: after, slow setup 1.316 hold 0.434, fast setup 4.949 hold 0.101, 10 slew and 0 capacitance violations

The routed database read 159 slew pins over 0.5 ns at ss_100C_1v60 before the ECO (81 in run
r58); repair_design took them to 3. The trees' gap read -0.001 ns on the extracted wires, so the
ECO added no reg_clk stage. ``u_acs/_7086_`` was not raised to nor2_8, since that would slow its
drivers, and no upsize left its driver slow.

Sign-off (``build/signoff_run/summary.txt``)::

    OPEN signoff                 build/signoff_run/signoff.log
    PASS scan_shift               20 s  build/signoff_run/scan_shift.log
    PASS xcheck                    2 s  build/signoff_run/xcheck.log
    PASS floorplan                 3 s  build/signoff_run/floorplan.log
    OPEN clock_skew                7 s  build/signoff_run/clock_skew.log
    PASS spare_reach               2 s  build/signoff_run/spare_reach.log
    PASS strip_nets                2 s  build/signoff_run/strip_nets.log
    PASS cell_list_netlist         0 s  build/signoff_run/cell_list_netlist.log
    PASS cell_list_gds             6 s  build/signoff_run/cell_list_gds.log
    FAIL eco1_build             see build/signoff_run/eco1_build.log
    base:  SIGNOFF OPEN vd_slice (not signed off): 28 passed; open: electrical, record; not applicable: frozen, rebuilt, levels, faults; 0 project checks failed outside signoff/pending

``signoff run``::

    OPEN  electrical   17 of 19 items passed, 286 s
            fail slew/func/ss_100C_1v60: 10 pins over; worst u_survivor/u_bank3.u_sram/web0 0.5432 ns (at most 0.5), ANTENNA_841/DIODE 0.513 ns (at most 0.5)
    OPEN  record       17 of 18 items passed, 0 s
            fail wire_length_um: 1.1225e+06, recorded as 1.1786e+06 (within 2.36e+04)

The ten pins read 0.28 to 0.40 ns before the ECO and 0.51 to 0.54 ns after it: the ECO's rerouting
of 686 nets ran some of them longer (``u_acs/_3915_`` from 16.8 to 39.7 fF, the net to bank 3's
web0 from 92 to 124 fF, on the ECO's extraction), and none was over when the ECO repaired.
``scripts/strip_nets.py``: 4 nets with wire in the strip, the four tie nets; 14 nets longer than
700 um (58 in run r58). ``scripts/clock_skew.tcl``: the trees' means -41.6 ps apart (PASS), the
core_clk spread 676.5 ps (listed). ECO 1 stopped at the load rule, as the edit of that commit had
to (16 nets over).

Fix (commit 3b77859, ``flow/scripts/eco/slew_round.tcl``): after the ECO's rerouting, a round on
the extracted rerouted wires raises or buffers the drivers of pins over 0.47 ns and routes only
their nets again; the ECO runs it twice. On a copy of run r60's routed database (the ECO again,
six threads): the first round raised 5 drivers and buffered 3 (20 nets rerouted), the second
buffered one (2 nets), and the ECO ended::

    eco: after, slow setup 1.315 hold 0.433, fast setup 4.949 hold 0.101, 0 slew and 0 capacitance violations

with no pin over 0.46 ns on its own extraction. ``signoff run --record`` on run r60's database
renewed ``runs/signoff.csv`` (setup 1.316 ns, hold 0.101 ns, power 67.637 mW, wire length
1,122,482 um, cell area 281,920 um2), and ``signoff/pending`` lost the base's slew row and narrowed
the record row to ECO 1, for run r61.

Run r61: release 1.3 (commit 3b77859)
-------------------------------------

``make signoff`` from an empty build in a new clone (05:51:56 to 06:33:02, 41 min 6 s to the
summary). Through the ECO's first rerouting it repeated run r60 line for line (the same placement,
0 congested cells in each of the four global routings, 0 violations after detailed routing, the
same ECO lines); then the two rounds on the rerouted wires::

    eco: after rerouting, slow setup 1.316 hold 0.434, fast setup 4.949 hold 0.101, 10 slew and 0 capacitance violations
    eco: 5 drivers raised and 3 buffered for slew over 0.470 ns
    eco: 20 nets rerouted after the slew repair of the rerouted wires
    eco: after rerouting, slow setup 1.314 hold 0.433, fast setup 4.950 hold 0.101, 0 slew and 0 capacitance violations
    eco: 0 drivers raised and 1 buffered for slew over 0.470 ns
    eco: 2 nets rerouted after the slew repair of the rerouted wires
    eco: after, slow setup 1.315 hold 0.433, fast setup 4.949 hold 0.101, 0 slew and 0 capacitance violations

Summary (``build/signoff_run/summary.txt``)::

    PASS signoff                 build/signoff_run/signoff.log
    PASS scan_shift               14 s  build/signoff_run/scan_shift.log
    PASS xcheck                    1 s  build/signoff_run/xcheck.log
    PASS floorplan                 3 s  build/signoff_run/floorplan.log
    OPEN clock_skew                8 s  build/signoff_run/clock_skew.log
    PASS spare_reach               1 s  build/signoff_run/spare_reach.log
    PASS strip_nets                2 s  build/signoff_run/strip_nets.log
    PASS cell_list_netlist         1 s  build/signoff_run/cell_list_netlist.log
    PASS cell_list_gds             4 s  build/signoff_run/cell_list_gds.log
    FAIL eco1_build             see build/signoff_run/eco1_build.log
    base:  SIGNOFF PASS vd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults; 0 project checks failed outside signoff/pending

``signoff run``: SIGNOFF PASS, 30 passed. Setup +1.314 ns at ss_100C_1v60; hold +0.433, +0.195 and
+0.102 ns at ss, tt and ff; no slew, capacitance or fanout pin over at any corner (worst slew
0.450 ns at ss, the sample delay's addr0[3]); clock slew at tt 121.0 ps at most over 2,411 pins;
port skew of core_clk 0.189, 0.113 and 0.078 ns in mode func; no antenna net; DRC clean and LVS
matched; IR drop 0.039% (0.705 mV on VDD); power 67.64 mW at the workload; wire length 1,122,491
um; the record within 2% of run r60's. Excerpt in ``runs/r61_signoff_excerpt.txt``.

Project checks on the final database, netlist and GDS: scan shift through all six chains (396 to
415 flip-flops, 4.6% apart), the four-state reset, the floorplan check (west region 75.5%, spine
beside the parameter store 15.1%, banks 0 and 3 in MY and R180), the cell lists, the spares' reach
(every spare free), and ``scripts/strip_nets.py`` (4 nets in the strip, the tie nets; 13 nets over
700 um) passed. ``scripts/clock_skew.tcl``: trees -42.4 ps (PASS), west input registers -28.8 ps,
east output registers -52.2 ps, register port groups within 6.9 ps, core_clk spread 679.8 ps
(listed). ``scripts/count_cells.tcl``: 27,225 logic cells, 282,082 um2 (330 spares, 3,386 um2), 121
hold cells (1,211 um2), 717 cells of the clock families (11,881 um2).

ECO 1's part stopped at its edit: on this base the fields took clusters n1 and n2, and five
registers at the register port's east end had no whole cluster within reach::

    eco1_edit: 59 spare cells of clusters n0, n1, n2, r0, r1, r2, r5, r6, r7, w4, w5 used; touched registers with no whole free cluster within 250 um: spare_n2_ff0 u_regs/s_axi_rdata[16]$_SDFFCE_PN0P_ u_regs/s_axi_rdata[18]$_DFFE_PP_ u_regs/s_axi_rdata[19]$_DFFE_PP_ u_regs/s_axi_rdata[20]$_SDFFCE_PN0P_

After run r61, on a copy of its build (``make eco1-layout``, six threads), with the edit's plan held
to the reach test the edit met it, and 9 nets broke the load rule: the selects' outputs to the set
register ran 260 to 290 um and the buffers that carried the fields to them 550 to 650 um, since the
set register (x 253 to 284 um) stands farther from the register port here than on run r58's base.
With each select placed within a strong output's reach of its register and a relay buffer on a
field's path over 450 um, two nets were left; with the load rule reading the trimmed layout, still
two::

    u_input/net6825                          _buf_2            68.0 fF of   51.6 fF  OVER  pins   8.7 fF, routed whole, tree 340 um
    u_input/net6828                          _buf_2            73.7 fF of   51.6 fF  OVER  pins   3.8 fF, kept 220 um, branches 138 um
    load_rule: FAIL: 2 nets over their driver's limit: u_input/net6825 u_input/net6828

These are the in_set nets of set registers 3 and 0. Every net of their buffer chains is at its
limit before the change (the edit found none with room), and the nearest clusters (r0 and w5)
stand 110 to 135 um from the set register. ECO 1 on this base is open.

Release steps on run r61's database
-----------------------------------

On run r61's database, in its build folder at commit 3b77859 (no flow stage ran again):

- ``signoff run signoff/vd_slice.toml --release`` (its own output folder): SIGNOFF PASS, 30 passed.
- ``make views VIEWS_VARIANT=base``: the views written and read back with every check passing
  (``VIEWS READBACK PASS: 0 failed``), the cell-list report, and the spare table: 330 spares in 22
  clusters, every one free. ``make views-doc RUN=r61 VIEWS_VARIANT=base`` regenerated the pin and
  timing tables of the integration notes, and ``make test-views-check VIEWS_VARIANT=base`` caught
  20 of 20 broken copies (``runs/r61_handoff_views.txt``).
- ``signoff run signoff/vd_slice.toml --record``: SIGNOFF PASS, 29 passed (the record not compared), and
  ``runs/signoff.csv`` now holds run r61's own figures (setup 1.31444 ns, hold 0.101649 ns, power
  67.645 mW, wire length 1,122,490 um, cell area 282,082 um2), within 0.2% of run r60's.

Layout picture of release 1.3's final database, with the closed strip, its windows, the four tie
nets and every spare free: ``doc/images/vd_slice_base_r61.png`` (``scripts/layout_picture.py``
with ``VD_OBSTRUCTIONS=1`` and the tie nets marked).

Noticed and left: the tie net of survivor bank 2's addr1[0] (net41) runs 1,434 um with antenna
diodes along it, from its tie cell at the west address channel's mouth down the channel to its
window; it carries a constant and meets every check.
