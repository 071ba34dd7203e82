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
