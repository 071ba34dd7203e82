Integration notes
=================

These notes are for you if you place ``vd_slice`` on the read-channel chip. The chip carries sixteen
copies, one per track channel, each with the equalizer to its west and the ECC decoder to its east.

Clocks
------

Both clocks enter on the north edge. reg_clk must be core_clk divided by two, rising with every
second rising edge of core_clk. The slice times every crossing between the two clocks as an ordinary
single-cycle path, so their relative phase at the ports is part of the timing budget.

The skew between the core_clk and reg_clk ports must not exceed 150 ps in either direction, in both
modes. The slice's constraints add this figure to the uncertainty between the two clocks for setup
and for hold, and its hold repair works to it. The chip's clock network has to meet it too.

In mode shift both clocks run at 40 ns with the same waveform and the same phase.

Resets
------

core_rst_n and reg_rst_n are active low and can be asserted at any time. Hold core_rst_n low for at
least 4 core_clk cycles and reg_rst_n low for at least 4 reg_clk cycles, with both clocks running,
because the slice resets its flip-flops synchronously behind a two-stage synchronizer in each domain.
Either reset can be applied alone. What each does is in :doc:`specification`.

Data ports
----------

The east outputs follow the west inputs by exactly 202 core cycles. STATUS bits 24:16 report the
same figure, so software can check the alignment that the ECC decoder and the adaptation loop
assume. The west port timing assumes 5.3 ns of input delay and the east port 6.0 ns of output delay,
both against the mean clock arrival at the slice's port registers.

After a core reset the east outputs stay at 0 for 202 cycles, and out_gate and out_valid stay low
until the first dataset that the slice accepts reaches the east port.

Software
--------

To change a parameter set, write its 16 words into the store window and then write CONTROL with
the reload bit set. Until the reload, the slice keeps the tables it loaded, even across a gate fall,
so that a half-written set is never used. EVENTS.dropped reports a dataset that started before a
load could finish; EVENTS.valid_gap reports in_valid low inside a gate.

Power
-----

The slice's power straps on met5 meet the chip grid. The slice is signed off at 3% static drop per
rail from its met5 straps, with 5 mW for each SRAM macro at full activity. The chip grid's own drop
comes on top of this, so the chip budget must leave the slice its 3%.
