Runs
====

Each run that decided something has a record below. Figures are at ss_100C_1v60 with 5% OCV,
10% on the SRAMs and 400 ps of setup uncertainty in mode func, from the flow's own reports, with
ideal clocks before the clock tree. The SRAM has a typical view only, so every figure that involves
its timing is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - :doc:`r01_first_placement`
     - global placement
     - -13.49, then -0.66 after one repair
     - -66.5
     - not timed
     - not routed
     - not routed
     - 45,521 synthesized, 260,187 um2, ERR_BITS 6
   * - :doc:`r02_sizing`
     - resized placement, ERR_BITS 5, 6 and 7
     - not compared
     - not compared
     - not timed
     - not routed
     - not routed
     - 36,499, 40,360 and 43,242 placed
   * - :doc:`r03_outline_err5`
     - clock tree, stopped by detailed placement (DPL-0036)
     - -1.18 at detailed placement
     - -7.55
     - not timed
     - not routed
     - not routed
     - 235,162 um2 synthesized, ERR_BITS 5
   * - :doc:`r04_edge_strips`
     - global route
     - +2.28 at detailed placement
     - 0.00
     - -0.08 before the tree
     - congested, overflow at least 66,754, 90% over the macros; stopped
     - not routed
     - 37,258 placed, 289,867 um2
   * - :doc:`r05_compact_block`
     - global route
     - no setup violation after the tree
     - 0.00
     - repaired after the tree
     - at least 80,912 at iteration 15, 89% over the macros; stopped
     - not routed
     - 285,592 um2 of cells and taps at global placement
   * - :doc:`r06_acs_region`
     - global route
     - -0.194 after the tree's repair (28 endpoints, ACS state metrics)
     - -68.8 (start-point TNS)
     - repaired after the tree
     - at least 128,285 at iteration 5; stopped
     - not routed
     - 288,537 um2 of cells and taps at global placement
   * - :doc:`r07_spine_caps`
     - global route
     - no setup violation after the tree's repair
     - 0.00
     - 201 hold buffers after the tree
     - 21,773 at iteration 10, 26,969 at 15; stopped
     - not routed
     - 281,978 um2 of cells and taps at global placement
   * - :doc:`r08_narrow_cap`
     - global route
     - no setup violation after the tree's repair
     - 0.00
     - repaired after the tree
     - 8,099 at iteration 25; 3,268 at 20 with lower adjustments; stopped
     - not routed
     - west region 74.8% over rows at global placement
   * - :doc:`r09_freeze`
     - sign-off on the routed database (detailed routing cut at four iterations)
     - -0.717 at sign-off, ss_100C_1v60
     - -1.765 (3 endpoints)
     - -0.619 at ss, -0.283 at ff
     - 4,110 after 30 iterations, allowed
     - 8,767 router markers
     - 36,591 placed, 289,498 um2

   * - :doc:`r10_mouth_and_area_mapping`
     - sign-off on the routed database (ECO stage not completed)
     - -0.823 at sign-off, ss_100C_1v60
     - -1.912 (6 endpoints)
     - met at every corner (+0.023)
     - 231 after 30 iterations, allowed
     - 225 router markers
     - 26,298 placed, 280,343 um2; 22,193 synthesized
   * - :doc:`r11_end_to_end_and_eco` (r11)
     - ``make signoff`` from an empty build, ECO with read-pin buffers and repair_design
     - -5.216 at sign-off, ss_100C_1v60
     - -22.13 (9 endpoints)
     - met at every corner (+0.025)
     - 231 after 30 iterations, allowed
     - 1,072 router markers
     - 26,397 placed, 282,139 um2
   * - :doc:`r11_end_to_end_and_eco` (r12)
     - ECO antenna repair after its detailed route; stopped
     - not timed
     - not timed
     - not timed
     - as r11
     - over 3,189 after 562 diodes; stopped
     - as r11
   * - :doc:`r11_end_to_end_and_eco` (r13)
     - sign-off, ECO keeping the database from its session
     - -0.813 at sign-off, ss_100C_1v60
     - -1.883 (6 endpoints)
     - met at every corner (+0.028)
     - as r11
     - 930 router markers (701 met3 minimum area)
     - as r10
   * - :doc:`r11_end_to_end_and_eco` (r14)
     - global route, sample delay unflipped; stopped
     - not timed
     - not timed
     - not timed
     - 8,579 after 30 iterations
     - not routed
     - not counted
   * - :doc:`r11_end_to_end_and_eco` (r15)
     - ``make signoff`` to SIGNOFF RUN DONE, ECO keeping the routed file; recorded
     - -0.823 at sign-off, ss_100C_1v60
     - -1.912 (6 endpoints)
     - met at every corner (+0.023)
     - 231 after 30 iterations, allowed
     - 225 router markers
     - 26,298 placed, 280,343 um2; 22,187 synthesized

   * - :doc:`r16_pin_access` (r16)
     - global route, channels capped at half; stopped
     - not timed
     - not timed
     - not timed
     - 1,381 after 30 iterations
     - not routed
     - not counted
   * - :doc:`r16_pin_access` (r17)
     - global placement with exclusive regions; diverged (GPL-0305)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
   * - :doc:`r16_pin_access` (r18)
     - global route without overflow; stopped in repair_design (DPL-0036)
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not counted
   * - :doc:`r16_pin_access` (r19)
     - ``make signoff``, two ECO rounds; SIGNOFF FAIL on stale pending rows and the record, antenna, slack, clocks and electrical open
     - +1.014 at sign-off, ss_100C_1v60
     - 0
     - -0.207 at tt_025C_1v80 (3 endpoints)
     - 0
     - 0 router markers, DRC clean
     - 27,384 placed, 279,705 um2; 22,187 synthesized
   * - :doc:`r16_pin_access` (r20)
     - global route, smaller clock leaf clusters; stopped
     - not timed
     - not timed
     - not timed
     - 54 after 30 iterations, at one gcell
     - not routed
     - not counted

   * - :doc:`r21_clock_nets` (r21)
     - ECO round 2, which split clock nets again
     - +0.350 on the ECO's extraction
     - not summed
     - -1.405 (slow), -0.738 (fast) on the ECO's extraction
     - 0 after a full reroute
     - 0
     - not counted
   * - :doc:`r21_clock_nets` (r22)
     - make signoff from a clean clone of a880800, stopped in the ECO's second round
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
   * - :doc:`r21_clock_nets` (r23)
     - sign-off of the final database
     - +0.972 at sign-off, ss_100C_1v60
     - 0
     - +0.046 at ff_n40C_1v95
     - 0
     - 0 router markers, DRC clean
     - 27,971 logic cells, 286,000 um2; 22,187 synthesized
   * - :doc:`r24_release` (r24)
     - make signoff from a clean clone of e69754b, sign-off
     - +0.972 at sign-off, ss_100C_1v60
     - 0
     - +0.046 at ff_n40C_1v95
     - 0
     - 0 router markers, DRC clean
     - as r23
   * - :doc:`r24_release` (r25, release 1.0)
     - make signoff from a clean clone of 810d9e2, sign-off
     - +0.989 at sign-off, ss_100C_1v60
     - 0
     - +0.039 at ff_n40C_1v95
     - 0
     - 0 router markers, DRC clean
     - 28,017 logic cells, 286,865 um2; 22,187 synthesized

   * - :doc:`r26_clock_repeaters`
     - make signoff from a clean clone, restarted at the ECO stage on e8706f4, sign-off
     - +1.049 at sign-off, ss_100C_1v60
     - 0
     - +0.043 at ff_n40C_1v95
     - 0
     - 0 router markers, DRC clean
     - 28,111 logic cells, 288,076 um2; 22,187 synthesized
   * - :doc:`r27_three_round_eco`
     - make signoff with the three-round ECO, its second and third rounds continued by hand;
       sign-off SIGNOFF PASS
     - +1.041 at sign-off, ss_100C_1v60
     - 0
     - +0.075 at ff_n40C_1v95
     - 0
     - 0 router markers, DRC clean
     - 28,165 logic cells, 288,518 um2; 22,187 synthesized
   * - :doc:`r27_three_round_eco` (run r28)
     - make signoff from an empty build, SIGNOFF PASS; the same databases as run r27
     - +1.041 at sign-off, ss_100C_1v60
     - 0
     - +0.075 at ff_n40C_1v95
     - 0
     - 0 router markers, DRC clean
     - 28,165 logic cells, 288,518 um2; 22,187 synthesized
   * - :doc:`r29_west_density` (run r29)
     - global routing, every timing-driven placement iteration virtual; west region 70.74% placed,
       73.36% after the clock tree
     - not timed
     - not timed
     - not timed
     - 1,969 (GRT-0116), wirelength +20%
     - not routed
     - 1,872 buffers at repair after placement
   * - :doc:`r29_west_density` (run r30)
     - placement, the second timing-driven iteration only kept; west region 72.46%, over run r27's
       71.88%
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 22,284 um2 of timing-driven buffers (+8.99%)
   * - :doc:`r29_west_density` (run r31)
     - ECO only, hold delay cells sized to the need, from run r27's routed database, four threads
     - +1.261 on the ECO's extraction, not signed off
     - 0
     - +0.103 at the fast corner, ECO's extraction
     - 0
     - 0 router markers; 1 slew pin on the ECO's extraction
     - west region 76.83% (run r27: 76.98%)
   * - :doc:`r29_west_density` (run r32)
     - global routing, the placer's buffers taken out after global placement; west region 70.23%
       placed, 72.84% after the clock tree
     - not timed
     - not timed
     - not timed
     - 74 (GRT-0116); 76 with 60 iterations
     - not routed
     - 1,201 buffers at repair after placement
   * - :doc:`r29_west_density` (run r33)
     - global routing, the placer's buffers taken out in the west region only; west region 70.16%
       placed, 72.78% after the clock tree
     - not timed
     - not timed
     - not timed
     - 0 at the first routing; the repair after it stopped (GRT-0232, then signal 11 in the
       global router)
     - not routed
     - 836 buffers at repair after placement
   * - :doc:`r29_west_density` (run r34)
     - make signoff with run r31's change from run r27's build before the ECO; SIGNOFF FAIL on one
       slew pin; west region 76.83%
     - +1.089 at sign-off, ss_100C_1v60
     - 0
     - +0.056 at ff_n40C_1v95
     - 0
     - 0 router markers, DRC clean
     - 28,088 logic cells, 287,711 um2
   * - :doc:`r35_clock_regions` (run r35)
     - global routing, core_clk split by region ahead of the tree builder; the repair after the
       first routing stopped (GRT-0232)
     - not timed
     - not timed
     - not timed
     - 0 at the first routing
     - not routed
     - not counted
   * - :doc:`r35_clock_regions` (run r36)
     - clock-tree trials on run r27's placement, judged on estimated wires; global routing with the
       repairs allowed to overflow (trial X)
     - no setup violation at global routing (trial X)
     - 0
     - 8 hold buffers at global routing
     - 0 (trial X); 20 on run r33's placement (trial V2)
     - not routed
     - 345 buffers at global routing (trial X)
   * - :doc:`r35_clock_regions` (run r37)
     - global routing, trunks with repeaters and clkbuf_8 leaves; the incremental routing after the
       repair overflowed (GRT-0232) and the full reroute with 30 iterations left 2 tracks over;
       100 iterations converged after 53 (trial Z1)
     - not timed
     - not timed
     - not timed
     - 2 after the 30-iteration reroute; 0 after 53 iterations (trial Z1)
     - not routed
     - west region 75.86% at global routing (trial Z1)
   * - :doc:`r38_release_1_2` (run r38)
     - detailed routing; the antenna repair after it stopped on a diode it could not legalise
       (DPL-0036)
     - not timed
     - not timed
     - 50 hold buffers at global routing
     - 0 after the full reroute
     - 0 violations after detailed routing
     - west region 75.86% at global routing
   * - :doc:`r38_release_1_2` (run r39)
     - global routing with the placer's west buffers taken out (run r33's change); 42 tracks over
       after the repair and the full reroute
     - not timed
     - not timed
     - not timed
     - 42
     - not routed
     - west region 72.87% at the clock tree, 75.33% after the repair at global routing (trial W1)
   * - :doc:`r38_release_1_2` (run r40)
     - detailed routing; the antenna repair looped on the same diode, stopped by hand; trials T2 to
       T7 and C1 on its databases
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations after detailed routing
     - west region 76.03% after the ECO of trial T5
   * - :doc:`r38_release_1_2` (run r42)
     - sign-off, SRAM clock leaves split; SIGNOFF FAIL, 28 passed: clocks (3 clock pins over 150 ps
       at tt, port skew in mode shift) and electrical (48 pins over the slew limit at ss, mostly
       clock-tree nets)
     - +1.096 at sign-off, ss_100C_1v60
     - 0
     - +0.075 at ff_n40C_1v95
     - 0
     - DRC clean
     - 283,247 um2 at sign-off; west region 76.0%
   * - :doc:`r38_release_1_2` (run r43)
     - ECO; clock wires estimated with their routed layer mix, antenna margin 10% at global
       routing; the ECO stopped on EST-0104
     - not timed
     - not timed
     - 11 hold buffers at global routing
     - 0
     - 11 antenna violations left after detailed routing
     - west region 75.25% at global routing
   * - :doc:`r38_release_1_2` (run r44)
     - ECO; clock repeaters to far loads; the ECO's antenna repair crashed (signal 11)
     - not timed
     - not timed
     - 6 hold buffers at global routing
     - 0
     - 0 violations, 0 antenna violations after detailed routing
     - west region 75.40% at global routing
   * - :doc:`r38_release_1_2` (run r45)
     - sign-off; SIGNOFF FAIL on placement, LVS, routing, macros, DRC and slew: cells left FIRM
       by the stopped antenna repair
     - not timed at sign-off
     - not timed
     - not timed
     - 0
     - 25 overlaps, li1 shorts and DRC markers at sign-off
     - west region 75.55% in the final database
   * - :doc:`r38_release_1_2` (run r46)
     - ECO; cells set back from FIRM; the ECO's antenna repair crashed (signal 11), as in trial T12
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 0 antenna violations after detailed routing
     - west region 75.41% on the routed database; 279,517 um2 without taps
   * - :doc:`r38_release_1_2` (trials T13 to T15)
     - ECO on run r46's routed database: diode names closed up, antenna rounds in a session of
       their own, guides on the pins' box for nets sent round the SRAMs
     - +1.254 after the ECO (its own extraction)
     - 0
     - +0.099 at ff after the ECO
     - 0
     - 0 violations; 21 slew pins at ss before the guide fix, 0 after
     - 6 nets rerouted on their pins' box
   * - :doc:`r38_release_1_2` (run r47)
     - detailed routing; stopped with DRT-0297 on a diode renamed between routings
     - not timed
     - not timed
     - not timed
     - 0
     - stopped
     - not measured
   * - :doc:`r38_release_1_2` (run r48)
     - sign-off; SIGNOFF FAIL on the record (power 2.4% under release 1.1's) and 14 slew pins at
       ss up to 0.514 ns on two nets of the ECO's repeaters
     - +1.114 at sign-off
     - 0
     - +0.071 at sign-off
     - 0
     - 0 DRC markers, LVS matched at sign-off
     - west region 75.5% in the final database; 280,564 um2 without taps
   * - :doc:`r38_release_1_2` (trial T16)
     - sign-off after the ECO with 20% margins, on run r48's routed database; SIGNOFF FAIL on the
       record and 16 slew pins at ss up to 0.502 ns on one net that the ECO's single rule file
       read at 0.451 ns
     - +1.110 at sign-off
     - 0
     - +0.078 at sign-off
     - 0
     - 0 DRC markers, LVS matched at sign-off
     - cell area 2.8129e+05 um2 at sign-off
   * - :doc:`r38_release_1_2` (trial T17)
     - sign-off after the ECO with each corner's extraction, on run r48's routed database;
       electrical passes; SIGNOFF FAIL on the record's power (2.3% under release 1.1's) and the
       stale pending row
     - +1.104 at sign-off
     - 0
     - +0.095 at sign-off
     - 0
     - 0 DRC markers, LVS matched at sign-off
     - west region 75.8% in the final database; 282,067 um2 without taps
   * - :doc:`r38_release_1_2` (run r50)
     - release 1.2: ``make signoff`` from an empty build, SIGNOFF PASS, 30 passed, and with
       ``--release``; views read back; record renewed; clock skew report open (listed)
     - +1.104 at sign-off
     - 0
     - +0.095 at sign-off (ff)
     - 0
     - 0 DRC markers, LVS matched at sign-off
     - west region 75.8% in the final database; 27,053 cells, 282,067 um2 without taps

   * - :doc:`r51_spare_base`
     - the base with spare cells to detailed routing, restarted at each fix; ECO 1's trials on its
       routed database
     - not taken to sign-off (the trials' slack passed at every corner)
     - not taken
     - not taken
     - 0 from the first routing after 54 extra iterations; up to 10 congested cells allowed after
       the repairs
     - 0 after detailed routing; ECO 1 trial: 0, LVS matched
     - 21 spare clusters, 3,232 um2; chains of 397 to 413 flip-flops
   * - :doc:`r56_release_candidate`
     - ``make signoff`` from an empty build at commit 2e51c06; in the timing ECO at landing
     - not taken
     - not taken
     - not taken
     - as run r51
     - one short left by the timing ECO's routing (a slew repair net over the sample delay); 0 in
       the trial with the corridor fix (run r57's record)
     - as run r51
   * - :doc:`r57_spare_base_trials`
     - the base with three north channel clusters to GDS; trials of the timing ECO on runs r56 and
       r57 and of ECO 1 on run r57
     - timing ECO: setup +0.700 ns slow, 14 slew pins over at ss (best of four variants)
     - not taken
     - +0.388 slow, +0.093 fast (ECO's extraction)
     - 4, 6, 3 and 3 congested cells in the four routings (10 allowed)
     - 0 after detailed routing and after the ECO; ECO 1 trial: 0, antenna 0
     - 22 spare clusters; ECO 1: 48 spares, 88 nets rerouted, via3 and met4 kept
   * - :doc:`r58_release_1_3`
     - ``make signoff`` from an empty build at commit ecdde5b (release 1.3): the base SIGNOFF
       FAIL on slew and the record; ECO 1 again five times at later commits, SIGNOFF FAIL
     - +0.699 at ss (sign-off); 14 slew pins over at ss
     - 0
     - +0.387 ss, +0.173 tt, +0.094 ff
     - as run r57 (4, 6, 3, 3 congested cells)
     - base: 0 markers, LVS matched; ECO 1 (fifth): 4 markers of one same-net spacing error, LVS
       matched
     - 286,271 um2 with 3,386 um2 of spares; west region 75.9%
   * - :doc:`r59_south_strip_trials`
     - global routing trials of the closed south strip (A to D, A2 to A4 and C), the timing ECO's
       fixes on run r58's routed base, ECO 1's checks and edit on run r58's base
     - not taken (trial C at global routing: +1.21)
     - not taken
     - not taken
     - A: 180 congested cells; B: 835; C (mirrored banks): 0 in every routing
     - not routed (ECO 1's edit: 106 violations in its first routing round, stopped on GRT-0029)
     - as run r58
   * - :doc:`r60_release_1_3`
     - ``make signoff`` from an empty build: run r60 at e13b58f (SIGNOFF OPEN on 10 slew pins and
       the record), run r61 at 3b77859 (release 1.3: SIGNOFF PASS, 30 passed, and with
       ``--release``)
     - +1.314 at ss (run r61's sign-off)
     - 0
     - +0.433 ss, +0.195 tt, +0.102 ff
     - 0 in each of the four routings
     - 0 markers, LVS matched
     - 282,082 um2 with 3,386 um2 of spares; west region 75.5%
   * - :doc:`r62_release_1_4`
     - ``make signoff`` from an empty build with the register port's readies dropped with the
       reset: run r62 at 3bf2641 (SIGNOFF FAIL on the record alone, then ``--record``), run r63 at
       2ef4d4c (release 1.4: SIGNOFF PASS, 30 passed, and with ``--release``), the same layout
     - +1.183 at ss (run r63's sign-off)
     - 0
     - +0.437 ss, +0.197 tt, +0.099 ff
     - 0 in each of the four routings
     - 0 markers, LVS matched
     - 280,071 um2 with 3,386 um2 of spares; west region 75.0%

.. toctree::
   :hidden:

   r01_first_placement
   r02_sizing
   r03_outline_err5
   r04_edge_strips
   r05_compact_block
   r06_acs_region
   r07_spine_caps
   r08_narrow_cap
   r09_freeze
   r10_mouth_and_area_mapping
   r11_end_to_end_and_eco
   r16_pin_access
   r21_clock_nets
   r24_release
   r26_clock_repeaters
   r27_three_round_eco
   r29_west_density
   r35_clock_regions
   r38_release_1_2
   r51_spare_base
   r56_release_candidate
   r57_spare_base_trials
   r58_release_1_3
   r59_south_strip_trials
   r60_release_1_3
   r62_release_1_4
