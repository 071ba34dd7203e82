Detector slice interface
========================

This document gives everything that is seen at the pins and registers of ``vd_slice``. Cycle
numbering, the pipeline and the acceptance rules are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock and budget
     - Function
   * - core_clk
     - in
     - 1
     - north
     - 13.333 ns
     - core clock
   * - reg_clk
     - in
     - 1
     - north
     - 26.666 ns
     - register clock, core_clk divided by two outside the slice, rising with every second core_clk edge
   * - core_rst_n
     - in
     - 1
     - north
     - asynchronous
     - core reset, active low
   * - reg_rst_n
     - in
     - 1
     - north
     - asynchronous
     - register-domain reset, active low
   * - scan_en
     - in
     - 1
     - north
     - mode shift
     - scan shift enable, held low in mode func
   * - scan_in
     - in
     - 6
     - north
     - mode shift
     - scan chain inputs
   * - scan_out
     - out
     - 6
     - north
     - mode shift
     - scan chain outputs
   * - in_sample0, in_sample1
     - in
     - 8 each
     - west
     - core_clk, 5.3 ns input delay
     - equalized samples, two's complement, sample 0 first in time
   * - in_valid
     - in
     - 1
     - west
     - core_clk, 5.3 ns
     - sample pair present; must be high in every cycle of a gate
   * - in_gate
     - in
     - 1
     - west
     - core_clk, 5.3 ns
     - sector gate, high through a dataset
   * - in_set
     - in
     - 4
     - west
     - core_clk, 5.3 ns
     - parameter set for the next dataset, unless CONTROL forces one
   * - out_decision
     - out
     - 2
     - east
     - core_clk, 6.0 ns output delay
     - decided bits of one step, bit 1 first in time
   * - out_sample0, out_sample1
     - out
     - 8 each
     - east
     - core_clk, 6.0 ns
     - the samples of the same step
   * - out_valid
     - out
     - 1
     - east
     - core_clk, 6.0 ns
     - the step was accepted and its in_valid was high
   * - out_gate
     - out
     - 1
     - east
     - core_clk, 6.0 ns
     - the step belonged to an accepted dataset
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 12 each
     - north
     - reg_clk, 13.3 ns
     - byte address
   * - s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready
     - in
     - 1 each
     - north
     - reg_clk, 13.3 ns
     - AXI4-Lite handshakes
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - north
     - reg_clk, 13.3 ns
     - write data and byte strobes
   * - s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid
     - out
     - 1 each
     - north
     - reg_clk, 13.3 ns
     - AXI4-Lite handshakes
   * - s_axi_bresp, s_axi_rresp
     - out
     - 2 each
     - north
     - reg_clk, 13.3 ns
     - OKAY (00) or SLVERR (10)
   * - s_axi_rdata
     - out
     - 32
     - north
     - reg_clk, 13.3 ns
     - read data

The south edge has no pins. Every output comes straight from a flip-flop, but for s_axi_awready,
s_axi_wready and s_axi_arready, which are each a flip-flop ANDed with the internal register reset
(see Resets in the specification). Every input goes to a flip-flop through at most a little logic. Every port is timed with a sky130_fd_sc_hd__buf_2 driver
and a 15 fF load.

West and east timing
--------------------

You present step n's pins so that they are stable around core edge n. The east port shows step n's
decisions, samples, valid and gate from edge n + 202 until edge n + 203. The latency is the same for
every step, so the ECC decoder and the adaptation loop can stay aligned by count.

Every east output is 0 from the second core edge after core_rst_n is sampled low, through the reset
and through edge 201 after it. Outside accepted datasets ``out_gate``
and ``out_valid`` are 0, ``out_sample0`` and ``out_sample1`` carry the raw samples of the step, and
``out_decision`` carries the decisions of zero-metric steps. Only steps with ``out_valid`` high carry
detected data.

The dataset rules that you must follow at the west port are:

* Hold in_valid high in every cycle of a gate. A low in_valid inside an accepted gate is a protocol
  error, flagged in EVENTS.valid_gap.
* Present a new in_set no later than the first cycle with in_gate low before the dataset that needs
  it, and hold it until the gate rises.
* Keep in_gate low for at least 18 cycles when the next dataset needs a load (new set or a pending
  reload), and for at least 1 cycle otherwise. A dataset whose gate rises earlier is dropped whole and
  EVENTS.dropped is set.

While CONTROL.set_force is 1, CONTROL.force_set takes the place of in_set, and the same rules hold for
it. Its cycle of presentation is the core cycle after the reg_clk edge that performs the CONTROL write
(see `Register port`_).

Register port
-------------

The register port is an AXI4-Lite slave on reg_clk with a 12-bit byte address and 32-bit data. It
has no PROT signals and allows one outstanding transaction in each direction.

* Write: the slave waits until both AWVALID and WVALID are high, then raises AWREADY and WREADY
  together for one cycle. It performs the write and raises BVALID, which stays high until BREADY.
  A write to the parameter store waits for the store's grant (see :doc:`specification`). BVALID
  of a store write rises 3 reg_clk cycles after its handshake while the grant is high, and at most
  12 reg_clk cycles after it when a load or a store read goes first.
* Read: the slave raises ARREADY for one cycle after ARVALID, and RVALID, with RDATA and RRESP, stays
  high until RREADY. For ID, CONTROL, STATUS and EVENTS, RVALID rises at the reg_clk edge after the
  handshake, with the value that the register held just before that edge.
* Address bits 1:0 are ignored.
* While reg_rst_n is in effect no ready is raised and BVALID and RVALID are low.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - read only
     - 31:16 0x5644, 15:8 revision 0x02, 7:0 ERR_BITS
     - 0x56440205
   * - 0x004
     - CONTROL
     - read and write
     - 1:0 bm_shift; 8 reload, write 1 to request a reload, reads 0; 19:16 force_set; 20 set_force
     - 0
   * - 0x008
     - STATUS
     - read only
     - 3:0 loaded set; 4 tables valid; 5 load active; 24:16 latency in core cycles (202)
     - core state
   * - 0x00C
     - EVENTS
     - write 1 to clear
     - 0 valid_gap; 1 dropped
     - 0
   * - 0x400 to 0x7FC
     - STORE
     - read and write
     - parameter store word (offset - 0x400) / 4, which is set x 16 + pattern; t in 7:0, w in 13:8, o in 21:14, 31:22 stored and unused
     - undefined

Other bits of the registers read 0 and ignore writes. A field changes only if the strobe of its
byte is set (bm_shift and the EVENTS bits in byte 0, reload in byte 1, force_set and set_force in
byte 2). The store honours all four byte strobes. Reads of unmapped addresses (0x010 to 0x3FC and
0x800 to 0xFFC) return 0 with SLVERR, and writes there are ignored with SLVERR. Writes to ID and
STATUS are ignored with OKAY. A dropped rise or a valid gap at step n sets its EVENTS bit at the
first reg_clk edge after core edge n + 1.

force_set and set_force are alone in byte 2, so byte writes of bm_shift or reload leave them as they
are, and one byte-2 write changes both. A full-word CONTROL write writes them too, so software that
writes CONTROL whole must carry their values. ID bits 15:8 give the revision, 0x02 with ECO 1.
Revision 0x01 (releases 1.2 to 1.4) reads ID 0x56440105, reads force_set and set_force as 0 and ignores writes
to them.

A register write is performed at the reg_clk edge that raises BVALID. While set_force is 1, the core
uses force_set as its parameter set from the core edge after that reg_clk edge on. See
:doc:`specification` for the loads that this starts.

bm_shift takes effect for the next accepted dataset, so neither a register write nor a register
reset changes a dataset in flight. The reload bit and the forced set act as described in
:doc:`specification`.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write of one address accepted in the same reg_clk cycle
     - the read returns the value before the write
   * - a store read and a store write both waiting for port 0
     - the read goes first
   * - an event and a write one to clear of the same EVENTS bit in the same reg_clk cycle
     - the bit is set afterwards
   * - a store write and a table load
     - arbitrated by request and grant, so the write lands either before the load reads the word or after the load ends; in the second case the tables keep the old word until the next load
   * - a reload that the core sees while a load is active, including a load that starts at that edge
     - the reload stays pending and starts a second load when the first ends
   * - a reload written during a dataset
     - the load starts at the gate fall
   * - a CONTROL write of bm_shift during a dataset
     - the dataset keeps its bm_shift, and the next accepted dataset takes the new value
   * - a store write while the core is in reset
     - completes, because the grant is high during a core reset
   * - a core reset during a load
     - the load is abandoned and a new load starts after the release
   * - a byte-1 reload write or a byte-0 bm_shift write while set_force is 1
     - force_set and set_force stay as they are, and a reload loads the forced set again
   * - a full-word CONTROL write
     - bm_shift, reload, force_set and set_force are written together, so a word with set_force 0 ends the force
   * - a forced set, or set_force, that the core takes in any cycle of a load (from the edge at which the load starts up to the edge at which it ends)
     - the load ends on the set it started with, and a second load of the new set starts at the next edge, or at the gate fall if the gate rose in between
   * - a forced set written during a dataset
     - the dataset keeps its tables, and the load of the forced set starts at the gate fall
   * - a forced set that the core takes at the gate fall
     - as a new in_set presented then: the gap to the next dataset counts from the later of the first cycle with the gate low and the cycle in which the core takes the forced set
   * - a register-domain reset alone while set_force is 1
     - force_set and set_force become 0, the core uses in_set again from the next core edge, and a load of in_set's set follows as for a change of in_set (at the gate fall if a dataset is running)
   * - a core reset alone while set_force is 1
     - the force stays, and the post-reset load reads force_set
   * - a forced set that the core takes at edge 0 after a core reset (a write performed at the reg_clk edge before it)
     - the post-reset load reads the forced set
   * - a forced set that the core takes at edge 1 after a core reset, or later while the post-reset load runs
     - the post-reset load reads in_set's set, and a load of the forced set follows when it ends
   * - a read and a write of CONTROL presented during a register-domain reset
     - both are taken together as soon as the reset ends, with their readies high after the first reg_clk edge out of reset, and the read returns 0
   * - a transfer presented while reg_rst_n falls, in the reg_clk cycle before the first edge at which the register-domain reset is in effect
     - no ready is high at that edge, so the transfer is not taken there. It is taken after the reset, as one presented during it. A transfer taken at an earlier edge is cleared by the reset, and its response can be lost
