# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Release 1.3's run r58: ECO 1's final database on the base of release 1.3, logic shaded by density, macros in grey, spare cells in orange (free) and red (used by ECO 1), ECO 1's nets in black](doc/images/vd_slice_eco1_r58.png)

**Release 1.2 stays the current release: SIGNOFF PASS, 30 passed, from an empty build (run r50,
commit c1a4af4). Release 1.3 is not made: its run did not pass.** This checkout holds release
1.3's flow, the base with spare cells and ECO 1, the first functional change as a metal-only ECO.
Run r58 (`runs/r58_release_1_3.rst`), `make signoff` from an empty build in a clone at commit
ecdde5b:

- The base: SIGNOFF FAIL on slew and the record alone. 14 pins over 0.5 ns at ss_100C_1v60 and 3
  at tt_025C_1v80 (worst `u_survivor/wire7610/A` 0.747 ns), on long nets that run about 1,000 um
  on met1 along the strip under the south SRAM row, where no repeater can stand; five attempts
  are recorded in `runs/r57_spare_base_trials.rst`. The record check compares with release 1.2's
  figures, which are not renewed for a base that is not signed off. Both stand in
  `signoff/pending`. Every other check passed, and so did the project's checks but the clock
  skew report, which stays listed.
- ECO 1: SIGNOFF FAIL; see "ECO 1 in run r58" below.

The commits after ecdde5b change ECO 1's scripts, the ECO 1 synthesis target of `flow/flow.mk`,
`signoff/pending` and the documents, and no input of the base's stages, so `make signoff` at this
checkout rebuilds run r58's base; with the rows now in `signoff/pending` its verdict would read
OPEN rather than FAIL (not run). ECO 1's figures are those of commit 917ccf0.

Release 1.2 is run r50's database: `make signoff` from an empty build, started at commit 52ccbcd;
before its ECO stage read any file the run's checkout moved to commit c1a4af4, which changed only
`runs/`, the renewed sign-off record and `signoff/pending` (no flow input), so the run is that of
c1a4af4. Check out c1a4af4 to rebuild it; commits from 683c8d2 on add the spare cells and no
longer rebuild release 1.2. Its figures are in the tables below (`runs/r38_release_1_2.rst`,
`runs/r50_signoff_excerpt.txt`, `runs/r50_handoff_views.txt`, picture
`doc/images/vd_slice_final_r50.png`).

Release 1.1 was run r27's database (commit 73b0b06, `runs/r27_three_round_eco.rst`). Release 1.0
was run r25 (`runs/r24_release.rst`).

### What changed between release 1.2 and release 1.3

- The base carries 22 spare clusters of 15 cells each (3,386 um2, 44 flip-flops), placed after
  global placement by `flow/scripts/spare_cells.tcl`: a west grid of six, one at each macro
  column's middle in the spine, three in the north channel (one every 160 um, so that every point
  of the register port has two within reach), two in the south channel, and a reserve of eight at
  the register port. Logic spares are dont_touch, their inputs tied low; spare flip-flops are
  sinks of their area's clock tree and stand in the scan chains with D tied
  (`doc/floorplan.rst`, Spare cells). To make room, the spine beside the parameter store is capped
  at 8% for global placement (5% in release 1.2), and the spine's step at the sample delay at 20%.
- Global routing gets 100 extra iterations; every routing of the stage, the first included, may
  leave up to 10 congested cells for detailed routing (4, 6, 3 and 3 in run r58), and the antenna
  repairs run with `-allow_congestion`.
- The timing ECO keeps the global router's guides for a net whose pins' box crosses a macro
  (run r56's short over the sample delay).
- ECO 1 is the first functional change, made with metal and vias only: CONTROL bits 19:16
  force_set and bit 20 set_force in byte 2 alone, and ID revision 0x02 (0x56440205). The change to
  the RTL, the bench, the model and the case generator is the patch `eco/eco1.patch`, which
  `make eco1-src` applies to a copy under `build/eco1/src`; the copy is synthesized with the base's
  own script and that netlist is the reference for equivalence. `eco/eco1_edit.py` connects spares
  and existing cells on the base's final database, finding each net by the function that it
  computes of named registers, and fails if a register that it touches has no whole free cluster
  within 250 um. `eco/trim_def.py` cuts the nets that lose pins back to the pins they keep.
  `eco/eco1_route.py` routes the changed nets on met1 to met3 in a scratch session where every
  other net is held fixed: tapped nets keep their wires and get a branch from a tap on their met1
  or met2 wiring, held nets that leave a changed net no legal route are released and listed, clock
  nets never are, and a spare whose pin a clock wire blocks is not taken again.
  `eco/splice_def.py` puts the routed nets and branches into the edited DEF, and
  `eco/changed_masks.py` lists the masks that changed and fails if a clock net's wires moved. No
  cell is added, removed, moved or resized. ECO 1 has its own sign-off configuration,
  `signoff/vd_slice_eco1.toml`, with the same locked limits and a [frozen] table against the base
  that keeps via3, met4, via4 and met5 and at most 88 rerouted nets.
- `make signoff` builds the base, signs it off, applies ECO 1 and signs that off, and its summary
  gives both verdicts; `make signoff-eco1` runs the ECO's part alone on a base already built.
  CI also applies the patch and runs the ECO configuration's bench.

### Figures against release 1.2

From the sign-off's report of each run and the project's checks (`runs/r58_release_1_3.rst`):

| Figure | Release 1.2 (run r50) | Release 1.3's base (run r58) |
|---|---|---|
| standard-cell area | 282,067 um2 | 286,271 um2, of it the spares 3,386 um2 (330 cells) |
| west region density | 75.8% | 75.9% (bound 76%) |
| spine beside the parameter store | 13.3% | 18.5% |
| setup at ss_100C_1v60 | +1.104 ns | +0.699 ns |
| hold at ss / tt / ff | +0.353 / +0.162 / +0.095 ns | +0.387 / +0.173 / +0.094 ns |
| hold delay cells of the timing ECO | (run r50's record) | 64 |
| core_clk spread | 1,010.8 ps | 791.1 ps (open) |
| trees' means, core_clk minus reg_clk | +51.7 ps | +162.8 ps (150 at most, open) |
| worst clock slew at tt | 133.3 ps | 145.1 ps |
| power at the workload | 68.51 mW | 68.87 mW |
| slew pins over 0.5 ns at ss | 0 | 14 (open) |
| nets rerouted by the timing ECO | 788 | 799 |
| scan chains | 393 or 394 flip-flops | 397 to 415, 4.3% apart |

### ECO 1 in run r58

The ECO 1 part of run r58 stopped in its synthesis: the flow read the patched copy's file list
when make started, before `make eco1-src` had written it into an empty build. After the fix
(commit 39f6ac5) ECO 1 was run five times with `make signoff-eco1` on run r58's base in the same
build, each time with a fix to what the one before showed; the figures below are the fifth's
(commit 917ccf0), so ECO 1's figures do not come from the same commit as the base's. ECO 1 is not
signed off: SIGNOFF FAIL on routing and DRC (one same-net spacing error on met1 and met2 where a
branch meets its net's old wire at the tap of `spare_r0_ff0_q`), on [frozen] via3 and met4 (one
via of `u_regs/_199_`, a tapped net routed again whole because its old wires blocked another
changed net), on its goal of rerouted nets (90 against 88, set from the fourth run), and on its own
slew pins (81 at ss_100C_1v60, worst `spare_n2_aoi/A1` 1.248 ns: the read-back terms of bits 16
and 20 stand in cluster n2, so that a whole cluster stays within reach of s_axi_rdata[20], and take
the fields and read_control from the reserve 260 to 490 um away on spare drivers). What passed:

- equivalence with the patched copy's synthesis, the RTL match, the gate-level bench, structure,
  crossings, LVS, antennas, IR drop, parasitics, setup and hold at every corner (+0.699 ns at ss,
  hold +0.387 / +0.173 / +0.095 ns at ss / tt / ff), clocks, SDC;
- [frozen]: 0 cells added, removed, moved or resized; ports, clock tree, base layers, pins, pin order
  and outline kept; via4 and met5 kept; 90 nets rerouted against a list of 91
  (`scripts/eco_rerouted.py` passes);
- the masks changed: li1, mcon, met1, via, met2, via2, met3, and via3 and met4 on `_199_` alone;
  0 of 452 clock nets changed; 50 spares used (clusters n2, r0 to r7, w5), and a whole cluster
  stays within 250 um of every register that ECO 1 touches;
- the project's checks on ECO 1's database: scan shift through all six chains, the four-state reset
  check with ID 0x56440205, the floorplan check, the spare reach and the cell lists.

`runs/r58_release_1_3.rst` has each ECO 1 run with the tool's lines. `make views`, the spare
table, `signoff run --release` and `--record` were not run for release 1.3, since neither
configuration passed.

## RTL freeze

The RTL was frozen at commit 08382d2. One change has been made since, for a report: port 1 of each
survivor bank, which is never read, is tied off with its clock (the r15 slew report showed 2.84 ns
of clock slew on those clk1 pins at the far core edges). Bench, coverage and mutants passed before
and after it. The latency stays at 202 cycles. The outline is fixed with the freeze:

| Quantity | Value |
|---|---|
| synthesized standard-cell area at the freeze | 235,162 um2 (32,468 cells and 6 macros, ERR_BITS 5, mapped for delay) |
| macro area | 1,144,275 um2 |
| core | 1822.06 x 908.48 um at (10.12, 10.88), 1,655,305 um2, 2.01:1 |
| starting utilization at the freeze | 235,162 / (1,655,305 - 1,144,275) = 46.0% |
| die | 1842.30 x 930.24 um, 1,713,781 um2 |

The planned size was about 36,000 cells. ERR_BITS 5 was chosen at the trial synthesis, which mapped
for delay and placed 36,499 cells (run r02). Synthesis has mapped for area since run r10, because it
needs less routing for the same slack, so the same RTL now gives 22,187 synthesized cells and
27,053 logic cells in the final database (run r50; 28,165 in run r27). ERR_BITS stays at 5, because the frozen outline rests on it, and no cell is added to
reach the first estimate.

## Targets and results

This table is release 1.2's. Figures come from run r50 (`make signoff` from an empty build, commit
c1a4af4's flow) and the sign-off command's report on its final database unless named otherwise;
release 1.1's figures are in `runs/r27_three_round_eco.rst` and the table above. Every SRAM figure
rests on the kit's typical-only view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s (FIGURE mbps), on the RTL and on the final netlist | r50 sign-off, bench and gatesim |
| latency | constant, at most 272 cycles | 202 cycles at the pins | r50 sign-off, bench and gatesim |
| coverage | 90% lines and branches | 100% lines (358 of 358), 100% branches (91 of 91) | r50 sign-off |
| mutants | 26 of 30, 14 of 20 control | 100% (30 of 30), 100% of control (20 of 20) | r50 sign-off |
| cell count | about 36,000 (see above) | 22,187 synthesized; 27,053 logic cells in the final database, 282,067 um2 | r50, `scripts/count_cells.tcl` |
| outline | locked die area 1,713,700 to 1,713,800 um2 | 1842.30 x 930.24 um, 1,713,781 um2 | r50 sign-off, floorplan check |
| west region density | 76% at most, derived in `doc/floorplan.rst` | 75.8% in the final database | r50, floorplan check |
| global routing | no overflow | 0 | r50, global routing |
| detailed routing | no violation | 0, and 0 after each of the ECO's routings | r50 |
| setup, ss_100C_1v60, with OCV | no violation | +1.104 ns | r50 sign-off |
| hold, ss / tt / ff | no violation | +0.353 / +0.162 / +0.095 ns | r50 sign-off |
| slew, capacitance, fanout | within limits | 0 pins over at every corner; worst slew 0.434 ns at ss (an SRAM address pin), worst SRAM pin load 24.3 fF | r50 sign-off |
| clock slew | 150 ps at tt_025C_1v80 | 0 of 2,367 clock pins over, worst 133.3 ps; 0 of 2,397 on the routed database before the ECO (worst 134.2 ps, SRAM clock pins and clock gates included) | r50 sign-off; `scripts/clock_pin_slew.tcl` before the ECO |
| port clock skew | 0.5 ns in mode func | 0.350 ns at ss, 0.191 ns at tt, 0.124 ns at ff on core_clk; reg_clk within 0.034 ns | r50 sign-off |
| antennas | none | 0 nets | r50 sign-off |
| DRC, LVS | clean | clean, matched | r50 sign-off |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.039% (0.705 mV), fed over the met5 pins | r50 sign-off |
| power at the workload | recorded | 68.51 mW (typical corner) | r50 sign-off |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | r50 sign-off |
| sign-off record | figures within 2% of `runs/signoff.csv` | within (record of trial T17, the same database; run r50's `--record` wrote the same figures) | r50 sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; and with `--release` | r50 (`make signoff` from an empty build) |
| clock trees | both trees and the port registers within 150 ps | trees +51.7 ps; east output registers +33.2 ps, register port groups within 6.1 ps; west input registers -195.4 ps (open, below) | r50, `scripts/clock_skew.tcl` |
| spread within core_clk | 500 ps at ss_100C_1v60 (`scripts/clock_skew.tcl`) | 1,010.8 ps (open, below) | r50, `scripts/clock_skew.tcl` |
| scan | six chains within 5% | 393 or 394 flip-flops (0.3%), all six flush on the final database | r50, floorplan check and scan shift |
| cell list | no removed cell | none in the final database, the final netlist and the GDS | r50 |
| four-state reset | no X after reset | pass | r50 |
| hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | written and read back, every check passing; `make test-views-check` caught 20 of 20 broken copies | r50 database (release 1.2), `make views` at c1a4af4 |

## What is open

Closed by the floorplan revision (runs r16 to r19): every used SRAM pin faces powered rows, the
output registers capture the sample delay's read word at its pins, the register port sits at the
parameter store's port 0, global routing ends without overflow, antenna repair and timing repair
run at global routing, detailed routing converges with no iteration cap, DRC and LVS are clean.

Closed in run r23 (`runs/r21_clock_nets.rst`): setup and hold at all three corners, clock slew at
tt_025C_1v80 and capacitance. The clock gates no longer share the macro tree's wide clusters, the
ECO splits slow clock nets by place with copies of their drivers and buffers the SRAM read pins,
and it repairs antennas after its own routing.

Closed in run r25 (`runs/r24_release.rst`): the clock skew of the east output registers, now
+46.5 ps from the core_clk registers' mean, since the ECO puts a stage ahead of their leaf buffers
when they come early. The ECO also raises or buffers the drivers of slow loads on the extracted
wires, which cut the slew misses from 225, 46 and 35 pins (run r24) to 77, 2 and 0 at ss, tt and ff.

Closed in run r26 (`runs/r26_clock_repeaters.rst`): the port skew of core_clk (0.392 ns at ss
against 0.5), the last antenna net, and every slew miss on a clock net. The ECO puts repeaters on
clock nets whose loads lie far from their driver, takes the output registers' extra stage out
again when they come late, repairs antennas in up to three rounds, and repairs hold to 0.1 ns in its
later rounds.

Closed in runs r27 and r28 (`runs/r27_three_round_eco.rst`): the last slew miss, and SIGNOFF PASS
from `make signoff` with an empty build (run r28). The ECO's third round
raised the driver of the one net that the second round's routing had left at 0.535 ns, repaired
hold to 0.1 ns at the fast corner once more, and ended with no slew, capacitance or antenna miss;
the sign-off command passes every check on the database.

Closed in release 1.2 (runs r35 to r50, `runs/r35_clock_regions.rst` and
`runs/r38_release_1_2.rst`):

- West region density: 75.8% in run r50's final database (75.4% on its routed database before the
  ECO), within the derived 76%, from the clock tree built at its stage (no clock repair in the
  ECO), hold cells sized to the need, and the 10% antenna margin at global routing. Taking the
  placer's buffers out of the region (run r33's path, run r39) gains nothing at global routing,
  where the repair upsizes the same drivers, and overflows there; that path is closed.
- Clock slew on the routed database before the ECO: no clock pin over 150 ps at tt_025C_1v80 in
  run r50 (worst 134.2 ps of 2,397 pins, SRAM clock pins and clock gates included), and the ECO
  added no clock-tree cell (above).
- The ECO's antenna repair no longer stops (runs r44 and r46 crashed on a taken diode name), its
  rerouted nets are no longer sent round the SRAM rows (up to 943 um in trial T14), and its
  extraction reads what the sign-off reads at each corner; slew after the ECO passes at every
  corner (worst 0.434 ns at ss, an SRAM address pin).

Open for release 1.3 (the spare cells and ECO 1), from run r58 (`runs/r58_release_1_3.rst`) and
the trials before it (`runs/r57_spare_base_trials.rst`):

- The base's slew: 14 pins over 0.5 ns at ss_100C_1v60 and 3 at tt_025C_1v80 after the timing ECO
  (worst 0.747 ns), on nets that run about 1,000 um on met1 under the south SRAM row, where no
  repeater can stand. Five attempts are recorded (buffers that legalisation moved taken out, a
  second ECO round, double-width wires, met1 cut to 10% in that strip at global routing, and the
  ECO as it was), none better than 14 pins. The remedy lies in the base's routing of that strip
  or in the floorplan; it was not tried.
- ECO 1: a same-net spacing error at one tap, via3 and met4 changed on one net routed whole, its
  own slew pins on the nets from the reserve to cluster n2 (81 at ss), and its goal of rerouted
  nets (90 against 88). The figures come from the fifth ECO 1 run on run r58's base at commit
  917ccf0, not from the release run's commit.
- The trees' means: core_clk 162.8 ps after reg_clk against 150 (+51.7 ps in release 1.2); the
  core_clk spread fell to 791.1 ps from 1,010.8 (both in `signoff/pending` under clock_skew).
- The record (`runs/signoff.csv`) holds release 1.2's figures and no row for ECO 1.
- On run r56's base, ECO 1's avoidance of a spare whose pin a clock wire blocks did not converge;
  on run r58's base no clock net blocked in the last round.

Open (the checks among them are listed in `signoff/pending`, each with its reason):

- Spread within core_clk at ss_100C_1v60: 791.1 ps on release 1.3's base (run r58), 1,010.8 ps in
  run r50's final database and 983.7 ps on its routed database before the ECO, against the 500 ps
  that `scripts/clock_skew.tcl` holds
  (1,526.7 ps in release 1.1). Three attempts are recorded: the tree by region (runs r35 to r38,
  1,327.6 ps in run r42), the clock wires estimated as they route (run r43), and repeaters to far
  loads (runs r44 and r45). The tree is balanced on estimated wires, and routed clock nets still
  run two to three times their estimate; the west input registers are 195.4 ps early of core_clk's
  mean (150 at most). The release goes on from this database, as the plan for release 1.2 allows
  for a target missed after three recorded attempts.
- The ECO reroutes more than the nets it touched: its detailed routing also changed the wires of
  453 neighbouring nets in run r50 (14 of them clock nets), the router's own repair of the
  violations that its changes cause; it connected no clock pin to another net (above). The margins and extraction that closed the
  slew raised the nets that it routes without wires from 199 (run r48) to 788, and it took
  16 min 11 s in run r50 (5 min 19 s in run r45).
The block is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
Python 3 and the sky130A kit in `$PDK_ROOT`. Make `build/` a link to a folder of your choice; every
generated file goes there.

The test command is:

    make ci

`.ci/run` installs the packages it needs and calls it. It runs the model self-test, a regeneration
check of the bench cases, the four-state reset check and its fault case, the bench with coverage and
mutants (`make function`), the stage input lists (`make check-stage-inputs`), the ECO's
re-encoding of misread wires with a lossy case (`make test-wire-turns`), the flow through global
placement with its checks (`make ci-flow`), the fault cases of the cell-list and floorplan checks,
the scan shift simulation with its fault case, and ECO 1's bench on the patched copy
(`make eco1-bench`). It ends on one `N passed, N failed` line (13 steps; about 10 minutes on this
machine beside a flow run).

`make signoff` rebuilds the base's layout to GDS from the checkout (synthesis, floorplan,
placement with the spare cells, clock tree, global and detailed routing, the timing ECO stage,
final reports and GDS), then runs
`signoff run signoff/vd_slice.toml` with every check, both modes and the three corners, and the
project's own checks on the final layout: the scan shift simulation through all six chains, the
four-state reset simulation, the floorplan check (utilization, outline, pin sides, macro
orientation, chains and their balance), the clock skew report, the spares' reach
(`scripts/spare_reach.py`: every register within 250 um of a cluster on its clock) and the cell
list on the final netlist and GDS. It then builds ECO 1 on the base's final database (`make eco1`:
the patched copy, its synthesis, the spare connections, the trimming of nets that lose pins,
the routing of the changed nets and branches, the variant's final report and GDS under
`build/flow/results/sky130hd/vd_slice/eco1`, and the masks and clock nets that changed, which
fails if a clock net's wires moved), runs `signoff run signoff/vd_slice_eco1.toml`, compares the
rerouted nets with the ECO script's list (`scripts/eco_rerouted.py`), and runs the scan shift,
four-state reset (with the copy's RTL and ID 0x56440205), floorplan, reach (a whole cluster within
250 um of every register that ECO 1 touched) and cell-list checks on ECO 1's final netlist and
GDS. Its summary is in
`build/signoff_run/summary.txt` and gives both verdicts; it fails when either fails.
`make signoff-eco1` runs the ECO's part alone on a base that the build already holds. Each stage runs only when the
content of its inputs changed: the results before it, the flow settings that it reads, and the
scripts and constraint files that it sources (`make check-stage-inputs` checks these lists against
the hooks in `flow/config.mk`). From an empty build run r50 (release 1.2) took 61 min 59 s to the summary
at eight threads, beside other runs on the same machine: about 4 min to
placement, 1 min 38 s for the clock tree, 4 min 1 s for global routing, 26 min 51 s for detailed
routing with its antenna rounds, 16 min 11 s for the ECO, and 8 min 42 s for the final stage, the
GDS and the checks. Run r45, with a lighter ECO, took 44 min 41 s. Release 1.1's flow, with the
three-round ECO, took 3 h 42 min (run r28), of which the ECO's rounds took 143 min.

`make views` writes the hand-off views of ECO 1's database (`VIEWS_VARIANT=base` for the base's)
to `build/views`: GDS, LEF abstract, Liberty for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
(each written in an OpenROAD session of its own), netlist with and without supply pins, SPEF, the
SDC of both modes, and the spare table `vd_slice_spares.txt` (instance, master, place, clock, and
the function that ECO 1 gave each spare, or free). For each mode and corner it
also writes an SDC whose port delays are resolved to numbers on the final database
(`flow/scripts/handoff/resolve_sdc.tcl`), which a plain OpenSTA reads without the sign-off tool's
helper. Run `make signoff` on the same final database first, because the SPEF of each corner comes
from the sign-off run. The target then reads every view back in KLayout and OpenSTA, compares the
port slacks of each resolved SDC with those of its mode file and the helper in OpenROAD, counts
removed cells in the final netlist and GDS by rule, and fails on any fault; `make test-views-check`
shows each read-back check failing on a broken copy. `make views-doc RUN=<run>` regenerates the pin
and timing tables of the integration notes. The throughput and latency at the pins come from the
bench's workload run, which the sign-off's gate simulation (gatesim) also runs on the final netlist;
in run r50 the sign-off read 150.004 Mb/s and 202 cycles, and the gate simulation fails on a
latency other than 202 but does not hold the rate.

Other targets: `make eco1-src`, `make eco1-bench`, `make eco1-function`, `make eco1-synth`,
`make eco1`, `make kit` (restricted cell views), `make synth`, `make floorplan`, `make place`,
`make dplace`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make check-floorplan`, `make check-stage-inputs`, `make cases` (regenerates `tests/cases`),
`make xcheck`, `make scan-shift`, `make test-wire-turns`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench and its AXI4-Lite master |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases and the check fixtures |
| `tests/xcheck/` | the four-state reset check |
| `tests/scan/` | the scan shift simulation |
| `tests/eco/` | the test of the ECO's wire re-encoding |
| `flow/` | cell-list set-up and check, constraints by mode, ORFS settings and hooks, spare cells |
| `eco/` | ECO 1: the patch to the RTL, bench, model and case generator, the copy maker, the spare connection, trimming, routing, splice and mask scripts |
| `scripts/` | CI steps, sign-off run, floorplan check, clock skew report, spare reach check, clock pin slew and ECO clock comparison reports, cell count, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, model |
| `runs/` | run table and records |
