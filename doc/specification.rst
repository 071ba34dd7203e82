Detector slice specification
============================

The detector slice ``vd_slice`` is an 8-state, radix-4 partial-response Viterbi detector for one
track of the tape-drive read channel. It takes one pair of equalized samples in every core cycle,
decides two bits in every core cycle and hands the decisions, together with the samples that
produced them, to the ECC decoder exactly 202 core cycles later. The chip carries sixteen slices.
Each is implemented flat on sky130_fd_sc_hd with six ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros,
using only the yield-approved cells.

Pins, register map and bus behaviour are in :doc:`interface`. This document describes what the
slice computes, when it computes it, and how it is built.

Operation
---------

A dataset is a run of cycles with ``in_gate`` high. The equalizer presents one pair of 8-bit
two's complement samples in every cycle of a dataset, with ``in_valid`` high. Between datasets
``in_gate`` is low and ``in_set`` selects one of the sixteen parameter sets (data band and tape
direction) in the parameter store. While CONTROL.set_force is 1, CONTROL.force_set selects the set in
place of ``in_set``. When the set changes, or when you write the reload bit, the slice copies the set
into its working tables while the gate is low.

Every core cycle is one trellis step of two bits, whether or not a dataset is running. In a step
that is not part of an accepted dataset every branch metric is zero, so two such steps leave all
state metrics equal and a new dataset needs no metric reset. The east port shows, 202 cycles after
each step, the two decided bits of that step, the two samples of that step, and the gate and valid
of that step as the detector saw them.

Trellis
-------

The state after a step is the last three bits (x, u1, u2), newest last, with index
s = 4x + 2u1 + u2. A step takes bit u1 and then bit u2 and moves state (a, b, x) to (x, u1, u2).
Each state therefore has four predecessors, p(d) = 2d + (s >> 2), named by the two-bit decision
d = 2a + b. The branch from p(d) into s has index i = 16a + 8b + 4x + 2u1 + u2 = 8d + s.

Sample 0 is predicted from the pattern (a, b, x, u1) and sample 1 from (b, x, u1, u2). A pattern
index has the oldest bit as its most significant bit, so branch i uses pattern i >> 1 for sample 0
and pattern i & 15 for sample 1.

Arithmetic
----------

``ERR_BITS`` (E) is a parameter of ``vd_slice`` from 5 to 7. The delivered block uses 5, the value
whose placed size came nearest the planned 36,000 cells at the trial synthesis, which ran ABC's
abc_area.script (ABC_AREA = 1, 36,499 placed cells, run r02). Synthesis has run abc_speed.script
(ABC_AREA = 0) since run r10, because it needs
less routing for the same slack, and the same RTL now gives about 22,200 synthesized and about
26,000 placed cells. The planned size is therefore about 26,000 placed cells at ERR_BITS 5. E stays
at 5, because the frozen outline rests on it, and no cell is added to reach the first estimate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - error
     - e = y - t[p], with sample y and target t[p] both 8-bit signed
     - 9 bits signed
   * - clipped error
     - c = e limited to the range -(2^(E-1) - 1) to +(2^(E-1) - 1)
     - E bits signed
   * - pattern metric
     - m_j[p] = min(1023, ((w[p] * c^2) >> 4) + o[p]), w[p] 6-bit unsigned with 16 meaning 1.0, o[p] 8-bit unsigned
     - 10 bits
   * - branch metric
     - bm[i] = min(511, (m_0[i >> 1] + m_1[i & 15]) >> bm_shift), bm_shift 0 to 3
     - 9 bits
   * - candidate
     - cand_d = (SM[p(d)] + bm[8d + s]) mod 4096
     - 12 bits
   * - state metric
     - SM'[s] = cand of the winner
     - 12 bits

In a step that is not live, every bm[i] is 0. A step is live when it belongs to an accepted
dataset and its ``in_valid`` is high.

State metrics wrap modulo 4096. The spread of the state metrics never exceeds two steps of the
largest branch metric (1022), so candidates lie within 1533 of each other and the sign of a 12-bit
difference orders any two of them. Candidate j is less than candidate i when bit 11 of
(cand_j - cand_i) mod 4096 is 1. The winner is the least candidate, and a tie goes to the lower d.
The new state metric is the winner's candidate, and the decision of state s is the winner's d.
Each step gives 16 decision bits, with state s at bits 2s+1:2s.

All state metrics are reset to 0 by the core reset, so that a four-state simulation carries no
unknown value.

Pipeline and latency
--------------------

Core cycles are counted in core_clk rising edges. Step n is the sample pair that the west input
registers capture at edge n. Edge 0 is the first edge after a core reset at which the core leaves
reset (see `Resets`_).

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Unit
     - Work
   * - S0
     - n
     - ``vd_input``
     - west port registers
   * - S1
     - n+1
     - ``vd_tables``, ``vd_bmu``
     - dataset acceptance, live bit and bm_shift of the step; clipped error against t
   * - S2
     - n+2
     - ``vd_bmu``
     - square of the clipped error
   * - S3
     - n+3
     - ``vd_bmu``
     - product with w
   * - S4
     - n+4
     - ``vd_bmu``
     - shift, offset o and saturation to the pattern metric
   * - S5
     - n+5
     - ``vd_bmu``
     - 32 branch sums, bm_shift and saturation
   * - S6
     - n+6
     - ``vd_acs``
     - add, compare and select; 16 decision bits of survivor step j = n + 6
   * - output
     - n+202
     - ``vd_output``
     - east port registers

The latency from a sample pair at the west pins to its decisions and delayed samples at the east
pins is therefore 202 core cycles, constant, against the limit of 272. The survivor memory accounts
for 196 of them (survivor step j leaves at edge j + 196).

The working tables are read by S1 (t), S3 (w) and S4 (o). The live bit and the shift travel with
the data from S1 to S5.

The add-compare-select loop is the only recursion that can't be pipelined. It holds a 12-bit add,
a 12-bit comparison, the winner decode and a 4-way select built from AND-OR gates (the cell list
has no mux4). With parallel-prefix carries it takes about 8.5 ns at ss_100C_1v60 after derating,
against 12.9 ns. A ripple of fa_2 cells would take about 23 ns.

Survivor memory
---------------

Decisions are kept in four survivor banks of 256 words of 32 bits. Survivor step j is the
decision word that the ACS registers at edge j, so j counts core edges from the reset.

Steps are grouped in blocks of L = 64. Block B holds steps 64B to 64B + 63 in 32 words. Word w
holds step 64B + 2w in bits 15:0 and step 64B + 2w + 1 in bits 31:16. Block B goes to bank B mod 4
at word 32 x ((B div 4) mod 8) + w, so every word of every bank is used. A word is complete when its
odd step is in the decision register at edge j. It is registered at edge j + 1 and the macro
captures the write at edge j + 2.

Once block B + 1 is written, the traceback engine works on it for 64 cycles starting at
R0 = 64B + 130. Read i (0 to 63) is captured by its bank at edge R0 + i. Reads 0 to 31 take the words
of block B + 1 from the last to the first (training, 64 steps). Reads 32 to 63 take the words of
block B from the last to the first (decode). Each word read is registered at edge R0 + i + 1, and the
traceback pointer steps through it, odd step first, and is registered at edge R0 + i + 2. The
pointer is state 0 when it steps through the first training word.

One step of the pointer through a step's decisions takes d from bits 2s+1:2s, decodes the bits
u1 = s[1] and u2 = s[0] of that step, and moves to s = 2d + (s >> 2).

The 64 decoded pairs of block B go into half B mod 2 of a double-buffered reversal buffer of
2 x 64 pairs. The pair from word w is written at edge R0 + 65 - w. Step 64B + m leaves through the
east port register at edge R0 + 66 + m, in time order.

In every block time one bank is written, one trained, one decoded and one free, so each bank port
carries reads or writes but never both at once. The traceback depth is 64 steps, which the latency
bound allows with 70 cycles to spare.

Sample delay
------------

The sample delay memory holds one word for every step: {gate, valid, sample1, sample0} in bits
17:0, where gate is the step's acceptance and valid is its live bit. Port 0 writes the word of step n
(write registers at edge n + 2, macro capture at edge n + 3). Port 1 reads it 198 words later, with
the macro capture at edge n + 201, and ``vd_output`` registers it at edge n + 202, beside the
decisions of the same step. The write address is a free-running counter.

``out_gate`` and ``out_valid`` come from the stored acceptance, not from the raw pins, so a dataset
that the detector dropped never appears as valid at the east port.

Working tables and parameter store
----------------------------------

The parameter store holds 16 sets of 16 patterns. Word set x 16 + p holds t in bits 7:0 (signed),
w in bits 13:8 and o in bits 21:14 of pattern p. Bits 31:22 are stored and not used.

The working tables are 16 entries of {t, w, o} in flip-flops, each behind its own clock gate.
A load copies one set into them with 16 reads of port 1. After a core reset the loaded set reads 0 and the tables are not valid
until the first load ends. A load that starts while the tables are valid leaves them marked valid,
but no dataset is accepted while it runs.

Acceptance
~~~~~~~~~~

The rules below use the values registered before a core edge. ``gate_q`` is the registered
``in_gate``. ``set_q`` is the registered selected set, which is CONTROL.force_set while
CONTROL.set_force is 1 and ``in_set`` otherwise.

* A load is wanted while the tables are not valid, while ``set_q`` differs from the loaded set, or
  while a reload is pending.
* The core is ready while the tables are valid, no load is active and none is wanted.
* A rise of ``gate_q`` is accepted if the core is ready at the edge after it (edge n + 1 for a rise at
  step n). The dataset then stays accepted until the gate falls. A rise that is not accepted drops
  the whole dataset: all its steps have zero branch metrics, ``out_gate`` stays low for it, and
  EVENTS.dropped is set.
* bm_shift is sampled from CONTROL at the edge that accepts a dataset, and holds for the whole
  dataset.
* An accepted step with ``in_valid`` low sets EVENTS.valid_gap. It is still taken as a step with zero
  branch metrics. This phantom step shifts the trellis, so it is a protocol error. The decisions
  are then those that the model gives, and ``out_valid`` is low for that step.

Loads
~~~~~

A load starts at an edge when a load is wanted, no load is active, ``gate_q`` is low, and no
parameter-store write has been requested at this edge or the one before. A load that starts at edge
e reads word set x 16 + p at edge e + 1 + p (macro capture) and writes table entry p at edge e + 2 + p.
At edge e + 17 the load ends, the tables become valid and the loaded set is updated. A pending
reload is cleared when a load starts.

A load therefore starts after a core reset, when in_set changes while the gate is low, when the
gate falls after in_set changed during a dataset, and after a reload request. At a gate fall a load
starts only if in_set differs from the loaded set or a reload is pending, so software that rewrites
the active set in 16 writes keeps the old tables until it writes reload.

A change of the selected set through force_set or set_force acts exactly as a change of in_set. Unlike
a legal in_set, a register write can change ``set_q`` in any cycle of a load. The load takes ``set_q``
into its read address when it starts and records the loaded set from that address, so it ends on the
set it started with. A load of the new set follows it.

A reload request is an event. The register domain raises a pulse for one reg_clk cycle when
CONTROL is written with the reload bit set, and the core detects its rising edge once. The core sees
a reload at the core edge after the reg_clk edge that performs the write. A reload seen in a gap
starts a load at the next edge, and one seen while a load is active, including a load that starts at
that edge, starts a second load when that load ends. A reload during a dataset waits until the gate
falls.

Shortest gap
~~~~~~~~~~~~

Let f be the latest of the first step with the gate low, the step at which a new in_set value is
presented, and the core edge at which the core sees a reload (in_set must stay stable until the gate
rises). With no store write in progress and no load still running at step f, a dataset whose gate
rises at step n is accepted if n >= f + 18. A load that is still running finishes first, and a
second load follows it. The shortest gap between datasets is
therefore 18 cycles when a load is needed and 1 cycle when none is. A store write that is waiting
for the port delays a load by at most six core cycles. A gate that rises earlier drops the dataset.

Arbitration with store writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 of the parameter store runs on reg_clk for the register port and port 1 on core_clk for
loads. The macro leaves a read undefined while the same word is written, so loads and store writes
are arbitrated by a request and a grant between the domains:

#. A store write accepted on the bus sets the request ``wreq`` at the next reg_clk edge.
#. The core holds ``grant`` high whenever no load is active. During a core reset the grant is high.
#. At a reg_clk edge that sees both ``wreq`` and ``grant``, the write registers drive port 0 for one
   reg_clk cycle, the macro captures the write at the next reg_clk edge, and ``wreq`` falls then.
#. A load starts only at a core edge at which ``wreq`` was low at that edge and the one before, and
   ``grant`` falls at that edge.

A write captured at reg_clk edge r is performed while reg_clk is low, and ends one core cycle before
the earliest load read. No store write is in flight while a load reads, in any phase of the two
clocks, and assertions in the RTL check it. Reads of the store on the bus use port 0 as well and need
no grant.

Resets
------

Each reset pin is active low and may be asserted at any time. It passes through a ``vd_reset_sync``
of two plain flip-flops in its own clock domain. Assertion and release both pass through the two
stages, so the internal reset changes only at a clock edge and every flip-flop behind it is reset
synchronously on an ordinary timed path. The reset synchronizers are not scanned.

If core_rst_n is sampled high at core edge r and stays high, the internal core reset falls after
edge r + 1 and edge r + 2 is edge 0.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length at the pin
     - Why
   * - core_rst_n
     - 4 core_clk cycles
     - two synchronizer stages, then at least two edges of internal reset to clear the live bits and
       the branch-metric register behind them
   * - reg_rst_n
     - 4 reg_clk cycles
     - two synchronizer stages, then at least two reg_clk edges to clear the bus state and the
       write request

A core reset alone clears the core. The state metrics go to 0, every live bit to 0, the survivor and
sample delay pointers restart, a load in progress is abandoned, and the tables become invalid. The
grant is high during the reset, so store writes complete. After the release the core loads the
selected set. It takes no dataset until it has seen in_gate low and that load has finished, so a
dataset running at the release is dropped whole (without the dropped event, because the core sees no
rise). A counter cleared by the reset holds every east output at 0 through edge 201, until the word
of step 0 reaches the east port at edge 202. The register domain keeps CONTROL and EVENTS, so a
forced set stays in force. ``set_q`` is 0 during the reset and takes the selected set at edge 0.
``gate_q`` is 1 during a core reset, so a gate already high at edge 0 makes no rise. The post-reset
load starts at edge 1 at the earliest and reads the set that ``set_q`` takes at edge 0.

A register-domain reset alone clears CONTROL (bm_shift, force_set and set_force 0), EVENTS, the reload
pulse, the write request and the bus state. No ready is high at an edge at which it is in effect.
AWREADY, WREADY and ARREADY are each their flip-flop ANDed with the internal reset, so a ready
registered at the edge at which the reset takes effect falls after that edge, and the transfer stays
presented until the reset ends. A store write in flight
is either completed or dropped whole, and no other word changes. The core runs on, and keeps the
bm_shift of the dataset in flight until the next accepted dataset, which takes CONTROL's new value.
If set_force was 1, ``set_q`` follows ``in_set`` again from the next core edge, and a load follows
as for a change of in_set.

While a domain is in reset its port accepts nothing. The bus raises no ready, and the core ignores
in_valid and in_gate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Source
   * - core_clk
     - 13.333 ns
     - 40 ns
     - port
   * - reg_clk
     - 26.666 ns
     - 40 ns
     - port, core_clk divided by two outside the slice, rising with every second core_clk edge

Both clocks are created on their ports with aligned waveforms. The crossings between them are
ordinary single-cycle paths timed at 13.333 ns. The reload pulse, the write request, the grant,
CONTROL (force_set and set_force included), STATUS and the event bits all cross this way. Core events last exactly two core cycles, so
exactly one reg_clk edge sees each. A core reset that acts at the core edge after an event cuts it
to one cycle, and the event can be lost. The clock-tree script balances reg_clk's insertion delay to
core_clk's. There is no asynchronous clock.

Setup is signed off at ss_100C_1v60 with 5% OCV and 400 ps of uncertainty, hold at ss_100C_1v60 and
ff_n40C_1v95 with 50 ps.

Scan
----

Every flip-flop except the reset synchronizers is scanned, in six chains balanced within 5%. In mode
shift both clocks run at 40 ns with the same waveform. The cell list has no lock-up latch, so a chain
that crosses from one clock tree to the other does so once, and hold is repaired there. Clock gates
are sdlclkp_2 cells behind ``vd_clock_gate`` with SCE on scan_en, so every gated register shifts.
No chain ends on a synchronizer.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``vd_input``
     - core
     - west port registers
   * - ``vd_tables``
     - core
     - acceptance, loader, working tables, core side of the arbitration
   * - ``vd_bmu``
     - core
     - 32 ``vd_pattern_metric`` units and the 32 branch sums
   * - ``vd_acs``
     - core
     - 8 ``vd_acs_state`` units and the state metrics
   * - ``vd_survivor``
     - core
     - decision packing, four survivor banks, bank rotation, traceback, reversal buffer
   * - ``vd_sample_delay``
     - core
     - sample delay memory and its pointers
   * - ``vd_regs``
     - reg
     - AXI4-Lite slave, registers, parameter store
   * - ``vd_output``
     - core
     - east port registers and the output mask
   * - ``vd_sram_256x32``, ``vd_clock_gate``, ``vd_reset_sync``
     -
     - wrappers for the macro, the integrated clock gate and the reset synchronizer
   * - ``vd_prefix_adder``, ``vd_prefix_less``
     - core
     - Kogge-Stone adder and modulo comparison of the add-compare-select loop

Floorplan
---------

The core is a rectangle about twice as wide as it is tall. Utilization is the synthesized
standard-cell area over the core area less the macros, 46% at the start. The six macros
(479.78 x 397.5 um each) stand in two rows of three in the east part of the core, and the datapath runs
west to east along the spine between the rows.

::

            north pins over the west region: s_axi_*, clocks, resets, scan
     +-----------------+--------------+--------------+--------------+
     | registers       | PARAM  (MX)  | SURV0  (R0)  | SURV1  (R0)  |
     | tables          +--------------+--------------+--------------+
   W | BMU         ACS -> packing ---- spine ---- traceback, reversal | E
     |                 +--------------+--------------+--------------+
     |                 | DELAY  (MX)  | SURV2  (MX)  | SURV3  (MX)  |
     +-----------------+--------------+--------------+--------------+

Port 0's data, mask and clock pins lie on the macro's bottom edge, its address and controls on the
lower left. Port 1's data and clock lie on the top edge, part of its address on the right edge and
addr1[7:4] on the bottom edge. The north survivor banks are therefore unflipped, with port 0 facing
the spine, and the south row is flipped (MX) for the same reason. The parameter store is flipped so
that port 0 faces a channel along the north edge towards the register logic and port 1's data face
the spine towards the tables. The sample delay's read data face a channel along the south edge.
The built floorplan (``doc/floorplan.rst``, Macros) places the sample delay in the east column and,
from release 1.3, mirrors the middle column's survivor banks in x (MY and R180), so that port 0
still faces the spine and its address pins face the address channel beside their drivers.
Each address that a port splits over two edges gets a driver on each side.

The sizes and margins of the outline are derived in :doc:`floorplan` from the first synthesis.
Signals use met1 to met4. met5 carries the power straps that meet the chip grid, with met4 straps
below.
