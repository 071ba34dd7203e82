Runs r35 and r36: clock trees by region
=======================================

Run r27's core_clk flip-flops spread over 1,526.7 ps at ss_100C_1v60 at sign-off, and the ECO did
the clock tree's work on routed wires in three rounds. These runs build the tree at its own stage
and judge it there, on the placement of run r27 (its ``3_place.odb``, which a build of commit
bb9c0ee repeats bit for bit through detailed placement).

Cause
-----

The tree builder made one H-tree for the 1,644 free flip-flops over the core's whole outline. Its
branch points over the macros were legalised back to the west region, so west buffers drove leaves
in the spine and the south channel. In run r27's clock-tree database one level-four buffer at
(399, 486) fed leaves at x = 870 to 1,790 um, another at (361, 152) leaves up to x = 1,733 um.
The bottom nets of the tree carried 9 to 12 leaf buffers of clkbuf_16, 7.4 fF each, over regions of
430 by 210 um. The tree script then moved the output registers' leaf buffers one level up, which
loaded two level-three nets and delayed the 292 flip-flops under them by 0.30 and 0.37 ns. The builder
also balances the arrival at a clock gate's pin, not at the flip-flops behind it.

Lines from ``scripts/clock_skew.tcl`` on run r27's clock-tree database, estimated wires::

    core_clk registers                   2252 pins  min  3010.5  mean  3504.4  max  4171.1  spread 1160.6 ps
    core_clk clock gates                   18 pins  min  1416.8  mean  2339.9  max  2800.5  spread 1383.7 ps

Run r35
-------

Commit bb9c0ee splits core_clk into one tree for each region and one for each region's clock
gates, fed through a hub on the spine, and balances each region's flip-flops and each gate's
flip-flops to the latest group after the tree. ``make signoff`` from an empty build stopped at
global routing, in 11 minutes from the clock tree::

    [INFO GRT-0018] Total wirelength: 1593210 um
    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first routing had no overflow. repair_design routes the nets that it changes incrementally,
without congestion iterations, and stops on GRT-0232 at any overflow. Run r33 had met the same
stop after a wider legalisation.

Run r36: trials at the clock tree and global routing
----------------------------------------------------

Each trial ran the clock-tree stage on run r27's placement at four threads, and was judged on its
own database with estimated wires (the trial script and its figures are not part of the flow). The
slew figure is the worst flip-flop clock pin at tt_025C_1v80, which the sign-off limits to 150 ps;
the spread is over core_clk's 2,252 flip-flops at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flip-flop clock slew, tt (pins over 150 ps)
     - Clock buffer input slew, tt
     - Spread, ss
     - Hold cells after the tree
   * - run r27
     - one tree, output registers' leaves moved up
     - 230 ps (38)
     - 458 ps
     - 1,161 ps
     - 212, 2,122 um2
   * - A
     - as r27 without the leaf move
     - 230 ps (38)
     - 472 ps
     - 990 ps
     - 165
   * - B, C, D, E
     - sink clusters of 5 within 30 um, balance_levels, no obstruction awareness, clusters of 16
       within 60 um
     - 215 to 473 ps (38 to 79)
     - 430 to 496 ps
     - 933 to 1,004 ps
     - 160 to 174
   * - F (run r35's tree)
     - one tree a region and one for each region's gates, groups balanced
     - 184 ps (37)
     - 271 ps
     - 325 ps
     - 83, 831 um2
   * - G2
     - F with clkbuf_8 leaves
     - 184 ps (37)
     - 279 ps
     - 362 ps
     - 82
   * - Y2
     - G2, trunk repeaters at most 300 um apart, slow leaf nets split in groups of 150 um
     - 120 ps (0)
     - 331 ps; 494 ps at ss on a table entry's root net
     - 432 ps
     - 90
   * - Y3
     - Y2, and the nets above the copies split in turn
     - 120 ps (0)
     - 457 ps; 725 ps at ss
     - 457 ps
     - 99
   * - Y4 (in the flow)
     - G2, trunk repeaters at most 450 um apart, slow leaf nets split in groups of 250 um
     - 120 ps (0)
     - 279 ps; 417 ps at ss
     - 432 ps
     - 86, 861 um2

Disabling the builder's obstruction awareness had no effect: its log still reads "6 blockages from
hard placement blockages and placed macros will be used". The slow flip-flop pins of F are those
of the table entries, whose 22 flip-flops lie up to 400 um apart and which the builder gives two
leaves, sized by load. Y3's second split hung copies on the region roots' nets and is rejected.

Global routing was tried on run r35's clock-tree database with the repairs allowed to overflow
while they route (``grt::set_allow_congestion`` around repair_design and repair_timing, trial X).
The stage completed: the first routing had no overflow after 23 extra iterations, repair_design
inserted 345 buffers in 331 nets, eight hold buffers followed, and the incremental routing after
each repair ended without overflow. Track use at the end: met1 53.05%, met2 51.58%, met3 31.88%,
met4 33.89%. The west region held 75.42% of its rows, against 75.69% in run r27 at the same stage.

The same change on run r33's placement, with the new tree (trial V2), stopped at the first routing
with 20 tracks of overflow at survivor bank 3's top edge (y = 414 um), where run r32 had also
overflowed. Run r33's placement is therefore not taken up.

Verdict: Y4's tree and trial X's handling of the repairs go into the flow (commit 38396bf).

Run r37
-------

``make signoff`` of commit 38396bf from an empty build reached global routing in 15 minutes. The
clock-tree database matched trial Y4's figures. The first routing ended without overflow after
three extra iterations (wirelength 1,599,150 um), and repair_design inserted 360 buffers in 342
nets. The flow's detailed placement after it moved one buffer 495.8 um, and the incremental
routing then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    grt_setup: incremental routing ended with overflow, routing again in full
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The full routing with 30 extra iterations left two tracks over in two gcells at the parameter
store's north edge (x = 496.8 um, y = 890.1 um, nets of ``u_regs/store_data``), the place where run
r32 had overflowed. The north channel there holds as many clock buffers and hold delay cells as in
run r27 (43 to 45 clkbuf_16 and 43 to 44 dlygate4sd3_1 on the clock-tree databases of runs r27,
r35 and r37), so the tree did not crowd it.

Fix: the full routing after an overflowing incremental routing runs up to 100 extra iterations
(commit 271d7f2). On run r37's clock-tree database (trial Z1) it converged after 53, with a
wirelength of 1,624,542 um, and the stage completed in 14 min. The west region then held 75.86%
of its rows, against 75.69% in run r27 at the same stage: 614 um2 more clock cells and 890 um2 less
hold delay.
