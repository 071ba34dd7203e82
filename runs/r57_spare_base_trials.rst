Run r57 and the trials on runs r56 and r57: the base and ECO 1 settled for release 1.3
======================================================================================

Trials of the fixes of release 1.3's open findings, on run r56's routed databases (commit
2e51c06's base, which the earlier session left in its timing ECO) and on run r57, a base built for
these trials in a worktree of its own. Each trial ran the stage's own scripts on a copy of its
input; the figures are the scripts' own lines unless named otherwise. The release run that
follows is ``runs/r58_release_1_3.rst``.

Timing ECO short (run r56)
--------------------------

Run r56's timing ECO had held one met2 short against the sample delay through 64 iterations. The
corridor guide of ``u_output/eco_late_slew_net_18053`` was its pins' box, which spanned the macro.
Fix (commit 80dc8e8, ``flow/scripts/eco/corridor_guides.tcl``): a net whose pins' box enters a
macro deeper than one routing cell on both axes keeps the global router's guides. The ECO again on
run r56's routed database::

    corridor_guides: u_survivor/net7929 guides reached 168.4 um past its pins; its pins' box crosses u_survivor/u_bank0.u_sram, so the router's guides stay
    corridor_guides: u_output/eco_late_slew_net_18053 guides reached 176.9 um past its pins; its pins' box crosses u_sample_delay/u_delay_ram.u_sram, so the router's guides stay
    corridor_guides: 5 nets routed on their pins' box, 2 across a macro kept the router's guides
    [INFO DRT-0199]   Number of violations = 0.
    eco: antenna round 2, 2 nets over the rules before it, 0 after
    eco: after, slow setup 0.744 hold 0.422, fast setup 4.618 hold 0.090, 35 slew and 0 capacitance violations

The short is gone. The 35 slew pins are the next finding.

Slew after the timing ECO: the attempts
---------------------------------------

Release 1.2's ECO ended with no slew pin over 0.5 ns at ss_100C_1v60; on the base with spares it
leaves some. The worst pins lie on the south edge's long nets, which run about 1,000 um under the
survivor banks between the west region and the slot at the sample delay, to and from the banks'
port 1 (addr1 and dout1 face the die's south edge), where no rows run. Before the ECO, run r56's
routed database read 147 pins over at ss_100C_1v60 on the ECO's extraction. One of the worst after
the ECO (an own ``report_check_types -max_slew`` on the ECO's routed database and its slow SPEF)::

    u_survivor/newer_step[12] (58, 437) -> place5730 -> place5729 -> place5728 (667, 431)
      -> wire7614 (641, 426) -[727 um]-> wire7613 (354, 15) -[92 um]-> wire7946 (294, 42)
      -[1,100 um]-> wire7612 (1350, 15) -[633 um]-> place5727 and survivor bank 3's port 1
    u_survivor/wire7612/A                   0.500    0.848   -0.348 (VIOLATED)

``wire7946`` is a repeater that the ECO's ``repair_design`` put on the 1,002 um net from
``wire7613`` to ``wire7612``, which had read under 0.5 ns before the ECO; legalisation set it at
(294, 42), behind its driver.

1. New buffers that legalisation moved more than 25 um taken out again (commit 3500453): 39
   buffers were taken out on run r56's database, and the ECO ended with 45 pins over (worst
   1.790 ns on survivor bank 2's din0[23]); on run r57's, with 19 (worst 0.801 ns,
   ``u_survivor/wire7543/A``), against 14 without it (worst 0.747 ns, ``u_survivor/wire7610/A``).
   Not kept (reverted before the release run).
2. A second round of the ECO on the first round's routed database (run r56): its repairs on the
   routed wires read no slew pin over, but after its own rerouting 59, and one net stayed over the
   antenna rule after three antenna rounds. Not kept.
3. Double-width wires: after its repairs the ECO gave a non-default rule of twice the width and
   spacing on met1 to met4 to the nets whose loads still read over 0.45 ns on the extracted wires,
   and routed them again (a copy of ``flow/scripts/eco/eco.tcl``, not committed; run r57's
   routed database). Five nets took the rule, and the ECO ended::

       eco: after, slow setup -0.388 hold 0.399, fast setup 4.899 hold 0.094, 24 slew and 0 capacitance violations

   Not kept: more slew pins and a setup miss.
4. met1 cut to 10% at global routing in the strip between the die's south edge and the survivor
   banks (``set_global_routing_region_adjustment`` over each flush macro's bottom strip, an
   uncommitted copy of ``flow/scripts/route/grt_setup.tcl``; run r57's placement and clock tree
   routed again, run t13). The first routing ended with no congested cell (4 before), and
   ``u_survivor/net7594`` ran 237 um on met1 in place of 1,196; but the routed database read 133
   slew pins before the ECO (81 in run r58) and the ECO ended with 15::

       eco: before, slow setup 0.581 hold 0.199, fast setup 4.307 hold 0.028, 133 slew and 4 capacitance violations
       eco: after, slow setup 0.626 hold 0.454, fast setup 4.776 hold 0.071, 15 slew and 0 capacitance violations

   Not kept.

The best of the five is the ECO as release 1.2 had it with the corridor fix alone: 14 pins over on
run r57's database, worst 0.747 ns at ``u_survivor/wire7610/A``. Of its 14 pins, 13 were already
slow on the routed database before the ECO (0.43 to 1.20 ns on its extraction); the other,
``u_bmu/_21460_/B``, read 0.134 ns before and 0.580 ns after: the ECO raised ``_21460_`` from nor2_1
to nor2_8 for the slew at its output, and its driver, the nor2_1 ``_21459_``, then drove eight
times the load (whether a later pass of the ECO read it over its threshold was not looked at). The wires that stay
slow run about 1,000 um along the strip between the die's south edge and the survivor banks,
where no repeater can stand, and they run there on met1, the highest-resistance layer with met2
(run r57's routed database, by layer)::

    u_survivor/net7594      met1 1,196 um, met2 325, met3 331, met4 251   (1.203 ns before the ECO)
    u_survivor/net7513      met1 992 um, met2 35                          (0.605 ns)
    u_sample_delay/net7681  met1 987 um, met2 30                          (0.662 ns)
    u_survivor/net7603      met1 1,002 um, met2 20                        (0.485 ns; 0.747 after)

So the remedy lies in the base's routing of that strip (its met3 and met4 are few tracks in
6.4 um, and the router fills met1 there) or in the floorplan (the banks' port 1 faces the south
edge), not in the ECO. With the spares the base sends more nets round the south row than release
1.2 did (after the ECO, 60 nets over 700 um in run r56's routed database, 24 in release 1.2's).
Neither was tried in this session.

Global routing of run r57
-------------------------

Run r57 is the base with the north channel's three clusters (commit cd6dd90, below), from run
r56's synthesis and floorplan stages, whose inputs are the same. Its first global routing stopped
on GRT-0116 after 100 extra iterations; the congested cells swung between one and five from the
40th iteration on (``congestion-40.rpt`` to ``congestion-100.rpt``: 2, 3, 1, 1, 1, 5, 4), one track
each, in the spine between survivor banks 3 and 0 (x 1000 to 1028 um, y 414 to 490 um) and at
(1304, 414)::

    violation type: Horizontal congestion
      comment: capacity:16 usage:17 overflow:1
      bbox = (1021.2000, 483.0000) - (1028.1000, 489.9000) on Layer -

The cell area in the spine between those banks was the same as in run r56 (13,888 against
13,942 um2 after the clock tree). Fix (commit b92f7e1, ``flow/scripts/route/grt_setup.tcl``): the
first routing is held to the bound of the later ones, at most 10 congested cells. Run r57's four routings
in the stage then read::

    grt_setup: routing left 4 congested cells (10 allowed)
    grt_setup: routing left 6 congested cells (10 allowed)
    grt_setup: routing left 3 congested cells (10 allowed)
    grt_setup: routing left 3 congested cells (10 allowed)
    [INFO DRT-0199]   Number of violations = 0.

Reach after ECO 1
-----------------

With the old pool (run r56), the ECO 1 edit's reach test failed the stage (exit 1)::

    eco1_edit: 47 spare cells of clusters n1, r0, r1, r2, r3, r4, r5, r6, r7, w5 used; touched registers with no whole free cluster within 250 um: u_regs/s_axi_rdata[20]$_SDFFCE_PN0P_
    eco1_edit: 1 touched registers have no whole free cluster within 250 um

Fix (commit cd6dd90): the north channel takes a cluster every 160 um at the segments' middles
(n0 at 452.6, n1 at 612.5, n2 at 772.4 um), and ECO 1 takes each read-back term where a whole
cluster stays within reach. On run r57's base::

    eco1_edit: 48 spare cells of clusters n2, r0, r1, r2, r3, r4, r5, r6, r7, w5 used; touched registers with no whole free cluster within 250 um: none

``scripts/spare_reach.py`` on run r57's final database: 2,367 registers, 22 clusters, PASS; with
the reach set to 100 um it failed (870 misses).

Tapped nets, trimmed nets and clock nets in ECO 1
-------------------------------------------------

Tapped nets keep their wires (``eco/eco1_route.py``): in the routing session the wires are the
net's own special wires and a tap pin on them joins a branch to the new loads. First attempt: the
global router routed no tapped net (0 guides), since it leaves a net with special wires alone; the
wires now stand on a special twin net for global routing and move back for detailed routing,
after which every tapped net was routed. Nets that lose pins keep their wires but for the
branches to the lost pins (``eco/trim_def.py``); a net whose wiring joins two kept pins only
through a lost pin's metal, or that would keep only its driver's via, is routed whole. On run
r57's base: 21 nets lose pins, 6 trimmed, 15 routed whole.

- With the tap at the nearest point of the wiring, two write data nets broke the antenna rule
  after the splice (``eco1_database: 2 antenna violations``; side area ratio on met3 767 and 832
  against 400 at ``spare_r0_nand1/B`` and ``spare_r3_nand1/B``): their taps stood on met3, which the
  parameter store's met4 pins collect. With the tap on met1 or met2 where the net has wire there,
  the antenna check passed, and ``eco/changed_masks.py`` on the spliced DEF against the base's::

      via3   kept          9 shapes before,      9 after
      met4   kept         28 shapes before,     28 after
      changed_masks: changed li1 mcon met1 via met2 via2 met3
      changed_masks: 452 clock nets, wires changed on 0: none

- Clock nets are never released. On run r56's base the routing found the D pin of
  ``spare_r0_ff0`` blocked by ``clknet_4_4__leaf_reg_clk_regs``; the edit then left that flip-flop,
  but the tie net of its cluster, released for a neighbour, met the same clock wire at the same
  pin in each of the three attempts, so the stage failed there. On run r57's base no clock net
  blocked. ``eco/changed_masks.py`` failed (exit 1) on a copy of the base's DEF with one clock
  segment moved by 0.46 um.
