Runs r29 to r34: the west region's density
==========================================

Run r27's final database holds 76.98% of the west region's rows against the 76% that
``doc/floorplan.rst`` derives (own floorplan check, ``floorplan`` row in ``signoff/pending``).
``scripts/west_density_by_stage.tcl`` split that area by stage and cell kind: 71.88% after
placement, of which 23,247 um2 were buffers, 74.49% after the clock tree, 75.71% after detailed
routing, and 4,163 um2 (1.27 points) more from the ECO's three rounds. These runs try to take the
area out at its causes, each judged at placement or global routing before any detailed routing.
All figures below are the tool's own lines or ``scripts/west_density_by_stage.tcl`` on the
run's databases; ``runs/r29_west_density_excerpt.txt`` holds the tool lines. Each run's change
stands in ``runs/r29_west_density_patches/`` as a patch against commit 9b32865 (``git apply``);
none of them is in the flow.

Where the buffers come from
---------------------------

The global placer runs two timing-driven iterations, and each runs repair_design on the
placement of its moment and keeps what it inserts (``keep resizer changes at: 1``):

.. code-block:: text

   [INFO GPL-0101]    Iter: 276, overflow: 0.624, keep resizer changes at: 1, HPWL: 793042085
   [INFO RSZ-0038] Inserted 1071 buffers in 567 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 14633.119 um^2 (+5.90%)
   [INFO GPL-0101]    Iter: 598, overflow: 0.194, keep resizer changes at: 1, HPWL: 960726624
   [INFO RSZ-0038] Inserted 677 buffers in 583 nets.
   [INFO GPL-1013] Total timing-driven delta area: 19858.38 (+8.01%)

After global placement the database holds 2,943 buffers named ``place*``; 2,310 of them stand in
the west region. The first iteration's buffers were sized for wires of a placement at an overflow
of 0.62, which had not yet spread. repair_design after global placement (``3_4_place_resized``)
then added only 366 buffers, so nearly all the region's buffers are the placer's.

Run r29: every timing-driven iteration virtual
----------------------------------------------

Change: ``GPL_KEEP_OVERFLOW = 0`` (``-keep_resize_below_overflow 0``), so that both iterations
undo their repairs and only ``3_4_place_resized`` buffers, on the finished placement. Commit
9b32865 otherwise; eight threads; stopped at global routing.

- The placement changed: 948 placer iterations against 643, 499 s against 209 s, and a final
  detailed-placement HPWL of 1,034,131 um against 952,697 um in run r27 (horizontal 573,835
  against 494,177).
- repair_design after placement found 1,074 slew, 22 fanout and 145 capacitance violations and
  inserted 1,872 buffers in 1,106 nets.
- West region: 70.74% after placement (buffers 20,697 um2), 73.36% after the clock tree.
- Global routing overflowed: 1,969 tracks (met1 643, met2 697, met3 462, met4 167), total
  wirelength 1,921,857 um against 1,600,013 um in run r27, ``GRT-0116``. The congestion report
  lists 1,791 gcells with 1,839 tracks of overflow; 1,536 of those tracks lie east of the west
  region in gcells of zero capacity, and the nets there are mostly the survivor banks' and the
  sample delay's.

Verdict: rejected at global routing. The buffers that the placer keeps also steer it; without them
its last iterations place an unbuffered netlist whose nets cross the macros.

Run r30: only the second iteration kept
---------------------------------------

Change: ``GPL_KEEP_OVERFLOW = 0.3``, so that the first iteration (at 0.62) is undone and the
second (at 0.19) kept, and the placer still places the kept buffers. Stopped during the clock
tree, because the placement was already worse than run r27's:

- The second iteration inserted 1,772 buffers (it now found every violation that the first had
  repaired in run r27), and the total timing-driven delta area was 22,284 um2 (+8.99%) against
  19,858 um2. repair_design after placement added 448 buffers.
- Final detailed-placement HPWL 1,043,467 um; west region 72.46% after placement (buffers 23,978
  um2) against 71.88%.

Verdict: rejected at placement.

Run r31: hold delay cells sized to the need (ECO only)
------------------------------------------------------

Change: ``flow/scripts/eco/hold_delays.tcl`` puts a buf_1 (3.75 um2) instead of a dlygate4sd3_1
(10.01 um2) ahead of a pin that misses the round's hold margin by 0.03 ns or less; at
ff_n40C_1v95 a buf_1 delays 33 to 51 ps into 0.5 to 3.5 fF and a dlygate4sd3_1 350 to 372 ps. On
run r27's first-round database with its own extraction, 49 of the 115 endpoints under the second
round's 0.1 ns missed it by 40 ps or less, nearly all of them scan inputs. The three ECO rounds ran
by hand with the stage's command at four threads, from run r27's routed database (the ECO's
input), beside the other runs.

The three rounds ran from 21:20 to 23:55. Their ``eco: after`` lines, on the ECO's own
extraction (run r28's in brackets):

- first round: 27 cells from the script's delay step, all buf_1 (26 dlygate4sd3_1); setup +1.151 ns, hold +0.031 ns at
  the slow and -0.156 ns at the fast corner, 37 slew and 1 capacitance pins (82 and 0);
- second round: 90 cells, 47 of them buf_1 (82); +1.264 / +0.451, +0.076 ns, 5 slew pins (15);
- third round: 12 cells, all buf_1; +1.261 / +0.450, +0.103 ns, 1 slew pin (0), and detailed
  routing at 0 violations.

West region (um2; run r27's final database in brackets): 76.54% after the first round, 76.81%
after the second and 76.83% after the third (76.98%); delay cells 2,332 (3,003), buffers 24,679
(24,415), clock cells 9,077 (9,128). The sizing takes 0.15 points out of the region. The one slew
pin that the third round leaves on its own extraction would be a fourth round's work. The rounds
ran by hand, outside ``make signoff``, so this database was not signed off; run r34 takes the same
change through ``make signoff`` at the flow's eight threads.

Run r32: the placer's buffers taken out after global placement
--------------------------------------------------------------

Change: ``flow/scripts/unbuffer_placed.tcl``, sourced at the end of global placement
(``flow/scripts/post_global_place.tcl``, the flow's POST_GLOBAL_PLACE_TCL hook, before the caps are
lifted), removes every buffer named ``place*`` with remove_buffers, the port buffers and all other
buffers marked dont-touch for the call; ``3_4_place_resized`` then buffers the finished placement.
The placer's own run is run r27's. A trial on run r27's global placement database in a session of
its own, with the same commands, inserted the same 1,201 buffers and gave 70.24% after detailed
placement. ``make signoff`` from an empty
build at eight threads, with the ECO change of run r31; it stopped at global routing.

- 2,941 of 2,943 placement buffers removed; repair_design then found 584 slew, 22 fanout and 132
  capacitance violations and inserted 1,201 buffers in 686 nets. Final detailed-placement HPWL
  928,797 um (run r27: 952,697).
- West region: 70.23% after placement (buffers 16,567 um2), 72.84% after the clock tree (201 hold
  buffers at the clock tree's repair against 218).
- Global routing ended with 74 tracks of overflow (met1 2, met2 4, met3 62, met4 6), ``GRT-0116``,
  total wirelength 1,534,939 um. The last eight overflowing gcells lie along the parameter
  store's north edge (y = 890 um, x = 366 to 587 um; register port nets, the parameter store's
  port 0 and reg_clk tree nets) and along the spine's south edge (y = 414 um). The count fell from
  48 gcells at the fifth extra iteration to 9 at the twentieth and 8 at the thirtieth.
- With 60 extra iterations instead of 30 (the same clock-tree database, global routing only) it
  still ended with 76 tracks (wirelength 1,554,266 um).

Verdict: rejected at global routing. The north channel and the spine's south edge, which routed
with run r27's buffers, do not route with the buffers of the finished placement.

Run r33: the placer's buffers taken out in the west region only
---------------------------------------------------------------

Change: as run r32, but only the placement buffers that lie wholly in the west region are taken
out, since only there does a density bound bind; the spine, the channels and the north edge keep
run r27's buffers. The build started from run r32's synthesis and floorplan, whose inputs are the
same; eight threads.

- 2,282 of the 2,310 placement buffers in the west region removed; repair_design then found 444
  slew, 22 fanout and 124 capacitance violations and inserted 836 buffers in 548 nets. Final
  detailed-placement HPWL 940,374 um.
- West region: 70.16% after placement (buffers 16,404 um2), 72.78% after the clock tree (199 hold
  buffers at the clock tree's repair). Against run r27 that is 1.72 and 1.71 points less.
- Global routing: no overflow after 26 extra iterations (run r27: 21), total wirelength
  1,588,276 um.

The stage then failed in the repair after the first routing, in five tries on the same clock-tree
database, each a change to ``flow/scripts/route/grt_setup.tcl`` (and, from the second, the same
handling of ``GRT-0232`` in the ECO's ``flow/scripts/eco/run_eco.tcl``):

1. As in run r27, repair_design's own legalisation failed on three buffers that it had put at the
   survivor banks' read pins (``u_survivor/wire8394``, ``wire8370``, ``wire8406``, DPL-0036), and
   the stage's script legalised at the wider limit and resumed the repair. Run r27 passed this
   point. Here the resumed repair's own incremental routing stopped on ``GRT-0232`` (routing
   congestion too high).
2. ``GRT-0232`` at the end of an incremental routing also routed in full, as ``GRT-0116`` does:
   no effect, since the stop is inside repair_design. The log of this try was overwritten by
   the next.
3. A full routing (30 congestion iterations) and a new estimate of the parasitics between the wide
   legalisation and the resumed repair: the resumed repair stopped on ``GRT-0232`` again.
4. As 3, and the repair resumed once more on placement parasitics after ``GRT-0232``: it
   inserted 167 buffers in 314 nets, and the next detailed placement crashed the global router
   (signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from the placer's moves).
5. The repair resumed on placement parasitics straight after the wide legalisation: the same
   crash at the same place.

So the router's incremental state does not survive an error inside repair_design, and the
resumed repair on global-routing parasitics meets congestion that the full routing had cleared.
``runs/r29_west_density_patches/r33.patch`` holds the state of try 5.

Verdict: open. The placement and the clock tree take 1.7 points out of the region, the first
global routing has no overflow, and the repair at global routing does not complete. Not carried
further; the next step is to keep the repair at the survivor banks' read pins
from needing the wide legalisation.

Run r34: run r31's change through sign-off
------------------------------------------

Change: run r31's, applied to commit 9b32865 (``runs/r29_west_density_patches/r31.patch``).
``make signoff`` at the flow's eight threads, in a build that started as a copy of run r27's up to
filling (``5_3_fillcell.odb``), whose inputs the change does not touch, from 23:33 to 01:47.

- The three ECO databases have the same SHA-1 as run r31's: at this database the ECO gives the
  same result at four and eight threads.
- West region 76.83% in the final database (run r27: 76.98%).
- ``signoff run``: SIGNOFF FAIL, 29 passed, failed: electrical. One pin is over the slew limit at
  ss_100C_1v60 in both modes: ``u_sample_delay/u_delay_ram.u_sram/addr1[2]``, 0.5907 ns against
  0.5 ns. Setup +1.089 ns; hold +0.468,
  +0.181 and +0.056 ns at ss, tt and ff; 0 router markers, DRC clean; 28,088 logic cells,
  287,711 um2; 70.3 mW.
- The project's checks: scan shift, four-state reset, clock skew and both cell-list checks pass,
  the floorplan check is open.

Verdict: rejected. It takes 0.15 points out of the region and leaves a slew miss that run r27's
ECO does not; the change is not in the flow.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Judged at
     - West region
     - Verdict
   * - r29
     - every timing-driven placement iteration virtual
     - global routing
     - 70.74% placed, 73.36% after the clock tree
     - overflow 1,969, rejected
   * - r30
     - only the second timing-driven iteration kept
     - placement
     - 72.46% placed
     - rejected
   * - r31
     - ECO hold delay cells sized to the need (four threads, by hand)
     - the ECO's own extraction
     - 76.83% final
     - one slew pin left, not signed off
   * - r32
     - every placement buffer taken out after global placement
     - global routing
     - 70.23% placed, 72.84% after the clock tree
     - overflow 74, rejected
   * - r33
     - the placement buffers in the west region taken out
     - global routing's repair
     - 70.16% placed, 72.78% after the clock tree
     - the repair did not complete, open
   * - r34
     - run r31's change through ``make signoff``
     - sign-off
     - 76.83% final
     - SIGNOFF FAIL on one slew pin, rejected

None of the six reached the derived 76% with a routed database, and none is in the flow at HEAD.
The best signed-off figure stays run r27's 76.98% (77.0%), which ``signoff/pending`` keeps with
its cause. The bound stays at 76%: it rests on run r10's routing, and no run here gives a new
derivation. The largest share that can move is the placer's kept buffers, which runs r32 and r33
take out for 1.7 points at the clock tree; run r33's path needs the repair at global routing to
complete without the wide legalisation at the survivor banks' read pins.
