Runs r38 to r40: the tree at its own stage, one ECO round, release 1.2
======================================================================

These runs build the release of the clock tree by region (runs r35 to r37,
``r35_clock_regions``) from an empty build, with the one-round ECO. Times are wall-clock times
on this machine with two runs side by side, eight flow threads each.

Run r38
-------

``make signoff`` of commit 271d7f2 from an empty build, at eight threads. The clock-tree database
matched trial Y4 and run r37. Global routing completed in 4 min 51 s: the first routing ended
without overflow (1,599,150 um), repair_design inserted 360 buffers in 342 nets, the incremental
routing after it stopped on GRT-0232 as in run r37, and the full reroute with up to 100 iterations
converged (1,624,542 um). The hold repair there inserted 50 buffers, and the antenna repair 147
jumpers and 1,267 diodes.

Detailed routing ended with no violation after 11 min 36 s. The stage's antenna repair after it
then stopped::

    [INFO GRT-0012] Found 47 antenna violations.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  ANTENNA_1303
    [ERROR DPL-0036] Detailed placement failed.

The repair legalises its diodes at the stock displacement limit of 100 rows, while every other
legalisation of the flow runs at the wider limit of ``flow/scripts/route/legalize.tcl`` (1,000
sites and 200 rows), because cells at pins over the macros have their nearest rows up to 150 rows
away. The routing stage never sourced that file.

Fix (commit f51ca2e): the routing stage's hook ``flow/scripts/route/drt_setup.tcl`` sources
``legalize.tcl`` and, when the antenna repair stops on DPL-0036, prints each diode that was not
legalised and legalises at the wider limit; the routing that follows the repair connects them. The
ECO sources the same file for its own antenna rounds.

Run r39
-------

``make signoff`` of commit 0f1d437 on branch ``unbuffer-west``: run r33's change (the placer's
buffers in the west region taken out at the end of global placement, and the finished placement
buffered once) on the tree of run r38, with the first global routing allowed 100 congestion
iterations. Trial V2 (run r36) had left 20 tracks of overflow after 30.

Global placement's hook removed 2,282 of the region's 2,310 placement buffers and kept 765 others;
the resizer then inserted 836 buffers in 548 nets and resized 436 cells. The region held 72.87% of
its rows after the clock tree, against 74.57% in run r38. The first global routing converged after
35 extra iterations (1,577,195 um). repair_design inserted 586 buffers in 654 nets (360 in run
r38), its incremental routing stopped on GRT-0232, and the full reroute with 100 iterations ended
with 42 tracks over::

    met3             98919         33656           34.02%             2 /  0 / 26
    met4             61125         21844           35.74%             1 /  1 / 16
    [ERROR GRT-0116] Global routing finished with congestion.

Trial W1 repeated the stage on run r39's clock-tree database at seven threads with the same
result, kept the database after the repair, and routed it in full with congestion allowed (62
tracks over). The congestion markers that this routing left in the database (category "Global
route - iter 5", 80 gcells) lie along the top edge of survivor bank 3 and its neighbours (y = 414 to
421 um, x = 700 to 1,345 um, vertical capacity 0 to 4 tracks), in the spine at x = 840 to 1,070
um, and along the parameter store's north edge (y = 890 to 897 um).

The area that the change takes out comes back at global routing. ``scripts/west_density_by_stage.tcl``
on trial W1's database after repair_design reads 75.33% (246,642 um2) for the region, with 4,900
um2 more logic area than after the clock tree (drivers upsized) and 2,143 um2 more buffers. Run
r38's global routing database reads 75.86%, of which 1,619 um2 are the antenna diodes and 181 um2
the hold cells added after repair_design, which leaves 75.31% at the same step. The placer's
buffers were doing work that the repair at global routing has to do again, with larger drivers and
wire buffers that the router cannot route. The path is closed: it gains nothing at global routing
and overflows there.

The ECO's re-encoding of misread wires
--------------------------------------

The ECO used to take the wires off every net with an extended end point ahead of its detailed
routing (about 1,400 nets, clock nets among them), since the router had stopped on DRT-1010,
"unsupported non-orthogonal wire", on some of them. The router reads a wire path by path and ends a
segment where the direction turns by looking at the next point, but only at plain points: at a
turn into an extended point it joins the first leg's start to the second leg's end, a diagonal.
``flow/scripts/eco/wire_turns.tcl`` reads each wire with an extended point both as the router does
and with the turn seen, and re-encodes only those whose readings differ, one path per segment, via
and patch, which is how the router writes its own routing. Each re-encoded wire is read again and
must give the same segments, or the net loses its wires as before. Each routing of the ECO then
reports how many nets it routed from no wires and how many others it changed.

Trial on the routed database of the flow's own small design (``gcd`` of the flow scripts, sky130hd,
504 nets): one net's wire rewritten with a turn into a point of extension 0 on met2 stopped
detailed routing::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(57.27, 62.05) end=(57.73, 58.65), layer met2 on net _119_/_048_

With the re-encoding first, the routing completed with no violation and changed the wires of 7 of
the 504 nets; on the unmodified database it also began with 7 violations and ended with none. ``make
test-wire-turns`` (CI) builds such nets on the kit's technology and checks the misreading, the
re-encoding, that other nets are left alone, and that a lossy re-encoding is caught.

Run r40
-------

``make signoff`` of commit f51ca2e from an empty build. The clock-tree and global routing results
matched run r38 (same log figures; the clock-tree database bit for bit). After detailed routing
(10 min 19 s, no violation), the antenna repair stopped on the same diode, and the wider
legalisation placed it, but the next check found the same 47 violations::

    drt_setup: ANTENNA_1303 of net net31 not legalised, at 1312660 942880 in database units
    drt_setup: repair_antennas stopped on DPL-0036, legalising at the wider limit
    [INFO ANT-0002] Found 47 net violations.
    drt_setup: ANTENNA_1414 of net net31 not legalised, at 1312660 942880 in database units

The repair stops inside its own legalisation, before it routes the diodes' nets again, so its
diodes never connect; each round inserted 56 more. The run was stopped in the stage.

net31 is the tie-off of survivor bank 0's clk1 pin, the idle port's clock, at the bank's top edge
(y = 918.5 um, at the core's top), from a conb_1 that stands below the bank at (1320.66, 505.92)
um. The routed net crosses the bank on met4; ``check_antennas -net net31`` on the routed database
(trial T2, below) read a side-area ratio of 462.53 against 400 on met4. The repair puts a diode
beside the gate, outside the die, and no row lies within 100 rows or 500 sites of it.

Fix (commit 8b4c513): when the repair stops on DPL-0036, ``flow/scripts/route/drt_setup.tcl``
takes the round's diodes out again and gives each net whose diode could not be legalised one diode
beside its driver, where rows are, with the net's wires taken off so that the stage's next routing
routes it to the new pin. Once the layers connect them, that diode protects the gate too. The
stage's next round repairs the other nets as usual.

Trials T2 to T6 and C1
----------------------

- T2: run r40's detailed routing repeated at eight threads and its database written ahead of the
  antenna repair (10 min 51 s).
- T3 and T4: the routing stage on T2's routed database with the fix. T3 added the driver's diode
  without taking the net's wires off; the router did not connect it and the next round stopped on
  the same net. T4 takes the wires off: the rounds found 47, 19, 1 and 0 violations, with 26 and
  1 diodes inserted in the second and third, and the stage completed (7 min 38 s).
- T5: the one-round ECO on T4's routed database, seven threads, 11 min. Before it, 217 pins were
  over the ECO's slew threshold at ss_100C_1v60 and the clock slew reached 0.784 ns there. The
  re-encoding found no misread wire at either of its routings, so every net kept its wires
  ahead of them (before the change the ECO took the wires off about 1,400 nets). It ended with
  six slew and two capacitance violations at ss_100C_1v60: two buf_1 repeaters that
  repair_design had put over the south macros, where no rows run, which legalisation set beside
  their driver and 750 um from their load (3.2 and 2.6 ns after routing), and survivor bank 3's
  din0[20] at 1.87 ns.
- On T4's routed database, six SRAM clock pins were over 150 ps at tt_025C_1v80, with every
  flip-flop and clock gate at or under 136 ps: survivor bank 3's clk0 at 0.626 ns, bank 1's and
  the sample delay's clk0 at 0.359 ns, bank 2's and bank 0's clk0 and the parameter store's clk1
  at 0.18 ns. The builder had hung the spine's six SRAM clock pins on two clkbuf_16 leaves, each
  driving three pins up to 500 um apart. The tree script split only leaves of flip-flop clock
  pins.
- C1: the clock tree on run r40's placement with the fix of commit c57f517 (leaves with macro
  clock pins split by place whatever their estimated slew, and the leaf moved beside the pins
  that it keeps). Both spine leaves split into two groups; on estimated wires no clock pin is
  over 120 ps at tt_025C_1v80, and the west region holds 74.57%, as in run r40. Global routing
  completed (wirelength 1,601,262 um after the full reroute).
- T6: the ECO of commit 8717cf8 on T4's routed database: after its repairs, the new and resized
  cells are legalised, every net is estimated from placement, and the drivers of loads still over
  0.45 ns are raised once more.

Run r42
-------

``make signoff`` from an empty build, started at commit c57f517 (the SRAM clock leaves split). The
ECO scripts were changed twice while its first stages ran, before its ECO stage read them
(commits 8717cf8 and 2c288c2); its stamps hold the scripts of commit 2c288c2. It took 40 min 27 s
to the sign-off summary (08:37:56 to 09:18:23): 5 min to placement, 1 min 32 s for the clock tree,
4 min 17 s for global routing, 14 min for detailed routing with the antenna rounds (43, then 2
violations), 7 min 6 s for the ECO and 8 min 13 s for the checks.

The ECO found 244 slew violations at ss_100C_1v60 on the routed database, and clock-pin slew up
to 0.242 ns there. It buffered 9 SRAM read pins, raised 38 drivers and buffered 5, inserted 52
hold cells (32 buf_1), buffered 14 more drivers at their slow loads, and raised 2 on placement
estimates. Its detailed routing re-encoded no wire, routed 311 nets that had none, and changed
the wires of 186 others (6 clock nets); one antenna round repaired 11 nets.

``signoff run``: **SIGNOFF FAIL, 28 passed; failed: clocks, electrical**. Setup at ss, hold at
all three corners, antennas, routing, DRC, LVS, equivalence, power and the benches pass. Of the
project's checks, scan shift, the four-state reset and both cell-list checks pass; the floorplan
check fails on the west region, 76.0% (over 0.76 by less than 0.05 points), and the clock skew
check fails::

    core_clk registers                   2252 pins  min  3794.5  mean  3999.7  max  5122.1  spread 1327.6 ps
    FAIL east output registers          mean  -150.9 ps from the core_clk registers (150 at most), spread  293.9 ps
    FAIL skew within core_clk           spread 1327.6 ps over its registers (500 at most)

The sign-off's own figures: slew over 0.5 ns on 48 pins at ss_100C_1v60, 17 at tt_025C_1v80 and
8 at ff_n40C_1v95, worst ``clock_split_clock_copy_3/A`` at 1.652 ns at ss; clock-pin slew at
tt_025C_1v80 153.5 ps on 3 of 2,367 pins; port skew in mode shift 1.25 ns against 1.2 at ss.

Cause: the clock tree's upper nets. The spine's root net, a clkbuf_16 at (891.9, 467.8) um with
four buffers up to 490 um away, read 0.42 ns at ss_100C_1v60 on the clock tree stage's estimate
and 1.10 ns on the ECO's extraction; a reversal-buffer branch net 0.35 and 1.34 ns. The estimate
takes clock wires as met3 (the platform's ``set_wire_rc -clock -layer met3``). Routed, the spine's
root net holds 2,645 um of wire, 1,040 um of it on met1 and met2, and the branch 3,769 um, 591 on
met1 and met2; over all 533 clock nets the wire is 20.1 mm on met1, 22.2 on met2, 20.3 on met3
and 11.6 on met4, and met1 and met2 have 5.7 times met3's resistance. Both nets also carry three
antenna diodes each. The clock layer range met3 to met4 is set at the floorplan (the platform's
``fastroute.tcl``); setting it again at global routing (trial G1) gave the same routing, since the
router applies it only to clock nets that drive no leaf cell. Whether it takes a diode for a leaf
was not checked; the clock nets' guides on run r42's global routing database run 45.7 mm on met1
and 35.8 mm on met2 (long sides of the guide boxes).

Trials K1, A1 and C2, and run r43
---------------------------------

- K1: the clock tree on run r42's placement with clock wires estimated as the layer mix that
  they routed on in run r42 (resistance 5.76e-4 kohm/um and capacitance 1.69e-4 pF/um, from
  the platform's per-layer figures weighted by the clock wire on each layer), then global and
  detailed routing at seven threads. After detailed routing, on the routed wires extracted, no
  flip-flop or clock gate clock pin was over 150 ps at tt_025C_1v80 (worst 142.5 ps), and the
  reversal-buffer branch was no longer over the limit. The spine's root net still read 0.98 ns
  at ss_100C_1v60 at the SRAM leaves' copies, which hang on it 490 um from its driver.
- A1: global routing on run r42's clock tree with the antenna repair's margin at 10% instead of
  30%: 289 violations instead of 518, 79 jumpers and 655 diodes instead of 147 and 1,221; the
  west region held 75.54% against 75.83%.
- Run r43, ``make signoff`` of commit 1a6f897 (K1 and A1 in the flow, and the ECO's slew buffers
  halfway between driver and loads) from an empty build: the clock tree held the west region at
  74.30%, global routing at 75.25% with 11 hold buffers and 613 diodes. After detailed routing
  the antenna repair stopped on net31 in each of its five rounds; one diode beside the driver a
  round left net31 at a met4 side-area ratio of 10,635 against 3,469 (it ran 398 um on met4,
  where runs r40 and r42 ran it on met2), and the round's other diodes, taken out each time,
  left 11 nets over the rules. The ECO found 59 slew violations at ss_100C_1v60 on the routed
  wires (244 in run r42) and clock-pin slew up to 0.211 ns there, and then stopped in its pass
  on placement estimates::

      eco: u_survivor/wire7614 raised from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_16 for slew
      [ERROR EST-0104] inconsistent parasitics state

- C2: the clock tree with repeaters halfway to the far loads of long clock nets (more than
  300 um from their driver, grouped within 250 um), only on nets driven by the tree's own
  cells: 20 repeaters on 14 nets, among them the spine's root net (two) and the west tree's
  root net (two). On estimated wires with the layer mix no clock net is over 0.5 ns at
  ss_100C_1v60; the west region holds 74.44%.

Fixes for run r44 (commit 91ec8e6): C2's repeaters in the clock tree stage; the antenna repair
keeps the round's legal diodes, reconnects their nets under incremental global routing and
takes their wires off, and gives a net with an unreachable gate twice as many diodes beside its
driver as the time before; the ECO's pass on placement estimates only raises drivers.

Run r44
-------

``make signoff`` from an empty build started at commit 91ec8e6 (C2's repeaters, the kept diodes
and the doubled driver diodes); the routing stage read the antenna hook of commit b3641a4 (the
driver diodes' names made unique after trial T8 stopped on a taken name) and the ECO that of
commit f26399b (driver diodes counted from the side-area ratio). The clock tree put 20 repeaters
on 14 clock nets, global routing converged in its first routing (1,600,296 um) with 337 repair
buffers, 6 hold buffers and 543 diodes, and the west region held 75.40%. After detailed routing
the antenna repair found 38 violations, stopped once on net31, kept 61 diodes and routed again,
and the later rounds found 3, 1, 1 and 1; the stage ended with no antenna violation.

The ECO found 100 slew violations at ss_100C_1v60 on the routed wires, and clock-pin slew up to
0.203 ns there. Its first routing re-encoded no wire, routed 195 nets that had none and changed
116 others (7 clock nets, net31 among them). Its antenna check then found 2 nets over the rules;
the repair, with a 30% margin on the ratio, took 199 nets for violations and the global router
stopped::

    [INFO GRT-0012] Found 199 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

Fix (commit d4a4f10): the ECO's antenna rounds repair without a margin, as the routing stage's
rounds after detailed routing do; the wires are routed, and each round routes again.

Run r45
-------

``make signoff`` of commit d4a4f10 from an empty build, in 44 min 41 s to the summary (10:39:03 to
11:23:44). The routing
stage's antenna repair stopped once on net31 (side-area ratio 11,306 against 400 with no diode),
put two diodes beside its driver and kept the round's other diodes; later rounds found 3, 1 and 1
violations and the stage ended with none. The ECO found 100 slew violations at ss_100C_1v60 and
ended with 3 on its own extraction; its antenna round took 5 nets to none.

On the routed database before the ECO (``5_3_fillcell.odb`` with the ECO's extraction): no clock
pin over 150 ps at tt_025C_1v80 (worst 134.3 ps of 2,397 pins, flip-flops, clock gates and SRAM
clock pins), and ``scripts/clock_skew.tcl`` at ss_100C_1v60: core_clk registers spread 1,029.0 ps,
west input registers 192.7 ps early of core_clk's mean, trees' means 37.3 ps apart. The ECO added
no clock-tree cell and changed no clock net's pins (both databases compared); it raised ten data
buffers into or out of the clkbuf family.

``signoff run``: SIGNOFF FAIL on placement, LVS, routing, macros, DRC and electrical. The final
database held 25 overlapping cells and one cell over the parameter store's edge, each a cell that
the ECO had resized, and the overlaps gave li1 shorts, the DRC markers and one LVS short. The
routed database held 26,791 cells FIRM (run r44's as well, none in run r42's), which no
legalisation moves: a fresh ``detailed_placement`` on the final database moved nothing and left
the same 25 overlaps. The antenna repair that stopped in the routing stage had left them so; run
r42's routing stage, where it never stopped, left none.

Fix (commits f3f9eab and 20098a6): after a stopped repair the hook sets every FIRM cell back to
PLACED (the flow sets none FIRM), and the ECO stops when its input holds a FIRM cell.

Run r46 and trial T12
---------------------

``make signoff`` from an empty build, started at commit f3f9eab; the antenna hook changed at
20098a6 (every FIRM cell back to PLACED) before any stage read it, so the run is that of 20098a6.
Through detailed routing it repeated run r45: the routing stage's antenna repair stopped once on
net31, set 26,793 cells back from FIRM to PLACED, put two diodes beside net31's driver and kept
61 others, and ended with no violation. On its routed database the west region holds 75.41%.

The ECO found 100 slew violations at ss_100C_1v60, routed its changes (199 nets routed that had
no wires, 120 others changed, 10 of them clock nets), found 6 nets over the antenna rules, and the
global router's repair stopped the stage::

    [INFO GRT-0012] Found 6 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

Run r44's ECO stopped the same way (199 nets at a 30% margin). Trial T10 (run r44's routed
database, no margin) and run r45's ECO (cells FIRM) ran the same repair to no violation. Trial
T12 ran the ECO on run r46's routed database with a change that gave nets whose violating gates
are macro pins their diodes beside the driver first: the check listed none, the first violating
net was ``u_acs/_0275_`` at a flip-flop that the ECO had resized (sdfxtp_2 to sdfxtp_4), and the
repair stopped on the same signal. The change was not kept. The cause is not found: the crash
comes with the cells PLACED after the stopped routing-stage repair (runs r44 and r46) and not
with them FIRM (run r45) or in runs where the routing-stage repair never stopped (run r42).

Trials T13 to T15: the ECO's antenna repair, and its rerouted nets
------------------------------------------------------------------

All three on run r46's routed database (``5_3_fillcell.odb``, commit 20098a6), with the ECO's
scripts run directly (``openroad -threads 8 flow/scripts/eco/run_eco.tcl``, the stage's
environment).

Trial T13, the crash. The ECO, with its database written ahead of the antenna round, stopped as in
run r46; the written database, read in a new session, stopped the stock ``repair_antennas`` in
7 s, with its cells PLACED or all set FIRM alike, so the FIRM cells of runs r44 and r45 were not
the cause. The repair names its diodes ``ANTENNA_<n>`` and, in a new session, counts on from the
number of such names in the database. The routing stage's hook had taken out the diodes it could
not legalise, so the database held 643 such names running up to ``ANTENNA_654``, and the first
new name was taken. With every earlier diode renamed the repair ran and named its 14 diodes
``ANTENNA_1`` to ``ANTENNA_14``; with the 11 highest-numbered renamed into the gaps it named them
``ANTENNA_644`` to ``ANTENNA_657`` and ran. Run r45's ECO repaired without a stop because run r45's
routing stage had taken none out.

Fix (commit 0dcb9a4, moved in 3fede1d): ``flow/scripts/route/drt_setup.tcl`` renames the
highest-numbered diodes into the gaps, so that the names run from 1 to their count.

Trial T14, the repair in the ECO's session. With the names closed up, the repair in the ECO's own
session inserted 14 diodes, but three of their nets had no guides to the new pins and detailed
routing stopped::

    Error: u_survivor/u_bank2.dout0\[24\] 2 pin not visited #guides = 25
    Error: u_survivor/net7797 4 pin not visited #guides = 63
    Error: u_survivor/net5346 1 pin not visited #guides = 89
    [ERROR DRT-0206] checkConnectivity error.

On the same database written and read again in a new session, the repair and a detailed routing
completed. Fix (commit 8671ef5): the ECO writes its routed database and runs the antenna rounds,
the fill and its final report in a session of their own (``flow/scripts/eco/antenna_round.tcl``);
the detailed-routing wrapper moved to ``eco/routing.tcl`` and the timing set-up to
``eco/timing_setup.tcl``. The ECO then ran to its end: antenna round 1, 6 nets over the rules,
0 after; but ``eco: after`` read 21 slew and 1 capacitance violations at ss_100C_1v60, where its
pass on placement estimates had read none. The worst::

    u_survivor/place5700/A                  0.50    2.06   -1.56 (VIOLATED)
    u_survivor/place5701/X                  0.50    1.78   -1.28 (VIOLATED)
    ANTENNA_295/DIODE                       0.50    1.26   -0.76 (VIOLATED)
    u_survivor/u_bank3.u_sram/din0[27]      0.50    1.04   -0.54 (VIOLATED)

Trial T15, the rerouted nets' guides. ``u_survivor/net5693`` runs 321 um along the channel
between the north and south SRAM rows, from ``place5701`` (buf_4) to ``place5700``, which the ECO
had raised to buf_16. Its wire read 74 fF before the ECO and 404 fF after it, with the same pins.
The incremental global routing had given it 123 guides reaching 942 um past its pins: down the
10 um slot between survivor bank 3 and the delay memory, and along the die's south edge under the
macros. Six rerouted nets had guides 486 to 943 um past their pins, and each of the 21 slew pins
lay on one of them. Run r46's routing stage had routed the same net straight along the channel
(7 guides). Setting the routing stage's layer range and adjustments ahead of the incremental
routing gave the same guides. The routed nets fill the channel, and in the ECO's session the
incremental router, which runs no congestion iterations, found it full.

Fix (commit 3fede1d): after the incremental routing, every net without wires whose guides reach
more than 20 routing cells (138 um) past its pins' box gets one guide per layer, li1 to met4, on
that box widened by one cell (``flow/scripts/eco/corridor_guides.tcl``); the detailed router routes
it there and moves neighbours where it must. On the trial's database the six nets routed at 69 to
147 fF (``u_survivor/net5693``: 69 fF), detailed routing ended with no violation, and the ECO's
final report read::

    eco: antenna round 1, 6 nets over the rules before it, 0 after
    eco: after, slow setup 1.254 hold 0.341, fast setup 4.605 hold 0.099, 0 slew and 0 capacitance violations

Run r47
-------

``make signoff`` of commit 0dcb9a4 from an empty build, with the diode names closed up ahead of
each repair. The routing stage stopped after its first antenna round::

    [ERROR DRT-0297] inst ANTENNA_605 not found in db

The detailed router keeps the instances by name, and a diode renamed after it had read the design
was lost to it. Fix (commit 3fede1d): the names are closed up once, as ``drt_setup.tcl`` is
sourced at the start of a session, ahead of any detailed routing. Within one session the repair
counts on from its own last name (run r46's routing stage repaired after taking diodes out).

Run r48
-------

``make signoff`` of commit 3fede1d from an empty build, in 46 min 9 s to the summary. Through
detailed routing it repeated run r46 (the same antenna stop on net31, the same 26,793 cells set
back to PLACED, the same routed database); the ECO gave the same six nets guides on their pins'
box and ended::

    eco: antenna round 1, 6 nets over the rules before it, 0 after
    eco: after, slow setup 1.254 hold 0.341, fast setup 4.605 hold 0.099, 0 slew and 0 capacitance violations

``signoff run``: SIGNOFF FAIL, 28 passed, failed on the record alone, open on electrical::

    fail slew/func/ss_100C_1v60: 14 pins over; worst ANTENNA_247/DIODE 0.5136 ns (at most 0.5)
    fail power_mw: 68.404, recorded as 70.109 (within 1.4)

Placement, DRC, LVS, routing, antennas, macros, setup (+1.114 ns at ss), hold (+0.071 ns),
clocks and every other check passed. The project's checks passed but for the clock skew report,
listed: core_clk registers spread 1,016.6 ps at ss_100C_1v60, west input registers 194.7 ps early;
the west region held 75.5% (floorplan check). The 14 slew pins lie on two nets of repeaters that
the ECO's ``repair_design`` created: ``net7793``, from ``wire7801`` (buf_6) over 548 um to the
enable of ``u_tables/g_entry[10].u_gate`` with 11 diodes (0.5136 ns), and ``u_survivor/net7796``,
from ``u_survivor/wire7804`` (raised to buf_16 on placement estimates) over 957 um (0.506 ns).
The ECO had read both at 0.45 ns or less on placement estimates. The power figure, 2.4% under the
record of release 1.1, fails the record check until the record is renewed.

Fix (commit 6a86e6f): the ECO's ``repair_design`` aims at 80% of the slew and capacitance limits,
as the repair at global routing does (SLEW_MARGIN 20), and its pass on placement estimates raises
drivers of loads over 0.40 ns.

Trial T16: the ECO with margins, on run r48's routed database
-------------------------------------------------------------

``make signoff`` in run r48's build after commit 6a86e6f, so that the ECO and the stages after it
ran again on run r48's routed database. With ``repair_design`` at 80% of the limits the ECO routed
522 nets without wires (199 in run r48) and changed the wires of 320 others (13 of them clock
nets); one net got guides on its pins' box, and the antenna rounds took 14 nets to none in three
rounds. Its final report read no slew violation; ``signoff run``: SIGNOFF FAIL, 28 passed, failed on
the record (power 68.456 mW against 70.109), open on electrical::

    fail slew/func/ss_100C_1v60: 16 pins over; worst ANTENNA_226/DIODE 0.5022 ns (at most 0.5)

All 16 pins lie on ``u_tables/net4842``, from ``u_tables/place4850`` over 624 um to the enable of
``u_tables/g_entry[1].u_gate`` with 15 diodes. ``repair_design`` had raised the driver from buf_6
to buf_8, and the net was routed again. On the same wires the ECO's extraction read 0.451 ns and
the sign-off 0.502 ns: the ECO extracted both corners with the platform's one rule file
(``rcx_patterns.rules``), and the sign-off extracts ss_100C_1v60 with the kit's maximum rules
(``rules.openrcx.sky130A.max.calibre``). With those rules the ECO's extraction read 0.5019 ns on
the pin, and the sign-off 0.50193.

Fix (commit 52ccbcd): the ECO extracts the slow corner with the kit's maximum rules and the fast
corner with its minimum rules, and reads each SPEF for its corner. On run r48's routed database
its first report then read setup +1.117 ns at ss (sign-off +1.114 ns in run r48), where it had read
+1.256 ns, and 126 slew pins over where it had read 100.

Trial T17: the ECO with each corner's extraction, on run r48's routed database
------------------------------------------------------------------------------

``make signoff`` in run r48's build at commit 52ccbcd (the ECO and the stages after it ran
again). The ECO's first report read 126 slew pins over at ss_100C_1v60 on the kit's maximum rules;
it routed 788 nets without wires and changed the wires of 453 others (14 of them clock nets), gave
nine nets guides on their pins' box, and took 24 antenna nets to none in two rounds::

    eco: before, slow setup 1.117 hold 0.275, fast setup 4.644 hold 0.044, 126 slew and 0 capacitance violations
    eco: after, slow setup 1.104 hold 0.351, fast setup 4.646 hold 0.095, 0 slew and 0 capacitance violations

``signoff run``: SIGNOFF FAIL, 28 passed; electrical passed every item (no slew, capacitance or
fanout pin over at any corner), and failed only because ``signoff/pending`` still listed it; the
record failed on the power figure alone (68.513 mW against release 1.1's 70.109). Setup +1.104 ns
at ss, hold +0.095 ns. Project checks: scan shift, four-state reset, floorplan (west region 75.8%)
and the cell lists passed; the clock skew report failed as listed (core_clk spread 1,010.8 ps,
west input registers 195.4 ps early). ``scripts/count_cells.tcl``: 27,053 cells, 282,067 um2
without taps; 124 hold delay cells (1,241 um2); 846 cells of the clock families (13,373 um2).

The electrical row came out of ``signoff/pending`` (commit fadf494), and ``signoff run --record``
on this database renewed ``runs/signoff.csv`` ahead of the release run.

Run r49
-------

``make signoff`` of commit 6a86e6f from an empty build, started beside trial T16's ECO. It was
stopped in its routing stage once trial T16 showed the ECO's extraction reading under the
sign-off's (commit 52ccbcd), since its ECO would have run the superseded scripts. It decided
nothing and left no figure.

Run r50: release 1.2
--------------------

``make signoff`` from an empty build, started at commit 52ccbcd (14:34:57 to 15:36:56, 61 min 59 s
to the summary, at eight threads beside trial T17 and its record run for its first half hour).
Before its ECO stage read any file the run's checkout moved to commit c1a4af4, which changed only
``runs/``, the renewed ``runs/signoff.csv`` and ``signoff/pending`` (the electrical row out); no
flow input differs, so the run is that of c1a4af4. Through detailed routing it repeated runs r46
and r48; its ECO printed the same 81 report lines (``eco:`` and ``corridor_guides:``) as trial T17's::

    eco: before, slow setup 1.117 hold 0.275, fast setup 4.644 hold 0.044, 126 slew and 0 capacitance violations
    corridor_guides: 9 nets routed on their pins' box
    eco: antenna round 1, 24 nets over the rules before it, 5 after
    eco: antenna round 2, 5 nets over the rules before it, 0 after
    eco: after, slow setup 1.104 hold 0.351, fast setup 4.646 hold 0.095, 0 slew and 0 capacitance violations

Stage times: about 4 min to placement, 1 min 38 s for the clock tree, 4 min 1 s for global
routing (no overflow), 26 min 51 s for detailed routing with its antenna rounds (no violation),
16 min 11 s for the ECO, 8 min 42 s for the final stage, the GDS and the checks.

Summary (``build/signoff_run/summary.txt``)::

    PASS signoff                 build/signoff_run/signoff.log
    PASS scan_shift               14 s  build/signoff_run/scan_shift.log
    PASS xcheck                    1 s  build/signoff_run/xcheck.log
    PASS floorplan                 3 s  build/signoff_run/floorplan.log
    OPEN clock_skew                7 s  build/signoff_run/clock_skew.log
    PASS cell_list_netlist         0 s  build/signoff_run/cell_list_netlist.log
    PASS cell_list_gds             4 s  build/signoff_run/cell_list_gds.log
    SIGNOFF RUN DONE: every miss is listed in signoff/pending

``signoff run``: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and faults not applicable); the
record check compared the run's figures with trial T17's record and found them within 2%. Setup
+1.104 ns at ss_100C_1v60; hold +0.353, +0.162 and +0.095 ns at ss, tt and ff; no slew,
capacitance or fanout pin over at any corner (worst slew 0.434 ns at ss, an SRAM address pin);
clock slew at tt 133.3 ps at most over 2,367 pins; port skew of core_clk 0.350, 0.191 and 0.124 ns;
no antenna net; DRC clean and LVS matched; IR drop 0.039%; power 68.51 mW at the workload.
Excerpt in ``runs/r50_signoff_excerpt.txt``.

Then, on the same database: ``signoff run signoff/vd_slice.toml --release`` (its own output folder):
SIGNOFF PASS, 30 passed. ``make views`` wrote the views and read them back with every check passing,
``make views-doc RUN=r50`` regenerated the tables of the integration notes, and
``make test-views-check`` caught every broken copy (``runs/r50_handoff_views.txt``).
``signoff run signoff/vd_slice.toml --record`` (SIGNOFF PASS, 29 passed, the record not compared)
wrote this run's figures to ``runs/signoff.csv``; they equal trial T17's record, so the file did not
change.

Measured on the routed database before the ECO (``5_3_fillcell.odb``): west region 75.41%
(``scripts/west_density_by_stage.tcl``); clock pins at tt_025C_1v80 with the kit's nominal rules,
2,397 pins, none over 150 ps, worst 134.2 ps (``scripts/clock_pin_slew.tcl``); with the kit's
maximum rules at ss_100C_1v60, ``scripts/clock_skew.tcl`` reads a spread of 983.7 ps within
core_clk's registers, the trees' means +106.6 ps apart and the west input registers 187.9 ps early.
The ECO against that database (``scripts/eco_clock_compare.tcl``): 536 clock nets before and after,
no clock-family cell added, 67 data buffers resized into or within the clkbuf family, all driving
signal nets, and one clock net with other pins, ``net49``, the tie-off of survivor bank 2's idle
clk1 pin, whose 48 diodes kept their cells and 11 of them took other names when the diode names
were closed up.

In the final database (``scripts/count_cells.tcl``): 27,053 cells, 282,067 um2 without taps; 124
hold delay cells (1,241 um2); 846 cells of the clock families (13,373 um2). Floorplan check: west
region 75.8%. ``scripts/clock_skew.tcl`` on the flow's final extraction: spread 1,010.8 ps within
core_clk's registers (open, listed), west input registers 195.4 ps early (open, listed), trees
+51.7 ps, east output registers +33.2 ps, register port groups within 6.1 ps of reg_clk's mean.
Picture: ``doc/images/vd_slice_final_r50.png``.

Against release 1.1 (run r27)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r27 (release 1.1)
     - Run r50 (release 1.2)
   * - standard-cell area without taps
     - 288,518 um2
     - 282,067 um2
   * - power at the workload, tt_025C_1v80
     - 70.4 mW
     - 68.51 mW
   * - west region density (floorplan check)
     - 77.0%
     - 75.8%
   * - core_clk spread at ss_100C_1v60 (``scripts/clock_skew.tcl``)
     - 1,526.7 ps
     - 1,010.8 ps
   * - hold delay cells
     - 441 cells, 4,414 um2
     - 124 cells, 1,241 um2
   * - cells of the clock families (by master)
     - 755 cells, 15,425 um2
     - 846 cells, 13,373 um2
   * - ECO
     - three rounds, 143 min (run r28)
     - one round, 16 min 11 s
   * - ``make signoff`` from an empty build
     - 3 h 42 min (run r28)
     - 61 min 59 s
