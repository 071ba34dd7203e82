Runs r16 to r19: floorplan revised for pin access
=================================================

Run r15 left every miss at an SRAM pin that faced a channel without rows. The sample delay's read
word ran over 500 um to the output registers (-0.823 ns, up to 420 fF against 27.56 fF), the
parameter store's port 0 faced a soft-blocked north channel, and the survivor banks' clk1 pins at
the far core edges carried 2.84 ns of clock slew. The revision in ``doc/floorplan.rst`` keeps the
outline and the macro order, and changes four things:

- the sample delay's bottom edge rises from 38.00 to 44.90 um, so the south channel holds a VDD and
  a VSS met5 strap clear of the halo and keeps its rows, and the east pins move beside it, so the
  output registers capture the read word at its pins;
- the register port pins may stand over the parameter store's north channel, whose soft blockage
  gives way to a density cap, so the register port logic sits at port 0;
- port 1 of each survivor bank is tied off at the instance, clk1 included (RTL, for the r15 slew
  report), with a clock of its own on the tied pins in the constraints to keep check_setup clean;
- global routing must end without overflow, antennas are repaired after it with a 30% ratio margin
  and after detailed routing, and detailed routing has no iteration cap.

The RTL change passed the function checks (bench 16 of 16 items, coverage, mutants) before any run.

Run r16: channels capped at half their area
-------------------------------------------

Global routing overflowed::

    met1            107380         63806           59.42%             1 /  1 / 180
    met2            111710         63914           57.21%             0 /  5 / 864
    Total           379134        185357           48.89%             4 /  9 / 1381
    [ERROR GRT-0116] Global routing finished with congestion.

729 of the 1,381 tracks lay over the sample delay and 193 over the parameter store, all on gcells
without capacity. The placement showed why: the south channel held 117 output register cells but
also 110 survivor cells (the reversal buffer, which feeds the decision output) and 124 of the sample
delay's, and the north channel held 92 table cells beside the register port. 76 nets then crossed
the macros between the channels and the spine.

Run r17: exclusive regions
--------------------------

Each channel became an exclusive region of its unit. The global placer diverged::

    [INFO GPL-0015] Region area:                 13654.539 um^2
    [INFO GPL-0017] Fixed instances area:       101136.998 um^2
    [INFO GPL-0019] Utilization:                    -5.859 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fixed area, the same in both regions, is about that of the spine's partial blockages: the
placer counts every partial blockage of the core inside each region. Regions were dropped.

Run r18: caps sized to the units
--------------------------------

The north channel was capped at 40% (5,462 um2 for the register port's 5,126 um2) and the south
channel at 10% (1,659 um2 for the output registers' 1,308 um2). Global routing ended without
overflow at its first pass (1,592,361 um of wire against 1,756,622 in r16). The stage then stopped
in repair_design's own legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_survivor/wire7591
    [ERROR DPL-0036] Detailed placement failed.

A detailed placement of the failed database placed every cell without moving that buffer. The
global routing hook now catches this error, legalises and resumes the repair once.

Run r19: rebuilt from synthesis
-------------------------------

The committed scripts, with the per-stage input lists and the hook above, rebuilt the slice from
synthesis. repair_design stopped on DPL-0036 once and resumed. Global routing ended without overflow,
the repair at global routing found no setup violation and 13 hold endpoints, and antenna repair took
502 violations to none with 1,287 diodes in five rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (r10 layout)
     - r19 at global routing
   * - global routing overflow
     - 231 after 30 iterations, allowed
     - 0
   * - worst setup slack, ss_100C_1v60, estimated
     - 1.67 after detailed placement
     - +0.93
   * - antenna violations at global routing
     - repair not run
     - 0 after 1,287 diodes
   * - west region density
     - 72.3% at global placement
     - 75.1% with the diodes
   * - north channel, south channel density
     - soft blockage, no rows
     - 49.3%, 9.6%

.. image:: ../doc/images/vd_slice_grt_r19.png
   :alt: run r19 at global routing, logic shaded by density, macros in grey

Run r19: detailed routing and the ECO stage
-------------------------------------------

Detailed routing, with no iteration cap, reached no violation in 10 iterations (14,869, 8,154,
7,287, 1,181, 183, 44, 9, 1, 1, 0). Antenna repair after it found 33 nets and added 64 diodes, and
the reroute reached no violation again in 7 iterations, 31 minutes in all at eight threads. The
router's antenna check then found no violation.

The ECO stage read the extracted wires and found setup met (+1.132 ns at the slow corner), hold
missed by 7 ps at the fast corner, 713 slew and 22 capacitance violations, and the two trees 60 ps
apart. repair_design left 187 slew violations and the 22 capacitance violations, setup repair had
nothing to do, and four delay cells took hold to +0.050 ns. 204 nets were touched.

Its detailed routing then stopped on wires that it could not read back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1821.6, 20.74) end=(1841.9, 26.86), layer met3 on net out_sample1[4]

53 nets, none of them touched. Taking their wires off and routing again only found the next
batch (36, 29, 24, 19, 14). The routed database holds no such wire: out_sample1[4] has a met3 path
from (1821.6, 26.86) to an extended end point at (1841.9, 26.86) and another from (1821.6, 20.74),
and the router joined the extended point of one path to the first point of the next. Every
reported net holds an extended end point, and 1,427 nets do. With those nets unrouted ahead of
the routing, its first iteration still began at 221,558 violations. The stage extracted the routed
wires in its own session, and extraction rewrites them (it had already been seen to drop the
minimum-area patches, run r13). The extraction now runs in a session of its own and the ECO
session keeps the wires as routed: its detailed routing then began at 4,623 violations and reached
none in 7 iterations.

The stage runs two rounds, since the first round's new clock buffers and delay cells are timed
on estimated wires until they are routed:

.. list-table::
   :header-rows: 1

   * - ECO, extracted wires
     - setup, slow (ns)
     - hold, slow / fast (ns)
     - slew, capacitance violations
   * - routed database
     - +1.132
     - +0.304 / -0.007
     - 713, 22
   * - after round 1 (18 gates to sdlclkp_4, 20 clock buffers, 10 delay cells)
     - +1.145
     - -0.067 / -0.128
     - 350, 26
   * - after round 2 (15 clock buffers, 14 delay cells)
     - +1.142
     - +0.022 / -0.226
     - 230, 23

Run r20: smaller clock leaf clusters
------------------------------------

Run r19 at global routing read up to 180 ps of clock slew at tt_025C_1v80 on leaves of the table
entries' and the reversal buffer's gated clocks, and the output registers 354 ps after the core
clock's register mean. Run r20 rebuilt the clock tree with leaf clusters of at most 10 sinks within
50 um, and moved the input of every leaf buffer of the output registers one level up the tree.
The move took the output registers from +0.359 to -0.079 ns of the register mean. The clusters
did not help: 128 clock pins read over 120 ps at tt on placement estimates, against 121 in run
r19, and global routing ended with 54 tracks of overflow at one gcell over survivor bank 3's
top edge, so the run stopped there. The worst clock slews of run r19 come instead from clock
gates on the macro tree's branches: the tree builder clusters the clock gates with the SRAM clock
pins, and table entry 2's gate in the west region hangs on a leaf in the spine's east part, over
1,000 um away (387 ps at tt on run r19's extracted wires).

Sign-off of run r19
-------------------

``make signoff`` on commit 998ff9e rebuilt only the changed stages and ran every check (excerpt in
``runs/r19_signoff_excerpt.txt``)::

    signoff: SIGNOFF FAIL vd_slice (not signed off): 22 passed; failed: routing, drc, lvs, record;
    open: antenna, slack, clocks, electrical

Routing, DRC and LVS failed only because their pending rows found nothing to fail: the router
left no marker, every DRC rule group passed and LVS matched. The rows are removed. The record
check compared with run r15's figures, which the revision changed. ``signoff run --record`` on the
same database then wrote run r19's figures to ``runs/signoff.csv`` (the file is that command's
output) and passed 25 checks, failing only on the record's own pending row, which is removed::

    SIGNOFF FAIL vd_slice (not signed off): 25 passed; failed: record; open: antenna, slack,
    clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r19
   * - setup, ss_100C_1v60
     - -0.823 ns
     - +1.014 ns
   * - hold, ss / tt / ff
     - +0.023 ns at worst
     - -0.119 / -0.207 / -0.159 ns, one path of the reversal buffer
   * - router markers, DRC, LVS
     - 225, 4 rule groups, one short
     - 0, clean, matched
   * - antenna nets
     - 253
     - 31
   * - slew, capacitance pins at ss_100C_1v60
     - 322, 33
     - 352, 20
   * - clock pins over 150 ps at tt_025C_1v80
     - 9 (183 ps)
     - 83 (672 ps)
   * - trees, east output registers (clock skew report)
     - 421 ps, +316 ps
     - 82 ps, +183 ps
   * - west region density, final
     - 75.7%
     - 75.5%
   * - power at the workload, IR drop
     - 76.2 mW, 0.039%
     - 68.8 mW, 0.039%
   * - placed cells, cell area
     - 26,298, 280,343 um2
     - 27,384, 279,705 um2

The project's own checks passed (scan shift, four-state reset, floorplan, cell list on the final
netlist and GDS) except the clock skew report, which is open. What the revision did not close is
the clock tree: the two ECO rounds traded hold and slew against each other on the reversal buffer
and the table entries' gated clocks, and their antenna violations come from the ECO's reroute.
These belong in the tree itself, at the clock tree stage: the gates need clusters of their own,
apart from the SRAM clock pins, and the output registers' leaves the move of run r20.
