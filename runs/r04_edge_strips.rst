r04: survivor edge strips opened
================================

The blockages now cover the four channels between macros (on the address side of each macro) and
the two data channels of the parameter store and the sample delay. The survivor banks' edge strips
take logic. Placement, resizing, detailed placement and the clock tree completed.

The placer still raised its target, to 1.12 after timing-driven resizing, and the floorplan check
reads 78.3% in the west region and 69 to 81% along the spine against about 60%. These four misses
stand in ``signoff/pending``. A variant that let cells into the address channels at 40% density
failed detailed placement (DPL-0033), so the channels stay fully blocked.

Setup at detailed placement, ideal clocks, func mode at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - WNS (ns)
     - -1.18
     - 0.00 (worst slack +2.28)
   * - TNS (ns)
     - -7.55
     - 0.00
   * - placed cells
     - not counted
     - 37,258
   * - placed area (um2)
     - not counted
     - 289,867

The worst path is the add-compare-select loop of state 5, which the placer spread along the spine::

   Startpoint: u_acs/u_state[5].state_metric[1]$_SDFF_PN0_
   Endpoint: u_acs/u_state[5].state_metric[1]$_SDFF_PN0_
      0.92    0.92 ^ u_acs/u_state[5].state_metric[1]$_SDFF_PN0_/Q (sky130_fd_sc_hd__sdfxtp_4)
      0.54    1.47 ^ u_acs/place10612/X (sky130_fd_sc_hd__buf_4)
      ...
      0.55   10.35 ^ u_acs/place6277/X (sky130_fd_sc_hd__buf_2)
     12.93   u_acs/u_state[5].state_metric[1]$_SDFF_PN0_/CLK, less 0.40 uncertainty
     -0.30   12.63   library setup time
              2.28   slack (MET)

After the clock tree, before the post-tree repair, the flow's report reads -1.49 ns on output-port
paths: the output registers are not at the east edge, and their data cross the core on buffer chains.

Global routing did not converge. The flow's global_route ran its 30 extra iterations, dropped the
clock nets' non-default rules and started again, and after 45 minutes it was stopped. A separate
global_route on ``4_cts.odb`` with 5 extra iterations and a 0.2 adjustment on met1 to met4 ended
with congestion::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report lists at least 20,000 congested edges (the report stops at 10,000 of each direction)
with a total overflow of at least 66,754 tracks. 18,042 of them lie over the macros, 970 in the
spine and 988 in the channels and edge strips, for example::

   violation type: Horizontal congestion
      srcs: net:u_survivor/selected_word\[8\] net:u_survivor/net9274 net:u_acs/net10418 ...
      comment: capacity:0 usage:6 overflow:6
      bbox = (1179.9000, 289.8000) - (1186.8000, 296.7000)

The SRAMs leave no horizontal capacity over them and only part of met4, so every net whose cells
lie on both sides of a macro row overflows there. The logic that did not fit west of the macros was
spread along the spine and into the survivor edge strips, and the ACS along the whole spine, so its
nets cross the macros. Opening the edge strips made the placement legal, but it made the routing
worse. The next floorplan has to keep the logic on one side of each macro row: either a core that
holds the logic west of the macros and in the spine, or a macro arrangement that leaves a wider
spine at 46%.

The arithmetic shows why no channel setting fixes this. At 46% the free area is 511,010 um2. Of
it, about 180,000 um2 lies in the address channels, the data channels and the strips along the
macro rows, where logic either blocks pin access or puts nets across the macros. The west region
and the spine hold about 330,000 um2 even with the survivor banks flush to the core edges, against
about 297,000 um2 of placed cells and taps, or 90%. The plan's estimate of 0.40 mm2 of cells gave a
2000 x 1000 um core; the measured 0.235 mm2 at ERR_BITS 5 shrinks the core while the macros keep
their size. Run r01 placed the ERR_BITS 6 netlist on 2000 x 1000 um at 59% in the west region with
+1.29 ns, but that outline starts at 30.5% (27.5% at ERR_BITS 5), below the required 46%.

