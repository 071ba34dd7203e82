Runs r62 and r63: release 1.4, the register port's readies dropped with the reset
===================================================================================

The register port took a transfer at the first edge of a register-domain reset and never answered
it. A ready registered at the reg_clk edge at which the second synchronizer stage fell stood at
the next edge, the first at which the domain is in reset, so that edge completed the handshake and
the same edge cleared the captured request (``test=resets``, with the pin falling in either core
cycle, failed with 9 errors: three transfers taken at an edge in reset, and a CONTROL write, an ID
read and a store write presented one reg_clk cycle into the reset lost).

Each of AWREADY, WREADY and ARREADY is now its flip-flop ANDed with the internal register reset
(commit 3bf2641). Registering the readies low from the first synchronizer stage would have mended
it too, but the first stage would then feed logic besides the second stage, which the sign-off's
crossing check fails for a synchronizer. The bench passes 16 of 16 runs with the mend, coverage
and mutants pass (100%, 30 of 30 and 20 of 20), and ECO 1's copy, which the patch builds on the
mended RTL, passes its bench. The readies are now the only outputs that do not come straight from
a flip-flop, which the interface notes say.

The four-state reset check ran only on the RTL. ``scripts/run_xcheck.sh --netlist`` now runs the
same bench on a database's netlist with the kit's cell and SRAM models, and ``make signoff`` runs
it on the final database (``xcheck``) beside the RTL run (``xcheck_rtl``). Its fault case gives the
output mask flag of vd_output an unknown D input and must fail (1,070 unknown values on run r62's
synthesized netlist).

Both runs are ``make signoff`` from an empty build in a clone of their own, at eight threads, on
the floorplan of release 1.3. ECO 1's part of each run counts only as a trial of ECO 1.

Run r62 (commit 3bf2641)
------------------------

60 min 14 s to the end of its ECO 1 part. Every global routing ended with no congested cell::

    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)

Detailed routing ended with 0 violations. The timing ECO::

    eco: before, slow setup 1.180 hold 0.356, fast setup 4.835 hold 0.043, 21 slew and 0 capacitance violations
    eco: core_clk registers +0.063 ns after the reg_clk registers
    eco: after hold repair, slow setup 1.180 hold 0.436, fast setup 4.835 hold 0.100, 13 slew and 0 capacitance violations
    eco: after the slew repair on placement estimates, slow setup 1.327 hold 0.429, fast setup 4.898 hold 0.030, 0 slew and 0 capacitance violations
    eco: 466 nets rerouted
    eco: after rerouting, slow setup 1.176 hold 0.438, fast setup 4.834 hold 0.100, 3 slew and 0 capacitance violations
    eco: 1 drivers raised and 3 buffered for slew over 0.470 ns
    eco: 8 nets rerouted after the slew repair of the rerouted wires
    eco: after rerouting, slow setup 1.176 hold 0.436, fast setup 4.835 hold 0.099, 0 slew and 0 capacitance violations
    eco: antenna round 1, 5 nets over the rules before it, 0 after
    eco: after, slow setup 1.183 hold 0.436, fast setup 4.835 hold 0.099, 0 slew and 0 capacitance violations

The routed database read 21 slew pins over 0.5 ns at ss before the ECO (159 in run r61). The trees'
gap read +0.063 ns on the extracted wires, under the 0.1 ns at which the ECO adds a reg_clk stage.

``signoff run``: SIGNOFF FAIL, 29 passed, on the record alone::

    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 1.0754e+06, recorded as 1.1225e+06 (within 2.24e+04)

The wire is 4.2% shorter than release 1.3's. ``signoff run --record`` on run r62's database (its
own output folder, at commit 3bf2641) passed 29 checks and wrote its figures to
``runs/signoff.csv`` (commit 2ef4d4c): setup 1.1828 ns, hold 0.098644 ns, power 67.771 mW, wire
length 1,075,394 um, cell area 280,071 um2.

The project checks passed but the listed clock skew: scan shift, the four-state reset on the RTL
(the netlist check was not yet in this commit's ``make signoff``), floorplan, spares' reach, strip
nets and the cell lists. ``scripts/clock_skew.tcl`` read the trees' means +37.6 ps apart (PASS) and
the core_clk spread 1,043.3 ps (listed; 679.8 ps in run r61). On run r62's final database, after the
run, ``scripts/run_xcheck.sh --netlist`` passed (520 core cycles, no unknown control output), and
its fault case failed as it must.

ECO 1 stopped at the load rule on one net, the buffer of the fields' reset, 0.6 fF over::

    eco1_reset_low_buffer                    _buf_4            91.7 fF of   91.1 fF  OVER  pins  22.2 fF, routed whole, tree 399 um
    load_rule: FAIL: 1 nets over their driver's limit: eco1_reset_low_buffer

Run r63: release 1.4 (commit 2ef4d4c)
-------------------------------------

``make signoff`` from an empty build in a new clone, with run r62's figures in ``runs/signoff.csv``
(14:48:44 to 15:31:43, 43 min to the base's summary; 36 min to the GDS). Its final DEF and netlist
have the same checksums as run r62's (6_final.def b1400f1f..., 6_final.v 11f3934a...), and its
ECO lines equal run r62's line for line, so the layout is the same. Summary
(``build/signoff_run/summary.txt``)::

    PASS signoff                 build/signoff_run/signoff.log
    PASS scan_shift               16 s  build/signoff_run/scan_shift.log
    PASS xcheck                    7 s  build/signoff_run/xcheck.log
    PASS xcheck_rtl                1 s  build/signoff_run/xcheck_rtl.log
    PASS floorplan                 4 s  build/signoff_run/floorplan.log
    OPEN clock_skew                8 s  build/signoff_run/clock_skew.log
    PASS spare_reach               2 s  build/signoff_run/spare_reach.log
    PASS strip_nets                2 s  build/signoff_run/strip_nets.log
    PASS cell_list_netlist         1 s  build/signoff_run/cell_list_netlist.log
    PASS cell_list_gds             6 s  build/signoff_run/cell_list_gds.log

``signoff run``: SIGNOFF PASS, 30 passed, the record within its bounds. Setup +1.183 ns at
ss_100C_1v60; hold +0.437, +0.197 and +0.099 ns at ss, tt and ff; no slew, capacitance or fanout
pin over at any corner (worst slew 0.449 ns at ss, the parameter store's addr1[1]); clock slew at
tt 119.1 ps at most over 2,411 pins; port skew of core_clk 0.361, 0.198 and 0.129 ns in mode func;
no antenna net; DRC clean and LVS matched; IR drop 0.039% (0.705 mV on VDD); power 67.77 mW at the
workload; wire length 1,075,394 um. Excerpt in ``runs/r63_signoff_excerpt.txt``.

Project checks on the final database, netlist and GDS: scan shift through all six chains (396 to
415 flip-flops, 4.6% apart), the four-state reset on the final netlist (520 core cycles, no unknown
control output) and on the RTL, the floorplan check (west region 75.0%, spine beside the parameter
store 18.0%), the cell lists, the spares' reach (every spare free) and ``scripts/strip_nets.py``
(the four tie nets in the strip; 18 nets over 700 um) passed. ``scripts/clock_skew.tcl``: trees
+37.6 ps (PASS), west input registers -56.0 ps, east output registers -14.0 ps, register port groups
within 5.2 ps, core_clk spread 1,043.3 ps (listed; 679.8 ps in release 1.3). The spread moves with
the placement from one layout to the next, and the three recorded attempts on its cause stand.
``scripts/count_cells.tcl``: 26,766 logic cells, 280,071 um2, 152 hold cells (1,521 um2), 708 cells
of the clock families (11,580 um2).

ECO 1's part of run r63 stopped at the load rule on the same net as run r62's
(``eco1_reset_low_buffer``, 91.7 fF of 91.1 fF), 44 min 44 s after the start.

Release steps on run r63's database
-----------------------------------

On run r63's database, in its build folder at commit 2ef4d4c (no flow stage ran again):

- ``signoff run signoff/vd_slice.toml --release`` (its own output folder, six threads): SIGNOFF
  PASS, 30 passed.
- ``make views VIEWS_VARIANT=base``: the views written and read back with every check passing
  (``VIEWS READBACK PASS: 0 failed``; 324 port slacks for each mode and corner within 0.05 ps of the
  mode file with the helper), the cell-list report (no removed cell in the final netlist or GDS),
  and the spare table: 330 spares in 22 clusters, every one free. ``make views-doc RUN=r63
  VIEWS_VARIANT=base`` regenerated the pin and timing tables of the integration notes, and ``make
  test-views-check VIEWS_VARIANT=base`` caught 20 of 20 broken copies
  (``runs/r63_handoff_views.txt``).
- ``runs/signoff.csv`` was not written again: it holds run r62's figures, which run r63 repeats.

Layout picture of release 1.4's final database, with the closed strip, its windows, the four tie
nets and every spare free: ``doc/images/vd_slice_base_r63.png`` (``scripts/layout_picture.py``
with ``VD_OBSTRUCTIONS=1`` and the tie nets marked).

Not run: ECO 1's sign-off (its layout stopped before routing in both runs), and a second attempt on
the core_clk spread beyond the three recorded ones.
