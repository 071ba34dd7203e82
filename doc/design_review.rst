Design review
=============

The plan of the detector slice was checked against the requirements before design work started:
concrete cases were worked through the plan and its budgets recomputed, and only faults shown by a
failing case are listed. A second round later added the cases 11 to 14,
and a review of the reworked floorplan (run r05) the cases 15 to 21. The run records r10 to r15
gave the cases 22 to 28, a review of the floorplan revised for pin access the cases 29 to 36, and
the records of runs r21 to r34 the cases 37 to 40, and those of runs r38 to r44 the cases 41 to 45.
Cases 46 to 48 came from the runs of release 1.2. The review of the spare cells and the first
metal-only ECO gave the cases 49 to 53, the review of release 1.2 the cases 54 to 56, and the runs
of release 1.3 the cases 57 and 58. The reading of the landed spare base and ECO 1 gave the cases 59
to 64, and the trials and runs that followed the cases 65 to 68. The review of release 1.3's
run r58 gave the cases 69 to 77, the review of the plan's section on two releases and the south
strip its cases 16 to 20, here 78 to 82, and run r60 the case 83. The table keeps each fault, its severity, what was changed, and the test or run that covers it. Bench
runs are named by their plusargs (see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1. out_valid and out_gate came straight from the sample delay memory, which no reset clears.
       For about 200 cycles after a core reset they showed stale or unknown words, and a dataset
       running at the release would have been detected with unloaded tables.
     - high
     - A counter cleared by the core reset holds every east output at 0 through edge 201. After a
       core reset the core accepts no dataset until it has seen in_gate low and its load has finished.
     - ``test=resets`` (core reset alone in mid-dataset), ``test=gate_at_release``, gate-level
       simulation from all ones, the four-state Icarus run on the RTL and on the final netlist
   * - 2. The west region alone would hold about 0.37 mm2 of cells at 87% density while the spine
       stayed nearly empty, so placement would spill into the macro channels and global routing
       would overflow at their mouths.
     - high
     - The BMU and tables spread across the west region and the west part of the spine, with the ACS
       at the spine's mouth. Each region starts at no more than about 60%, and soft blockages keep
       cells out of the channels between macros.
     - placement run with the density by region, held by ``scripts/check_floorplan.py`` in CI;
       global route with no overflow
   * - 3. State metrics without reset start unknown in a four-state simulation and stay unknown, so
       every decision is unknown.
     - medium
     - State metrics reset to 0 with the core reset.
     - the four-state Icarus run on the RTL and on the final netlist; every bench run compares decisions from the first step after reset
   * - 4. A reload that acted at the gate rise would leave the next dataset on old tables, and a
       reload held for one reg_clk cycle is seen at two core edges and could start two loads.
     - medium
     - Reload is an event detected once in the core. It starts a load at once in a gap and at the
       gate fall during a dataset. Only bm_shift waits for the next accepted dataset.
     - ``test=collision`` (rewrite the active set in a gap and reload, reload during a dataset, one
       load per reload)
   * - 5. A low in_valid inside a gate makes a zero-metric step that shifts the trellis and can erase
       the path history in mid-dataset.
     - medium
     - in_valid must be high through a gate. A gated cycle with in_valid low is flagged in EVENTS,
       still taken as a zero-metric step, and specified as a protocol error whose decisions are
       those the model gives.
     - ``test=valid_gap``
   * - 6. A register write to the parameter store on reg_clk could meet a table-load read of the same
       word on core_clk, because each side decided from the other's registered state. The macro leaves
       that read undefined and no timing check sees it.
     - medium
     - Loads and store writes are arbitrated by a request and a grant. A load starts only after the
       request has been low for two core edges, so no write is in flight while a load reads.
     - ``test=collision`` (writes in every phase around a load start and around a core reset), with
       the arbitration assertions in ``vd_regs`` and ``vd_sram_256x32``
   * - 7. The flow's adder, clock-gate and latch maps instantiate fa_1, ha_1 and dlclkp_1 by name,
       past DONT_USE and the restricted Liberty.
     - medium
     - The cell-list script writes maps onto fa_2, ha_2 and sdlclkp_2, and the check runs on the
       synthesized netlist as well.
     - the cell-list check in CI on the synthesized netlist and the placed database, seen to fail on a
       planted removed cell
   * - 8. The locked cell ceiling of 72,000 lets the size check pass far above the plan.
     - medium
     - Not changed. The ceiling is twice the estimate because synthesis settings alone move the count
       by about half. The planned size is held by the sizing run and the 46% outline.
     - the sizing run in ``runs/``; the utilization check in CI
   * - 9. Measured in simulated time, a 1 ps time step turns 13.333 ns into 13.334 ns and the
       throughput reads 149.99 Mb/s.
     - low
     - FIGURE mbps is computed from counted core cycles over a steady window of at least 10,000 steps
       inside one dataset.
     - ``test=workload``
   * - 10. addr1[7:4] lie on the macro's bottom edge, so on the flipped parameter store the load
       address leaves on both sides, and on the sample delay the read address faces the spine while its
       data face south.
     - low
     - Pin description corrected. An address that a port splits over two edges gets a driver on each
       side.
     - floorplan script and global route at the parameter store and the sample delay
   * - 11. The two clock ports have no skew budget. If reg_clk arrives 300 ps after core_clk, a
       core-to-register path repaired to just meet hold with 50 ps of uncertainty fails by 250 ps.
       A scan chain that crosses between the trees has the same weakness.
     - medium
     - A maximum skew of 150 ps between the two clock ports is stated in the integration notes and
       added to the uncertainty between the two clocks in both modes, for setup and hold. The repair
       works to it.
     - the inter-clock uncertainty in both SDC files, read by sign-off's timing check
   * - 12. A dataset dropped after a core reset still reached the east port marked valid, because the
       sample delay stored the raw in_gate and in_valid.
     - high
     - The delay word stores the accepted gate and the live bit, which can rise only on an accepted
       gate rise.
     - ``test=resets`` and ``test=gate_at_release``: out_gate and out_valid stay low for the dropped
       dataset
   * - 13. The automatic load at a gate fall could copy a half-written parameter set into the working
       tables.
     - medium
     - At a gate fall a load starts only if in_set differs from the loaded set or a reload is pending.
     - ``test=collision`` (rewrite the active set across a gate fall without reload; the next dataset
       must use the old tables)
   * - 14. With an asynchronously asserted internal reset and synchronously reset flip-flops behind
       it, the flip-flop that tells the core a write is active and the one that drives the write
       enable could take different values, and the core would start a load while the macro writes.
     - medium
     - The reset synchronizers have no asynchronous reset. Assertion and release both pass through
       the two stages, so the internal reset changes only at a clock edge and is timed as an
       ordinary path. The minimum reset lengths include these cycles.
     - sign-off's crossings check (synchronizer structure) and timing of the reset paths;
       ``test=resets`` with the register reset asserted in each phase of a store write
   * - 15. In the first compact floorplan (run r05) the spine beside the parameter store and the
       sample delay was 57.9 um tall, 158 tracks after the router's adjustments, while 302 to 339
       nets crossed it. Global routing stopped with at least 80,762 tracks of overflow, 72,362 of it
       over the macros.
     - high
     - The BMU and the add-compare-select array are held west of the spine beside the parameter
       store by capping the spine at 30% density during global placement, so that only the
       decisions and the survivor and sample delay traffic cross it. The sample delay moved to the
       east column, where its read word meets the east pins, so the spine beside the parameter store
       is 78.6 um.
     - runs r06 and r07, global routing
   * - 16. The west region held 327,448 um2 of rows for 257,318 um2 of BMU, ACS, tables, register
       logic and taps (73%), so the placer split the ACS over the macro column, with state 0 at
       x 282 um and state 5 at x 1,699 um.
     - high
     - None within the outline: both units stay in the west region at about 80% density, above
       the plan's 60%, which the placer reaches with its target raised to 0.82. Since run r10
       synthesis runs ABC's abc_speed.script, and the region holds 72.3% with the target at 0.80. The region
       densities above 65% stay listed in ``signoff/pending``.
     - the floorplan check's density rows, runs r07 and r10
   * - 17. The east output registers sat 1,107 to 1,522 um from their pins, and out_sample1[2] missed
       setup by 1.26 ns after the clock tree.
     - high
     - The sample delay moved to the east column, so its read word reaches the east end of the
       spine through the south channel, and the output registers sit by the east pins there.
     - sign-off's timing of the out_* ports; the clock skew report's output register group
   * - 18. The core_clk port drove a millimetre of wire to the tree's root, with 1.77 ns of slew
       against the 0.5 ns limit.
     - medium
     - Each clock port is buffered at its pin after the tree is built, ahead of the balancing of
       the two trees.
     - sign-off's electrical check; the clock skew report
   * - 19. The survivor banks' idle port 1 was still clocked, so clock nets of about 1,300 um ran to
       the clk1 pins on the far north and south edges.
     - low
     - None. Tied low in run r06, the clk1 pins were left unclocked, which the constraint check
       fails, so port 1 of each bank stays on core_clk and its clock nets are timed.
     - the flow's constraint check in CI
   * - 20. Port 1's address of the parameter store and the sample delay's selects lie on three or
       four edges, and the routing-only channels leave no rows for a driver on the far side, so
       these nets run 568 to 864 um.
     - low
     - None. The nets are timed, and they had more than 2 ns of slack at detailed placement.
     - sign-off's timing and electrical checks
   * - 21. The floorplan check divided region densities by area that holds no rows, so it read 62.4%
       in the spine where the rows held 71.7%.
     - medium
     - Region densities are taken over the rows inside each region, taps included.
     - the floorplan check and its fault case
   * - 22. The sample delay's read word (dout1, 18 bits) faced the south core edge, where the rows
       had been removed, so each bit ran over 500 um unbuffered with up to 420 fF against 27.56 fF,
       2.9 ns of slew and -0.823 ns of setup on its half-cycle path (run r15).
     - high
     - The south channel keeps its rows, fed by both met5 straps, and holds the output registers,
       which capture the read word 2 um below its pins. The east pins stand beside the channel. The
       latency stays at 202 cycles, since no register is added.
     - sign-off's slack and electrical checks; the placed channel contents in run r19
   * - 23. The parameter store's port 0 (74 wires on reg_clk) faced a soft-blocked 28 um north
       channel, and router markers and the VDD/VSS/signal short gathered at its north-west corner
       (run r15).
     - high
     - The register port logic sits in the north channel, capped to its size, and the register port
       pins may stand over it, so only its links to the core pass the corner.
     - global routing without overflow; sign-off's routing, DRC and LVS checks
   * - 24. Rows were removed where the power grid did not reach them, the south channel among them,
       so the pins there had no logic within reach.
     - high
     - The sample delay's bottom edge is raised to 44.90 um, so the south channel holds a VDD and a
       VSS met5 strap clear of the halo, and the channel keeps its rows. The strip under the
       flipped survivor banks faces no used pin and stays without rows.
     - the CI constraint and supply check (both grids connected); sign-off's grid and IR checks
   * - 25. The survivor banks' idle port 1 was still clocked, and its clk1 pins on the far core
       edges carried 2.84 ns of clock slew from a branch about 900 um long (run r15).
     - medium
     - Port 1 of each bank is tied off at the instance, clk1 included. A clock of its own on the
       tied pins, with its reason in the constraints, keeps check_setup clean.
     - the function checks (bench, coverage, mutants) after the change; the CI constraint check;
       sign-off's constrained check
   * - 26. Antenna repair, timing repair at global routing without overflow, and the ECO's setup
       and electrical repair were skipped as workarounds for congestion at the SRAM pins.
     - high
     - Global routing must end without overflow. Antennas are repaired after it with a 30% ratio
       margin and after detailed routing. The ECO repairs setup, hold, slew, capacitance and fanout
       and reroutes only the nets that it touched, in three rounds, each on the extracted wires of
       the one before. In run r27 sign-off finds no antenna, slew, capacitance or fanout miss and
       no setup or hold miss at any corner.
     - run r19 and the runs after it; sign-off's antenna, slack and electrical checks (run r27)
   * - 27. The two clock trees were 421 ps apart by their register means and the east output
       registers 316 ps after the core_clk mean, against 150 ps; nine table-entry clock pins had
       183 ps of clock slew at tt_025C_1v80 (run r15).
     - medium
     - The ECO stage balances the trees again on extracted wires (82 ps apart in run r19), puts a
       stage ahead of the output registers' leaf buffers when they come early and takes it out when
       they come late, and puts repeaters on clock nets whose loads lie far from their driver. In
       run r27 the trees are 68.4 ps apart, the east output registers +111.1 ps, the worst clock
       slew 130.7 ps at tt and the core_clk port skew 0.390 ns at ss.
     - scripts/clock_skew.tcl on the final database; sign-off's clocks check (run r27)
   * - 28. The cell count was given as 26,298 placed against about 36,000, without the reason for
       the difference.
     - low
     - The specification and the README give both counts: ERR_BITS 5 was chosen at the trial
       synthesis with ABC's abc_area.script (36,499 placed, run r02), and abc_speed.script since run r10 cut
       the count. ERR_BITS stays at 5, since the frozen outline rests on it.
     - the README's table of targets
   * - 29. The address channel between the second and third columns was listed with about 30 wires
       against 26 tracks.
     - high
     - Recounted: the sample delay's read address reaches its pins at the spine and on the core
       edge, so only addr1[0] and the output registers' 7 links cross the channel, about 24 wires.
     - global routing without overflow in run r19
   * - 30. The 5% cap beside the parameter store leaves no room for capture registers within 120 um
       of the parameter store's port 1 and survivor bank 2's port 0.
     - medium
     - None in the floorplan. The cap binds during global placement only, and timing repair puts a
       buffer at each read pin that its capture register does not reach within 27.56 fF.
     - sign-off's electrical check at ss_100C_1v60
   * - 31. The north channel's 40% cap was compared with its gross area. On its rows the register
       port takes 43.6%.
     - medium
     - The document gives both figures. 40% of the gross area is 5,462 um2, which holds the
       register port's 5,126 um2.
     - placed channel contents in run r19
   * - 32. Pins of the third column lie on the core's east edge and on survivor bank 1's top edge,
       reachable only through the die margin, which no channel table listed.
     - medium
     - The die margin is listed with its tracks and wires. Only port 1 pins of the sample delay and
       bank 1's tie-offs use it.
     - global routing without overflow; sign-off's routing check
   * - 33. The west-region density derivation took its growth from another floorplan and left out
       taps and cells of other units, and was checked against the run that it was taken from.
     - medium
     - The derivation counts the units, taps and run r10's growth in um2, and is stated as an
       estimate. The other cells that land at the region's edges are listed as the difference.
     - the floorplan document's west-region section; signoff/pending while the figure is missed,
       with the attempts to lower it in runs r29 to r34
   * - 34. The outline holds 46% only at ERR_BITS 5, which the floorplan document did not say.
     - medium
     - The document states that ERR_BITS 5 is frozen with the outline.
     - the floorplan document's outline section
   * - 35. The rejected west-column position of the sample delay was quoted with a spine height
       that the present edges do not give.
     - low
     - The figure is quoted as run r05's.
     - the floorplan document
   * - 36. The core area was given as 1,655,285 um2. 1822.06 x 908.48 um is 1,655,305 um2.
     - low
     - Corrected in the floorplan document and the README.
     - the floorplan check
   * - 37. The clock tree left core_clk's flip-flops spread over 1,526.7 ps at ss_100C_1v60 and
       needed repair after routing to meet the clock slew and port skew limits (runs r21 to r27).
     - high
     - core_clk is split by region ahead of the tree builder, with a buffered trunk, and each
       region's and each clock gate's flip-flops are balanced after the tree. Slow leaf nets are
       split at the clock tree stage. ``scripts/clock_skew.tcl`` fails a spread over 500 ps.
     - run r36's trials at the clock tree; runs r42 to r50: no clock pin over 150 ps at tt_025C_1v80
       before the ECO (runs r45 and r50), port skew within 0.5 ns at sign-off with no clock repair
       after routing (run r50); the spread, 1,010.8 ps in run r50, still open in ``signoff/pending``
       after three recorded attempts
   * - 38. The ECO did the clock tree's work in three rounds on routed wires.
     - medium
     - The ECO makes one round of residual repairs and no clock repair.
     - runs r42 to r50: one round; in run r50 it added no clock-tree cell and changed no clock net's
       pins but for diode names on one tie-off net (``scripts/eco_clock_compare.tcl``), and the
       sign-off found no slew miss after it
   * - 39. The global placer's kept buffers fill the west region, and the run r33 path stopped in
       the repair at global routing.
     - medium
     - The repairs at global routing may overflow while they route incrementally, and the stage
       completes (run r36, trial X). Run r33's placement overflowed global routing with the new
       tree, so the placer's buffers stay.
     - run r39, which closes the r33 path (no gain at global routing); the west region at 75.8% in
       run r50's final database (release 1.2), within 76%
   * - 40. The mode SDC files source the sign-off tool's helper from an absolute path, so the
       hand-off constraints ran only where that tool is installed.
     - medium
     - ``make views`` writes each mode's constraints at each corner with the port delays resolved to
       numbers, and the read-back times them in plain OpenSTA against the mode files.
     - ``make views`` and ``make test-views-check`` (runs r27 and r50)
   * - 41. The routing stage's antenna repair put a diode beside a gate at a macro pin with no row
       within its legalisation's reach (net31, the tie-off of survivor bank 0's idle clk1 pin at
       the bank's top edge) and stopped on DPL-0036, which left the round's other diodes unrouted
       (runs r38, r40 and r43).
     - high
     - ``flow/scripts/route/drt_setup.tcl``: such a net gets diodes beside its driver, as many as
       its side-area ratio needs; the round's other diodes are kept and their nets routed again.
     - trials T4 and T8 (``runs/r38_release_1_2.rst``), and the routing stage of each later run
   * - 42. The tree builder hung six SRAM clock pins on two leaves, each spanning 500 um, and on
       routed wires survivor bank 3's clk0 saw 0.626 ns at tt_025C_1v80 (trial T5).
     - high
     - Leaves with macro clock pins are split by place, and the leaf moves beside the pins it keeps.
     - trial C1, runs r42 onwards (the clock skew report's SRAM clock pin line)
   * - 43. The clock tree was estimated with met3's wire resistance while 57% of its routed wire
       lay on met1 and met2, and its upper nets read about three times their estimate after
       routing (1.65 ns at ss_100C_1v60 at a reversal-buffer branch in run r42).
     - high
     - Clock wires are estimated with the layer mix that they route on, and long clock nets get a
       repeater halfway to loads more than 300 um from their driver.
     - trials K1 and C2, runs r43 and r44
   * - 44. The ECO timed the nets it created with no wires, and legalisation carried its repeaters
       off the macros, up to 1,000 um from their loads (trial T5).
     - medium
     - The ECO legalises its cells, estimates every net from placement and raises the drivers still
       slow before it routes.
     - trial T6, runs r42 onwards (``eco: after the slew repair on placement estimates``)
   * - 45. The ECO took the wires off about 1,400 nets with extended end points, clock nets among
       them, because the router misread some (DRT-1010).
     - medium
     - ``flow/scripts/eco/wire_turns.tcl`` re-encodes only the wires that the router would misread,
       and each ECO routing reports the nets whose wires it changed.
     - ``make test-wire-turns`` (CI), the trial on the flow scripts' gcd, and the ECO logs of runs
       r42 onwards (no wire needed re-encoding)
   * - 46. The ECO's antenna repair stopped on a segmentation fault (runs r44 and r46): the
       repair counts its diode names on from their number in the database, and the routing
       stage's hook had left gaps in them, so its first new name was taken.
     - high
     - ``flow/scripts/route/drt_setup.tcl`` closes up the names as it is sourced, ahead of any
       detailed routing in the session; the ECO runs its antenna rounds in a session of their own
       (``flow/scripts/eco/antenna_round.tcl``), since in its own session the repair left new
       diode pins without guides (DRT-0206).
     - trials T13 and T14 (``runs/r38_release_1_2.rst``), and the ECO of each later run
   * - 47. The ECO's incremental global routing sent six rerouted nets round the SRAM rows, up to
       943 um past their pins, because the routed nets fill the channel between the rows; their
       wires gave 21 slew pins at ss_100C_1v60 after the ECO (trial T14).
     - high
     - Nets without wires whose guides reach more than 138 um past their pins get guides on their
       pins' box (``flow/scripts/eco/corridor_guides.tcl``).
     - trial T15 (0 slew pins after the ECO on its own extraction), and the ECO of each later run
   * - 48. The ECO extracted both corners with the platform's one rule file, which read slews
       about 10% under the sign-off's maximum rules at ss_100C_1v60 (0.451 ns against 0.502 ns on
       one net in trial T16), and its ``repair_design`` aimed at the limit itself on nets that it
       timed with no wires (run r48: 14 pins at 0.506 to 0.514 ns).
     - high
     - The ECO extracts ss with the kit's maximum rules and ff with its minimum rules, and reads
       each for its corner; ``repair_design`` aims at 80% of the limits and the pass on placement
       estimates at 0.40 ns.
     - trial T17 and the release run (electrical passes at every corner)
   * - 49. The west region had about 650 um2 left under its 76% bound (75.8% in release 1.2),
       and a pool that reaches every register within 250 um needs six clusters there, 923 um2.
       Smaller clusters would leave the BMU, ACS and tables without a spare flip-flop.
     - medium
     - The room is made at placement: the cap on the spine beside the parameter store rises from 5%
       to 8%, which lets about 1,100 um2 of logic at the mouth stand there. The pool is stated by
       count and area per region in ``doc/floorplan.rst``. No bound moves.
     - floorplan check on run r58's final base: west region 75.9% with its spares (76% at most);
       the spare table among the views (``vd_slice_spares.txt``) was not written, since release
       1.3 did not pass
   * - 50. With set_force in byte 1, a reload written byte-wise (byte 1 only) would clear
       set_force, and set_q and the tables would fall back to in_set with no event; so would a
       full-word write of bm_shift.
     - medium
     - force_set (19:16) and set_force (20) both sit in byte 2 alone; the interface says that a
       full-word CONTROL write must carry them.
     - ECO 1's bench: a byte-1 reload and a byte-0 bm_shift write with the force set leave it set;
       one byte-2 write changes both fields
   * - 51. A register write can change set_q in any of the 17 cycles of a load, which a legal
       in_set never could, and whether the load then ends on mixed tables was not stated.
     - medium
     - The loader takes set_q into its read address at the start of a load and records the loaded
       set from that address, so the load completes on the set that it started with and a second
       load follows; the specification says so.
     - ECO 1's bench: the force written in each cycle of a load, the tables checked against the
       model after each case
   * - 52. Each spare input that ECO 1 uses is cut from its cluster's tie net, so the tie nets of
       the used clusters are rerouted too, and a goal of only the patch's own nets would fail on a
       correct change.
     - low
     - The goal on rerouted nets counts the nets that the ECO script lists as changed
       (``build/eco1/changed_nets.txt``), the tie nets of the used clusters among them.
     - ECO 1's sign-off configuration, ``signoff/vd_slice_eco1.toml``, and
       ``scripts/eco_rerouted.py`` in ``make signoff``; in ECO 1's trial on run r51, 88 nets
       rerouted against a list of 88; in run r58's fifth ECO 1, 90 against a list of 91
   * - 53. Adding spares places and routes the block again, so ECO 1's start differs from
       release 1.2 in every layer, and the base's scripts cannot stay as released.
     - low
     - The new base (release 1.2 with spares) is signed off on its own, frozen at the commit that
       adds the spares, and ECO 1 is a metal-only change of that base.
     - ``make signoff``: run r58 reached both sign-offs; the base failed on slew and the record,
       and ECO 1's [frozen] base_layers passed against it (no cell added, removed, moved or
       resized)
   * - 54. The release run of 1.2 started at 52ccbcd, and its checkout moved to c1a4af4 before the
       ECO stage, so the figures belong to no single commit.
     - medium
     - The release runs in a clone at one commit that does not change until the run ends, and the
       records name that commit.
     - run r58 ran in a clone at commit ecdde5b to the base's verdict; its ECO 1 part stopped on a
       flow error and ran again at later commits on the same base, so ECO 1's figures are not of
       that commit (``runs/r58_release_1_3.rst``)
   * - 55. The ECO stage's detailed routing changed the wires of 453 neighbouring nets (14 clock
       nets) in run r50, which a metal-only change cannot do.
     - high
     - ECO 1 routes its changed nets in a scratch session that turns every other net into a
       special net with its wires as special wires in the same places, which the router holds
       fixed, and splices the routed nets into the edited DEF (``eco/eco1_route.py``,
       ``eco/splice_def.py``). A held net that leaves a changed net no legal route at a pin that
       both reach is released to the router in another session and listed as changed.
     - ECO 1's trial on run r51 (``runs/r51_spare_base.rst``): frozen passed with 88 nets
       rerouted, all listed; in run r58's fifth ECO 1, 0 of 452 clock nets changed and 8 held nets
       were released and listed (case 67 covers the tapped nets' wires)
   * - 56. The spare flip-flops join the clock trees, so the core_clk spread (listed at
       1,010.8 ps against 500 in release 1.2) could grow.
     - low
     - The spread stays listed and is reported for the new base (``scripts/clock_skew.tcl``).
     - run r58's base: 791.1 ps at ss_100C_1v60 (listed); the trees' means moved to +162.8 ps
       against 150 (listed)
   * - 57. With the spare clusters, global routing overflowed by 78 tracks where the spine narrows
       at the sample delay, the crossing of every survivor address and reversal net to the east
       column (run r51).
     - medium
     - The 100 um on each side of that step take cells only up to 20% during global placement.
     - run r51's later global routings and run r58 (no congested cell at the step)
   * - 58. Two single-track overflows at the top edge of a south survivor bank stayed from the 40th
       to the 50th extra iteration of global routing (run r51).
     - low
     - The first global routing gets 100 extra iterations, as the full routing after an
       incremental one already did; it ended without overflow after 54.
     - run r51 (54 iterations) and run r56; in run r57 the first routing swung and stopped, see
       case 66
   * - 59. The timing ECO's corridor guide is a net's pins' box on li1 to met4. The box of
       u_output/eco_late_slew_net_18053, a slew-repair net with pins on both sides of the sample
       delay, spanned the macro from its south to its north edge, and detailed routing held a met2
       short against the macro's obstruction through 64 iterations (run r56).
     - high
     - A net whose pins' box enters a macro deeper than one global-routing cell on both axes keeps
       the global router's guides, which go round the macro (``flow/scripts/eco/corridor_guides.tcl``).
     - run r56's timing ECO again on its routed database with the fix (commit 80dc8e8): the net
       kept the router's guides (one other net too), detailed routing ended with 0 violations, and
       so did each antenna round; run r58's timing ECO (0 violations, routing and DRC clean at
       sign-off; ``runs/r58_release_1_3.rst``)
   * - 60. Once ECO 1 had taken its cells, s_axi_rdata[20] had no whole free cluster within
       250 um: n1 was the only cluster at the north channel's east end. The reach test only
       printed.
     - medium
     - The north channel has a cluster every 160 um at the segments' middles (three, n0 to n2),
       so that each point of the register port has two clusters within reach. ECO 1 takes each
       read-back term from the nearest cluster that leaves a whole free cluster within reach of
       every register it touches, and the reach test fails the stage.
     - the reach test failed the ECO 1 edit on run r56's base, of the old pool
       (s_axi_rdata[20], exit 1); on run r58's base the edit found none beyond reach, and
       ``scripts/spare_reach.py`` passed on the base's and ECO 1's final databases (it failed
       with the reach set to 100 um)
   * - 61. ECO 1 released a reg_clk leaf net to the router, which [frozen] clock_tree does not
       see, so the latency of its sinks could move unseen.
     - medium
     - Clock nets are never released: a spare whose pin a clock net's wires block is not taken
       again, and the edit and routing run up to three times. Nets that lose pins keep their
       wires but for the branches to the lost pins (``eco/trim_def.py``). ``eco/changed_masks.py``
       compares every clock net's wires with the base's and fails if one moved.
     - ``eco/changed_masks.py`` failed on a copy of the base's DEF with one clock segment moved
       (exit 1) and passed on the base against itself; 0 of 452 clock nets changed in every ECO 1
       run on run r58's base, where no clock net blocked in the last round. On run r56's base the
       avoidance did not converge (the tie net of spare_r0_ff0 met the same clock wire at its D pin
       after each attempt), which stays a weakness of the method.
   * - 62. The three tapped nets that run to the parameter store's met4 pins lost all their wires
       and were routed again, which changed via3 and met4 and the paths to the store.
     - medium
     - A tapped net keeps its wires: in the routing session they are its own special wires and a
       tap pin on its met1 or met2 wiring nearest the new loads joins the branch, which
       ``eco/splice_def.py`` adds to the net's wiring. The change routes on met1 to met3.
     - ECO 1's trial on run r57's base: via3 and met4 kept; with the tap on the nearest wiring,
       met3 taps on write data bits 16 and 19 broke the antenna rule (side area ratio 767 and 832
       against 400), and taps on met1 or met2 passed. On run r58's base the detailed router did not
       see the old wires held as the nets' own special wires (shorts at sign-off); held on a twin
       net they block some changed nets, and those tapped nets are routed whole. One of them,
       ``u_regs/_199_``, loses a via3 and met4 of its old wires, so [frozen] fails on via3 and met4
       (listed in ``signoff/pending``); the three nets to the parameter store's met4 pins keep
       theirs
   * - 63. The goal on rerouted nets was checked only by a script, though the list is fixed by
       committed files once the scripts are final.
     - low
     - ``signoff/vd_slice_eco1.toml`` sets nets_rerouted to at most 88, the count of run r58's
       fourth ECO 1 run, and ``scripts/eco_rerouted.py`` compares the sign-off's count with the
       length of the run's list (it compares counts; the report gives no names).
     - run r58's fourth ECO 1 run passed the goal (88); the fifth, with the fields' reset buffer,
       rerouted 90 and fails it (listed in ``signoff/pending`` until the scripts are final)
   * - 64. doc/model.rst did not give the patched copy's force entries of control.hex, and the
       record of run r51 opened with 22 clusters where its database holds 21.
     - low
     - Both corrected.
     - ``doc/model.rst`` and ``runs/r51_spare_base.rst``
   * - 65. After one round of the timing ECO the base with spares kept 35 slew pins over
       0.5 ns at ss_100C_1v60 (run r56; 19 on run r57's base), on the south edge's long nets to the
       survivor banks' port 1, where no rows run under the macros: a repeater that repair_design
       put there was legalised beside its driver, and its net ran 1,100 um.
     - high
     - New buffers that legalisation moved more than 25 um are taken out again, and the pass on
       placement estimates raises the drivers of the nets they leave. A second round of the ECO was
       tried and not kept.
     - run r58's base failed slew (14 pins at ss, 3 at tt); neither the taking out nor a second
       round was kept, and the five attempts are in ``runs/r57_spare_base_trials.rst``. The cause,
       the south strip, is closed (row 69); run r60 then left 10 pins at 0.51 to 0.54 ns on nets
       that the ECO's rerouting ran longer, and the ECO's round on the rerouted wires (row 83)
       took them to none on run r60's routed database; run r61 (``runs/r60_release_1_3.rst``)
   * - 66. With the north channel's third cluster, the first global routing swung between one and
       five congested cells in the spine from its 40th to its 100th extra iteration and stopped
       the stage (run r57), where run r56's had ended without overflow after 54.
     - medium
     - The first routing is held to the bound of the later ones, at most 10 congested cells,
       which detailed routing clears (``flow/scripts/route/grt_setup.tcl``).
     - run r57 (4, 6, 3 and 3 cells in its four routings; detailed routing ended with 0 violations);
       with the strip closed and the middle column's banks mirrored, every routing of runs r60 and
       r61 ended with 0 congested cells (row 70)
   * - 67. The detailed router does not see a regular net's special wires: with the tapped nets'
       old wires held as their own special wires, other changed nets were routed across them
       (run r58's first ECO 1: a three-net short, an open, 4 cut shorts and 12 spacing errors).
     - high
     - The old wires stay on a special twin net through detailed routing, cut at a 1.2 um window
       that the tap pin covers; a tapped net whose twin blocks a changed net is routed whole;
       only vias inside the window are left off the twin.
     - run r58's fifth ECO 1: LVS clean; one same-net spacing error remains where a branch meets
       its old wire (listed in ``signoff/pending``; the tap's window now stays clear of the net's
       vias, row 74, not yet routed through)
   * - 68. ECO 1's read-back terms of bits 16 and 20 stand in cluster n2, at the register port's
       east end, so that a whole cluster stays within reach of s_axi_rdata[20]; the fields and
       read_control reach them from the reserve 260 to 490 um away on spare drivers.
     - medium
     - The set selects and the fields' reset take spare buffers (runs 4 and 5 of run r58's ECO 1);
       these nets do not yet.
     - not covered: 81 slew pins at ss in run r58's fifth ECO 1 (worst 1.248 ns at
       spare_n2_aoi/A1), listed in ``signoff/pending``; the edit is now laid out against the load
       rule (row 73), which it meets on run r58's base, and its routing is open
   * - 69. The south strip under survivor banks 2 and 3 has no rows and no straps, and the global
       router used it as a bypass of the spine: in run r58 21 nets besides the tie nets ran there,
       up to 980 um on met1, and held the base's 14 slew pins. Every earlier attempt worked on the
       ECO or on met1's share of the strip.
     - high
     - The strip is closed to met1 to met4 at global and detailed routing, but for a window from
       each bank's address channel to its tied clk1 and addr1[0]; the tie cells stand at the
       channel's mouth. ``scripts/strip_nets.py`` fails a final DEF with any other net in the strip.
     - ``scripts/strip_nets.py`` failed on run r58's final DEF (21 nets) and runs in every
       ``make signoff``; run r59's trials and the release runs (``runs/r59_south_strip_trials.rst``,
       ``runs/r60_release_1_3.rst``)
   * - 70. With the strip closed its nets join the spine between banks 3 and 0, which already
       carried about 266 nets against some 290 usable tracks, and every global routing of the
       stage was allowed up to 10 congested cells, where the flow's rule is none.
     - high
     - Counted first (``doc/floorplan.rst``, The south strip). The closure alone left 180 congested
       cells, the plan's fallback (bank 3 raised) 835. At the cause, the middle column's banks are
       mirrored in x, so that port 0's address pins face the east address channel beside their
       drivers: 155 nets cross x = 1000 um instead of 286, and every global routing ends with no
       congested cell. The 10-cell bound stays as a stop, not as an allowance.
     - run r59's trials A to D and C; the release runs' global routing logs (0, 0, 0 and 0
       congested cells)
   * - 71. The timing ECO raised u_bmu/_21460_ from nor2_1 to nor2_8 for its output's slew, and its
       nor2_1 driver then read 0.580 ns at the new gate's input (0.134 before).
     - medium
     - An upsize steps down from the chosen size until no input's slew rises over the threshold
       (or over its own slew if that was already over); with no such size the cell keeps its size
       and gets a buffer (``flow/scripts/eco/slew_repair.tcl``).
     - the ECO on run r58's routed base (``runs/r59_south_strip_trials.rst``); the release runs'
       sign-off slew (``runs/r60_release_1_3.rst``)
   * - 72. The trees' means (core_clk's registers minus reg_clk's) moved from +51.7 ps (run r50) to
       +162.8 ps (run r58) against 150 when the spare flip-flops joined the reg_clk tree.
     - medium
     - Cause: the clock tree stage balances the trees on placement estimates, and the routed
       core_clk tree comes out later than its estimate by more than reg_clk's (run r58: 384
       against 151 ps; run r50: 202 against 80), so the same estimated gap of -70 ps became
       +162.8 ps. The timing ECO reads the gap on the extracted wires and adds a clkbuf_16 stage
       at reg_clk's root while it exceeds 0.1 ns (first attempt).
     - the ECO on run r58's routed base (+0.208 to +0.003 ns on the ECO's own reading);
       ``scripts/clock_skew.tcl`` on the release run's database (``runs/r60_release_1_3.rst``)
   * - 73. ECO 1's own slew: 81 pins at ss in run r58's fifth ECO 1 on the nets from the reserve
       to the read-back terms, and a length rule would have passed u_regs/net5378, which read
       1.32 ns after a branch of 123 um because it already carried the register port's loads.
     - high
     - Every net that ECO 1 makes, changes or taps is held to 80% of the load at which its driver
       gives 0.5 ns at ss_100C_1v60, on the edit's own estimate of its wires and pins
       (``eco/load_rule.py``, ``eco/drive_limits.py``); the figure for every spare kind is in
       ``doc/floorplan.rst``, and the stage fails before routing on a net over it (read on the
       trimmed layout). The edit is laid out against it: each field with its read-back term in one
       pool cluster where its taps have room, trunks on spare buffers, selects within a strong
       output's reach of the set register.
     - the rule failed the edits of commits e4c8f64 and 917ccf0 on run r58's base (16 nets each);
       the laid-out edit met it on run r58's base; not covered on release 1.3's base, where two
       in_set nets stay over (``runs/r60_release_1_3.rst``); ECO 1 stops at the rule
   * - 74. The branch of spare_r0_ff0_q ended 0.14 um from the enclosure of a via of its own old
       wire, which the routing session had left out of the twin inside the tap's window, so the
       router did not see it (m1.2 and m2.2 in run r58's fifth ECO 1).
     - medium
     - A tap's 1.2 um window lies wholly on one segment and 0.5 um clear of every via of the net,
       so that no enclosure is hidden; only where no segment has room does it fall back, and the
       stage says so (``eco/eco1_route.py``).
     - not yet run through ECO 1's routing: the edit stops at the load rule first
   * - 75. u_regs/_199_, a tapped net whose old wires blocked a changed net, was routed whole on
       met1 to met3 and lost a via3 and its met4.
     - medium
     - No third attempt was made in this change; the [frozen] rows stay listed as open, not yet
       as a missed aim.
     - not covered: listed in ``signoff/pending``
   * - 76. ``scripts/eco_rerouted.py`` compared the sign-off's count of rerouted nets with the
       list's length, since the report gives no names.
     - low
     - It compares names: the nets whose wiring differs between the base's and ECO 1's final DEFs
       (every shape of every regular net) against ECO 1's list, failing on a net in one and not
       the other. The goal stays at 88 until ECO 1's scripts are final.
     - it failed on run r58's fifth ECO 1 (90 nets differ, 91 listed: s_axi_awaddr[11] listed
       with its wiring unchanged)
   * - 77. The CONTROL to set_q crossing was not read in run r58.
     - low
     - ``scripts/crossing_slack.tcl`` reports the worst setup and hold slack from the field
       flip-flops to the set register at each corner, one session a corner, on ECO 1's final
       database and the sign-off's SPEF; ``make signoff`` runs it in ECO 1's part.
     - run r58's fifth ECO 1: setup +8.855, +10.869 and +11.601 ns and hold +0.953, +0.322 and
       +0.139 ns at ss, tt and ff (not a release's database)
   * - 78. Plan review case 16: closing the strip would cut off the tied clk1 and addr1[0] of
       each south bank's port 1, which are reached only through it.
     - high
     - Row 69: a window from each bank's address channel to those pins.
     - the release runs' routing and LVS; ``scripts/strip_nets.py`` lists only the four tie nets
   * - 79. Plan review case 17: the spine beside the parameter store back at 5% would put the west
       region over its 76% bound.
     - high
     - The 8% cap stays (``flow/scripts/floorplan.tcl``).
     - the floorplan check's west density on the release runs
   * - 80. Plan review case 18: the strip's nets join the spine between banks 3 and 0, and raising
       both south banks would narrow the mouth to 51 um.
     - high
     - Counted before the trial; the fallback raised bank 3 alone and was worse (row 70).
     - run r59's trials A, B and C
   * - 81. Plan review case 19: more reg_clk spare flip-flops at the register port would break the
       chain balance, and the trees' means were to be listed after one attempt.
     - medium
     - No spare flip-flop was added. The trees' means get a first attempt at their cause (row 72).
     - the scan shift simulation and chain balance of the release runs; ``scripts/clock_skew.tcl``
   * - 82. Plan review case 20: a reach test on new wire length passes u_regs/net5378 and cannot
       judge a logic spare.
     - medium
     - Row 73: the load rule, with every spare kind's limit in ``doc/floorplan.rst``.
     - the rule on the edits of commits e4c8f64 and 917ccf0
   * - 83. The timing ECO repaired on the extracted wires and then rerouted 686 nets; some came out
       longer, and 10 pins that read 0.28 to 0.40 ns before it read 0.51 to 0.54 ns after it at
       ss_100C_1v60 (run r60).
     - high
     - After the rerouting, a round on the extracted rerouted wires raises or buffers the drivers
       of pins over 0.47 ns and routes only their nets again; the ECO runs it twice
       (``flow/scripts/eco/slew_round.tcl``).
     - the ECO again on run r60's routed database: 10 pins to 0, none over 0.46 ns on its own
       extraction; run r61's sign-off (``runs/r60_release_1_3.rst``)
   * - 84. A transfer first presented in the reg_clk cycle after the first edge that samples
       reg_rst_n low met a ready registered at the edge at which the second synchronizer stage
       fell. The first edge of the internal reset took it and cleared it, so it was never
       answered. The four-state check simulated only the RTL, so no gate-level netlist had been
       run from unknown state.
     - high
     - AWREADY, WREADY and ARREADY are each their flip-flop ANDed with the internal register
       reset, the last synchronizer stage, so no ready is high at an edge in reset. They are the
       only outputs not straight from a flip-flop (the interface notes say so). Feeding the first
       stage to the readies instead would break the synchronizer rule that a first stage feeds only
       the second. The four-state check runs on the final netlist in ``make signoff`` and on the
       placed netlist in CI, each with a fault case.
     - ``test=resets`` (transfers presented through a register reset, and the bus monitor's check
       of transfers taken at an edge in reset), the gate-level simulations of the release run,
       ``make xcheck-netlist-fault``
