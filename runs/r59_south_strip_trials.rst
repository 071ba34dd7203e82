Run r59: closing the south strip, judged at global routing, and the fixes of ECO 1's checks
==========================================================================================

Trials for release 1.3's findings, each a build of its own from the floorplan on (commit cb8c98f
and the trial changes named below), judged at the first global routing of the stage, where the
flow's rule is that no congested cell is left. The figures are the tools' own lines, and the net
counts come from the routing guides in each trial's database (an own query of ``getGuides``,
horizontal guides crossing a vertical line in the spine between y 414.8 and 521.0 um). The release
run that follows is ``runs/r60_release_1_3.rst``.

The strip before the trials (run r58)
-------------------------------------

``scripts/strip_nets.py`` on run r58's final DEF::

    strip x 372.60 to 1342.28 um, y 0.00 to 17.30 um (wires of 6_final.def)
    nets with wire in the strip: 25 (21 besides the four tie nets)
          979.5 um  u_sample_delay/net7847
          970.0 um  u_survivor/net7836
    ...
    nets longer than 700 um: 58
    nets crossing x = 1014.00 um between y 414.80 and 521.00 um: 258
      met1: 159 nets, 312 tracks
      met3: 98 nets, 156 tracks
    nets crossing y = 200.00 um between x 1342.28 and 1352.40 um: 21
      met2: 15 nets, 22 tracks
      met4: 6 nets, 11 tracks
    strip_nets: FAIL: 21 nets besides the four tie nets have wire in the strip

The check thus fails on run r58, as it must. The strip's nets are repeater chains that the
global routing stage's own repair_design laid along routes that the router had already sent
through the strip: for example ``u_survivor/reverse_load[1]`` at (1592, 475) drove a clock gate's
enable at (820, 472) through six buf_6 repeaters at (1640, 475), (1830, 464), (1830, 29), (1543,
18), (1367, 20) and a buf_16 at (1376, 34), round the sample delay and back along the strip,
where the straight way is 770 um along the spine. Routed again from the same placement without
the strip's obstruction, the first routing put 31 nets in the strip and left 6 congested cells,
with 266 nets crossing x = 1000 um.

Against the tracks: the spine between banks 3 and 0 is 106.2 um tall, 312 met1 and 156 met3
tracks, of which the global router gets 203 and 140 after its adjustments (0.35 and 0.1), less
the met1 rails of 39 rows (about 78 tracks); the 258 to 266 nets crossing it left about 20 tracks
free, fewer than the 31 nets that the strip carried. The address channel to the south channel
holds 22 met2 and 11 met4 tracks and carried 21 nets at y 200 um.

Trial A: the strip closed (commit cb8c98f)
------------------------------------------

``flow/scripts/floorplan.tcl`` blocks met1 to met4 from the die's edge to the south banks' bottom
edge, but for a window from each bank's address channel to 3 um past its tied clk1 and addr1[0];
``flow/scripts/strip_ties.tcl`` moves the four tie cells to the channels' ends after global
placement::

    Strip under surv2 closed on met1,met2,met3,met4 from 372.60 to 766.72 um, y 0.00 to 17.30; window 766.72 to 852.38
    Strip under surv3 closed on met1,met2,met3,met4 from 862.50 to 1256.62 um, y 0.00 to 17.30; window 1256.62 to 1342.28
    Total           368385        169462           46.00%             3 /  4 / 209
    Error: global_route.tcl, 121 grt_setup: routing left 180 congested cells, over 10

Only the four tie nets had guides in the strip, but 286 nets crossed x = 1000 um (20 more than
without the closure) and the congested cells lay from x 850 to 1050 um, in the spine and spilling
over banks 3 and 0. Of the 286, 176 had their driver and every load in the middle column, and 18
were port 0's address, csb0 and web0 of banks 0 and 3, whose pins lie on the banks' west edges
(x 862.5 um) while the survivor's address logic and its repeaters stand in the east column (x
1250 to 1600 um).

Trials A2 and A3: the timing-driven placement's buffers (GPL_KEEP_OVERFLOW 0 and 0.3)
----------------------------------------------------------------------------------------

The placer kept the buffers of its first timing-driven repair, made at an overflow of 0.63, and
moved them with everything else, which gave buffer trees that ran east and back. Reverting them
(0) left the buffering to the resize step on the final placement; keeping only the second
repair's (0.3) kept those made at 0.19. Both ran at four threads and were stopped:

    A2: congestion reports at iterations 10 to 60: 250, 202, 343, 242, 288, 302 cells
    A3: congestion reports at iterations 10 to 40: 9782, 9973, 10047, 9543 cells

Neither helped; the placer's setting stays at its default.

Trial B: the plan's fallback, bank 3 raised by one step (commit 1d4a7c5 in the trial's clone)
-------------------------------------------------------------------------------------------

Bank 3 stood at the sample delay's height (bottom edge 44.9 um), with rows and a VDD and VSS met5
strap pair under it, and the strip under bank 2 alone closed::

    Total           373251        182643           48.93%             5 /  6 / 912
    Error: global_route.tcl, 121 grt_setup: routing left 835 congested cells, over 10

The spine between banks 3 and 0 lost 27.6 of its 106.2 um, where the demand is mostly the middle
column's own, so the fallback was worse than trial A.

Trial D: a lower met1 and met3 adjustment over the middle spine (not judged)
-----------------------------------------------------------------------------

``set_global_routing_region_adjustment`` over the middle spine (met1 0.2, met3 0.0) gave 8,546
congested cells on trial A's placement, against 180 without it; the command did not act as its
description says, and the trial, which only gives the router more capacity than the layer
adjustments allow, was not pursued.

Trial A4: trial A routed on with the bound raised (not kept)
------------------------------------------------------------

To see whether the later routings clear the cells, trial A ran on with a bound of 400::

    grt_setup: routing left 180 congested cells (400 allowed)
    grt_setup: routing left 173 congested cells (400 allowed)
    grt_setup: routing left 167 congested cells (400 allowed)
    grt_setup: routing left 167 congested cells (400 allowed)

It was stopped before detailed routing once trial C had ended without overflow.

Trial C: the middle column's banks mirrored in x (commit 34245c7 in the trial's clone; e13b58f)
-----------------------------------------------------------------------------------------------

Bank 0 turned to MY and bank 3 to R180: port 0 still faces the spine, and its address, csb0 and
web0 pins face the address channel east of the column, beside bank 1's and the survivor's address
logic. The strip under bank 3 then has its tied pins at its west end, so its window runs from the
west address channel, and the tie cells stand at that channel's mouth::

    Strip under surv2 closed on met1,met2,met3,met4 from 372.60 to 766.72 um, y 0.00 to 17.30; window 766.72 to 852.38
    Strip under surv3 closed on met1,met2,met3,met4 from 948.16 to 1342.28 um, y 0.00 to 17.30; window 862.50 to 948.16
    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)
    grt_setup: routing left 0 congested cells (10 allowed)
    Total           368652        158365           42.96%             0 /  0 /  0
    max slew violation count 21
    worst slack max 1.21

Every global routing of the stage ended without a congested cell, 155 nets crossed x = 1000 um
(286 in trial A, 266 in run r58's placement), only the four tie nets had guides in the strip, and
the stage's slew count on global routing parasitics was 21 (55 in run r58). This is the floorplan
of release 1.3 (commit e13b58f): ``scripts/check_floorplan.tcl`` now holds banks 0 and 3 to MY
and R180, a change from the plan's orientation table that keeps its aim, port 0 facing the spine.
Trial C ran at four threads and the release run at eight, so its figures are the release run's.

The timing ECO's fixes, on run r58's routed base (commit bb59f65)
-----------------------------------------------------------------

The stage's script with the two fixes of this change, on run r58's routed database:

- the trees' gap, read on the extracted wires and closed by a clkbuf_16 at reg_clk's root::

      eco: core_clk registers +0.208 ns after the reg_clk registers
      balance_clocks: reg_clk_balance_eco_07800 added at reg_clk's root, +0.205 ns, gap now +0.003 ns

- an upsize that would slow its own drivers steps down, or the cell gets a buffer instead::

      eco: u_survivor/place5691 as sky130_fd_sc_hd__buf_16 would slow its drivers, tried smaller
      eco: u_survivor/place5691 as sky130_fd_sc_hd__buf_12 would slow its drivers, tried smaller
      eco: u_survivor/place5691 as sky130_fd_sc_hd__buf_8 would slow its drivers, tried smaller
      eco: u_survivor/place5691 has no stronger size, buf_16 inserted towards its slow loads (1129.4, 477.4)

  ``u_bmu/_21460_`` was not raised this time. The ECO ended with 29 slew violations on its own
  extraction on run r58's base, whose strip nets remain; that base is not the release's.

ECO 1's checks, on run r58's base
---------------------------------

- The load rule (``eco/load_rule.py``) fails the edit of commit e4c8f64 on run r58's base, as
  finding 5 asks, and the edit of commit 917ccf0 (run r58's fifth ECO 1) alike, on 16 nets each::

      eco1_control_byte2                       _nor2_2           53.7 fF of   20.6 fF  OVER  pins  26.6 fF, routed whole, tree 155 um
      eco1_read_control                        _nor2_2           68.7 fF of   20.6 fF  OVER  pins  19.7 fF, routed whole, tree 281 um
      spare_r0_ff0_q                           _sdfxtp_2        126.5 fF of   50.3 fF  OVER  pins   9.5 fF, kept 7 um, branches 664 um
      u_regs/net5378                           _buf_1           132.5 fF of   21.0 fF  OVER  pins  24.6 fF, kept 3 um, branches 615 um
      load_rule: FAIL: 16 nets over their driver's limit: ...

  ``u_regs/net5378`` is the net that read 1.32 ns in run r58's fourth ECO 1.
- ``scripts/eco_rerouted.py`` by name, on run r58's fifth ECO 1: 90 nets' wiring differs, the
  list holds 91, and ``s_axi_awaddr[11]``, listed, kept its wiring: FAIL, as the check must when
  the list and the layout disagree.
- ``scripts/crossing_slack.tcl`` on run r58's fifth ECO 1 and its sign-off SPEF: setup +8.855 ns
  and hold +0.953 ns at ss_100C_1v60, +10.869 and +0.322 ns at tt_025C_1v80, +11.601 and +0.139
  ns at ff_n40C_1v95 (from spare_r0_ff1 and spare_r2_ff0 to set_q[1] and set_q[3]). That database
  is not a release's.

ECO 1's edit laid out against the load rule (on run r58's base)
----------------------------------------------------------------

A first rebuilt edit (fields beside the write data and read data registers, taps chosen by what
each net can still carry, a spare buffer on every net left over its limit) needed 17 buffers,
more than the register port's pool holds (one buf_4 a cluster, 11 clusters), took them from the
west region and the south channel, and stopped on ODB-0440; it was not kept. The edit that was
kept (commit a43f658, ``eco/eco1_edit.py``) plans the change against the rule before it
takes a cell:

- each field stands with its read-back term in one pool cluster where both the write data and the
  read data register's old next state can take a branch (mux, inverter and nor2 for the next
  state, a21oi and inverter for the term), and a buffer in the same cluster carries the field to
  its select at the set register; set_force's goes through a second buffer beside the set register;
- n1 stays whole, since s_axi_rdata[20] has only n1 and n2 within reach and its term needs n2;
- the write enable, the fields' reset (from the reset tree's net with most room, inverted at the
  buffer) and the read-back select reach the fields and terms on spare buffers, each placed
  where its trunk stays within the buffer's limit;
- each set select takes the cluster where its in_set net can best take the branch, the bit with
  fewest such clusters first.

On run r58's base::

    eco1_edit: field set_force and the term of s_axi_rdata[20] in n2, 29.8 fF to spare on its write data and old next state
    eco1_edit: field force_set3 and the term of s_axi_rdata[19] in r7, 7.1 fF to spare on its write data and old next state
    eco1_edit: field force_set0 and the term of s_axi_rdata[16] in r6, 5.0 fF to spare on its write data and old next state
    eco1_edit: field force_set1 and the term of s_axi_rdata[17] in r5, 13.0 fF to spare on its write data and old next state
    eco1_edit: field force_set2 and the term of s_axi_rdata[18] in r4, 8.4 fF to spare on its write data and old next state
    eco1_edit: 59 spare cells of clusters n0, n2, r0, r1, r2, r4, r5, r6, r7, w5 used; touched registers with no whole free cluster within 250 um: none
    95 nets, 0 over
    load_rule: PASS

The routing of that edit (``make eco1-layout`` on a copy of run r58's build, four threads) did not
complete: in its first round 20 of the 22 tapped nets' old wires blocked changed nets, and the
round left 106 violations (98 shorts, 8 spacing) among the register port's held nets; in the second
round u_regs/u_param_ram.din0[16], now routed whole, stopped the global router::

    [ERROR GRT-0029] Pin u_regs/u_param_ram.u_sram/din0[16] does not have geometries below the max routing layer (met3).

Two taps found no segment with a window clear of their vias and fell back to the point nearest
their loads (spare_r7_ff0_q, u_regs/net5971). The routing of ECO 1 on this edit is open.
