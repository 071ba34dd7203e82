r01: first placement at ERR_BITS 6
==================================

The first synthesis of the full RTL, at ERR_BITS 6 without an adder map, gave 45,521 cells and
260,187 um2 of standard cells. The 46% outline on a 2:1 rectangle was then 1849.2 x 924.8 um.
Global placement put the macros as planned and kept the channels between them empty, but the
placer had to raise its own target density::

   [WARNING GPL-0302] Target density 0.7200 is too low for the available free area.
   Automatically adjusting to uniform density 0.8500.

The floorplan check read 85.2% in the west region and 75 to 84% along the spine, against about
60%. Setup at global placement was -13.49 ns, on BMU nets that a buf_1 drove over long distances
(3.4 ns of slew). One repair_design, outside the flow, brought it to -0.66 ns on one BMU path.

The cause of the density is the outline. Two macro rows take 795 um of the 925 um height, so the
west region is about 209 um wide and the spine 44 to 85 um tall. The same placement on a core of
2000 x 1000 um read 59% in the west region and +1.29 ns, but that core starts at 30.5% and breaks
the 46% requirement, so it was not taken.
