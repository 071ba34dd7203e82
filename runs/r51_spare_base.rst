Run r51: the base with spare cells
==================================

Run r51 built the base of release 1.3, release 1.2 with 21 spare clusters, as its routed database holds (an earlier placement of the run held a 22nd at the core reset synchronizer: see doc/floorplan.rst, Spare cells), in a worktree of its
own, from release 1.2's synthesis and floorplan stages onward. It was restarted at the stage that
each fix changed. The spares are placed by ``flow/scripts/spare_cells.tcl`` after global
placement (see ``doc/floorplan.rst``, Spare cells).

Placement
---------

The first placement stood a reserve of eight clusters in two tiers at the register port and the
spine's clusters at the centroids of 365 um segments. Global routing then overflowed by 90 tracks
after 30 extra iterations::

    met1            107266         55893           52.11%             1 /  0 / 14
    met2            111710         56245           50.35%             0 /  3 / 30
    met3             98919         30258           30.59%             2 /  1 / 30
    met4             61125         19790           32.38%             0 /  1 / 16
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 59 congested cells, 30 stood at x 1,300 to 1,400 um, where the spine narrows at the sample
delay, and 17 over the parameter store's port 0 pins (y 890 um), next to the reserve's lower tier.
The spine's cluster s2 stood 35 um from that step. The reserve moved to the north channel's upper
rows in one row of eight, and the spine's clusters to the middle of each macro column.

The second routing still overflowed by 78 tracks, 20 of its 35 cells at the step. Within 70 um of
the step the placement held 6,170 um2 of cells, against 5,684 um2 in run r50, 423 um2 of them clock
buffers against 100 um2: the reversal buffer's gated tree had its root and two leaf buffers there.
The 100 um on each side of the step were capped at 20% for global placement
(``flow/scripts/floorplan.tcl``).

Global routing
--------------

The third routing's congested cells fell steadily over 30 extra iterations (234, 62, 23, 18, 11,
6 at every fifth), and ended with 38 tracks over. With 50 iterations two cells stayed from the
40th on, one track each, at the top edge of survivor bank 3 by its port pins and tie cells. A
lower met4 adjustment set in ``flow/scripts/route/grt_setup.tcl`` changed nothing: the router
reported the same met4 resources (61,125) and the same result, so the change was reverted. With
100 iterations, the number that the full routing after an incremental one already had, the first
routing ended without overflow after 54::

    met1            107136         60575           56.54%             0 /  0 /  0
    met2            111710         58500           52.37%             0 /  0 /  0
    met3             98919         32643           33.00%             0 /  0 /  0
    met4             61125         21372           34.96%             0 /  0 /  0

The flow's incremental routing after repair_design (370 cells resized, 389 buffers in 323 nets)
then ran for 20 minutes on one core without finishing; in run r50 it took 10 seconds. The flow's
incremental routings after its repairs became full routings with up to 100 iterations. The first
of them ended with two congested cells of one track each (x 1,021 um in the spine, and over the
parameter store's port 0 pins), which the stage stopped on. Since detailed routing clears such
cells, a routing after a repair may now leave up to 10 congested cells; the first routing must
still end without overflow.

Antenna repair
--------------

The antenna repair at global routing then ran 25 passes of about 30 seconds each without
finishing. A backtrace showed it in the incremental routing of the nets that it gave diodes
(``GlobalRouter::updateDirtyRoutes`` under ``repairAntennas``), which routes again while a cell
is congested. Neither ``grt::set_allow_congestion`` nor fewer congestion iterations ahead of the
command changed that, since ``repair_antennas`` sets the flag from its own arguments. It now runs
with ``-allow_congestion`` at global routing (``flow/scripts/route/antennas.tcl``) and after
detailed routing (``flow/scripts/route/drt_setup.tcl``). Two release candidates, started from an
empty build in clones at the commits before this fix and before the one ahead of it, were stopped
in the same step and are not recorded further.

ECO 1 trials on run r51's routed base
-------------------------------------

Run r51's detailed routing ended with no violation and one antenna net, and its routed database
(``5_3_fillcell.odb``, before the timing ECO) served for trials of ECO 1's layout scripts, each
run by hand into a scratch folder:

- The netlist change alone, on the clock tree's database: ``signoff run --only
  equiv,rtl,structure`` passed (6 of 6 equivalence items against the patched copy's synthesis);
  the same check on the unchanged base failed with 11 registers' next states different
  (``s_axi_rdata[8]``, ``[9]``, ``set_q[0..3]`` and 5 more), so it can fail.
- Routing below met4 stopped on GRT-0029: the parameter store's din0 and wmask0 pins are on met4.
  Three nets that the change taps (write data bits 16 and 19, the byte-2 strobe) run to those
  pins, so via3 and met4 change, and the [frozen] layers keep via4 and met5 only.
- With every other net held, the router left 10 to 13 violations on met1 after 64 iterations,
  each between a changed net and a held one at a pin that both reach. Releasing the held nets that
  the report names beside a changed net, in a second session, routed clean (4 nets released, one
  of them a reg_clk leaf net).
- The in_set wires to selects at the register port broke the antenna rule (side-area ratio 985 to
  1,560 on met3 against 400), and so did a read-back D wire of 400 um (3,640). The selects now
  stand in the nearest cluster within 160 um of a point between the set register and its in_set
  driver (cluster w5 takes three), and each read-back term in the nearest cluster that can make
  it. Jumpers (``repair_antennas -jumper_only``) break what the guides show. The ECO's nets were
  then clean; the one net left was the base's own survivor bank 2 pin, which the timing ECO repairs.
- LVS and the routing check found one short on met1 at (705.28, 906.95) um between a routed net
  and a held one: the database's wire path iterator leaves out RECT patches, so the held nets'
  patches were not held. They are read from the DEF now.
- The grid check found 143,072 supply pins on no net: a database read from DEF has no global
  connection rules. The ECO's database script adds the power grid script's rules.

With these fixes the trial passed routing, LVS, DRC, IR drop, grid, frozen (8 of 8; no cell added,
removed, moved or resized; 88 nets rerouted, the length of the script's list), equivalence and
slack at every corner (`signoff run --only routing,lvs,drc,frozen,grid,ir,slack,equiv`). Its
electrical and antenna failures were the routed base's own, before the timing ECO.
