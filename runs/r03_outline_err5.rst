r03: the 46% outline at ERR_BITS 5
==================================

At 235,162 um2 the 46% outline is 1822.1 x 908.5 um. With 40 um data channels toward the north and
south edges the floorplan script stopped::

   West region x 10.12 to 192.08, spine y 449.30 to 479.60
   Error: floorplan.tcl, 157 floorplan: the core is too small for the macro rows

The parameter store's port 0 needs 69 wires along the north channel, which fit in 30 um on met1 and
met3, so both data channels were cut to 30 um. The spine is then 44 um between the parameter store
and the sample delay and 72 um between the survivor banks.

Placement then ran, but the placer's target rose past its limit, and detailed placement after the
clock tree failed on 11 BMU cells::

   [INFO GPL-0079] New target density: 1.4384773
   [INFO GPL-0053] Target density 1.4385 exceeds the maximum allowed 0.9900.
   [ERROR DPL-0036] Detailed placement failed.

Setup at detailed placement was -1.18 ns. The soft blockages covered every channel and every
edge strip, about 177,000 um2 of the 511,000 um2 of free area. The edge strips along the survivor
banks face only port 1 pins that are tied off, so they don't need to stay clear.
