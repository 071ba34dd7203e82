Run r56: a release candidate of 1.3
===================================

Run r56 was ``make signoff`` from an empty build, in a clone of commit 2e51c06 that did not change
during the run, on eight threads. Earlier candidates were stopped: runs r52 and r54 in the antenna
repair at global routing, which run r51 showed would not finish (fixed by commits d75014d and
1a0abd1, ``runs/r51_spare_base.rst``), run r53 in its first minutes for the same reason, and run
r55 in detailed routing by a stop meant for another run, whose command line matched its build. Run
r56 itself was started four times before, at commits a5ff988, d19bb9c, 88a497a and 8e5df86, and
stopped before global routing each time that an ECO 1 trial changed the ECO scripts.

The base built through detailed routing as run r51 did: the first global routing ended without
overflow, the routings after the repairs within their allowance, and detailed routing with no
violation. The timing ECO rerouted 843 nets, and its detailed routing then held one violation
through 64 iterations and through each antenna round::

    violation type: Short
        srcs: inst:u_sample_delay/u_delay_ram.u_sram net:u_output/eco_late_slew_net_18053
        bbox = (1613.3800, 45.5200) - (1613.5200, 441.7800) on Layer met2

The net is a slew repair buffer's, between the spine and the output registers in the south
channel. The ECO gives a net without wires whose guides reach more than 138 um past its pins a
guide on its pins' box on li1 to met4 (``flow/scripts/eco/corridor_guides.tcl``, added in release
1.2 for nets that the incremental router sent round the SRAM rows). This net's box spans the sample
delay from its bottom edge to its top, so its guide lets the router run met2 across the macro,
which the macro's obstruction forbids. Keeping the router's own guides for a net whose pin box
crosses a macro would remove the cause; that change is not made.

Its ECO 1 stage runs the ECO scripts of commit 2e51c06, which ECO 1's trials have since changed
(routing up to met4, rounds that release blocking nets, jumpers, the selects and read-back terms
placed for the antenna rule, the held nets' RECT patches, the supply rules), so that stage is
expected to fail. The run was still in the timing ECO when this record was written, and none of
its sign-off results are recorded.

Afterwards
----------

The session ended during the run's timing ECO, which ended it too. Its databases up to detailed
routing (``5_3_fillcell.odb``) stayed in its build folder and served the trials of the next
session: the timing ECO with the corridor fix (0 violations after detailed routing, 35 slew pins
over), the attempts on slew, and ECO 1's reach test with the old pool
(``runs/r57_spare_base_trials.rst``).
