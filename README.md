# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Final database of run r50 (release 1.2): logic shaded by density, macros in grey](doc/images/vd_slice_final_r50.png)

**Release 1.2 is the current release: SIGNOFF PASS, 30 passed, from an empty build.** Release 1.2
is run r50's database: `make signoff` from an empty build, started at commit 52ccbcd; before its ECO
stage read any file the run's checkout moved to commit c1a4af4, which changed only `runs/`, the
renewed sign-off record and `signoff/pending` (no flow input), so the run is that of c1a4af4. It
took 61 min 59 s to the summary beside other runs on the same machine. Its summary: the sign-off
command SIGNOFF PASS with 30 checks passed (frozen, rebuilt, levels and faults not applicable), and
the project's scan shift, four-state reset, floorplan and cell-list checks passed; the clock skew
report failed as listed in `signoff/pending` (below). On the same database
`signoff run signoff/vd_slice.toml --release` gave SIGNOFF PASS, 30 passed, `make views` wrote the
hand-off views and read them back with every check passing, and `signoff run --record` wrote
its figures to `runs/signoff.csv`, the same as trial T17's record on the same database, so the file
stands as committed (`runs/r50_signoff_excerpt.txt`, `runs/r50_handoff_views.txt`). Commit c1a4af4,
and any later commit that leaves the flow's inputs as they are, rebuilds it; HEAD does.

Release 1.1 was run r27's database: `make signoff` of commit 1f56b71 with a three-round ECO,
repeated bit for bit from an empty build by run r28 (commit 73b0b06's inputs) with SIGNOFF PASS, 30
passed, in 3 h 42 min; its own floorplan check was open on the west region's density, 77.0%
against the derived 76%. Check out 73b0b06 to rebuild it (`runs/r27_three_round_eco.rst`, picture
`doc/images/vd_slice_final_r27.png`). Release 1.0 was run r25 (`runs/r24_release.rst`).

### What changed between release 1.1 and release 1.2

- The clock tree is built and balanced at its own stage: core_clk is split by region under a
  buffered trunk, slow leaves and leaves of SRAM clock pins are split by place, long clock nets
  get repeaters halfway to far loads, and the tree is estimated with the layer mix that clock wires
  route on (`doc/floorplan.rst`, Clock trees). The ECO makes no clock repair: in run r50 it added no
  clock-tree cell and changed the pins of no clock net but one, the idle clk1 tie-off of survivor
  bank 2, whose diodes only changed names (`scripts/eco_clock_compare.tcl`); it resized 67 data
  buffers into or within the clkbuf family, all on signal nets.
- The ECO makes one round of repairs on extracted wires: SRAM read pins, `repair_design` at 80% of
  the limits, slow drivers raised or buffered halfway to their loads, hold cells sized to the need,
  a pass on placement estimates for the cells it added (0.40 ns), one routing of the nets it
  touched, and antenna rounds in a session of their own. It extracts ss_100C_1v60 with the kit's
  maximum rules and ff_n40C_1v95 with its minimum rules, as the sign-off does. Nets that the
  incremental global router sends round the SRAM rows get guides on their pins' box. It keeps the
  wires of untouched nets, re-encoding the few that the router would misread
  (`make test-wire-turns`).
- Antennas: 10% margin at global routing, a gate that no diode can reach beside it is protected
  from its driver's side, and the diodes' names are closed up at the start of each session (the
  stock repair crashed on a taken name).
- `make views` also writes each mode's SDC with the port delays resolved to numbers, read back
  in plain OpenSTA.

### Figures against release 1.1

Run r50 (release 1.2) against run r27 (release 1.1). Area and cell counts from
`scripts/count_cells.tcl` (without taps and fill), density from the floorplan check, spread from
`scripts/clock_skew.tcl` at ss_100C_1v60, power from the sign-off command.

| Figure | Release 1.1 (run r27) | Release 1.2 (run r50) |
|---|---|---|
| standard-cell area without taps | 288,518 um2 | 282,067 um2 (279,517 before the ECO) |
| power at the workload, tt_025C_1v80 | 70.4 mW | 68.51 mW |
| west region density | 77.0% | 75.8% (75.4% before the ECO) |
| core_clk spread at ss_100C_1v60 | 1,526.7 ps | 1,010.8 ps final; 983.7 ps on the routed database before the ECO |
| hold delay cells | 441 cells, 4,414 um2 | 124 cells, 1,241 um2 (106 before the ECO) |
| cells of the clock families (clkbuf, clkinv, clkinvlp, clock gates; by master, data buffers included) | 755 cells, 15,425 um2 | 846 cells, 13,373 um2 (786 before the ECO; the ECO resized 67 data buffers into or within the clkbuf family and added no clock-tree cell) |
| ECO | three rounds, 143 min (run r28) | one round, 16 min 11 s |
| `make signoff` from an empty build | 3 h 42 min (run r28) | 61 min 59 s, beside other runs |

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

Open (the checks among them are listed in `signoff/pending`, each with its reason):

- Spread within core_clk at ss_100C_1v60: 1,010.8 ps in run r50's final database and 983.7 ps on
  its routed database before the ECO, against the 500 ps that `scripts/clock_skew.tcl` holds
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
and the scan shift simulation with its fault case. It ends on one `N passed, N failed` line (12
steps; about 10 minutes on this machine beside a flow run).

`make signoff` rebuilds the layout to GDS from the checkout (synthesis, floorplan, placement, clock
tree, global and detailed routing, the ECO stage, final reports and GDS), then runs
`signoff run signoff/vd_slice.toml` with every check, both modes and the three corners, and the
project's own checks on the final layout: the scan shift simulation through all six chains, the
four-state reset simulation, the floorplan check (utilization, outline, pin sides, macro
orientation, chains and their balance), the clock skew report and the cell list on the final
netlist and GDS. Its summary is in `build/signoff_run/summary.txt`. Each stage runs only when the
content of its inputs changed: the results before it, the flow settings that it reads, and the
scripts and constraint files that it sources (`make check-stage-inputs` checks these lists against
the hooks in `flow/config.mk`). From an empty build run r50 (release 1.2) took 61 min 59 s to the summary
at eight threads, beside other runs on the same machine: about 4 min to
placement, 1 min 38 s for the clock tree, 4 min 1 s for global routing, 26 min 51 s for detailed
routing with its antenna rounds, 16 min 11 s for the ECO, and 8 min 42 s for the final stage, the
GDS and the checks. Run r45, with a lighter ECO, took 44 min 41 s. Release 1.1's flow, with the
three-round ECO, took 3 h 42 min (run r28), of which the ECO's rounds took 143 min.

`make views` writes the hand-off views to `build/views`: GDS, LEF abstract, Liberty for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each written in an OpenROAD session of its own),
netlist with and without supply pins, SPEF and the SDC of both modes. For each mode and corner it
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

Other targets: `make kit` (restricted cell views), `make synth`, `make floorplan`, `make place`,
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
| `flow/` | cell-list set-up and check, constraints by mode, ORFS settings and hooks |
| `scripts/` | CI steps, sign-off run, floorplan check, clock skew report, clock pin slew and ECO clock comparison reports, cell count, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, model |
| `runs/` | run table and records |
