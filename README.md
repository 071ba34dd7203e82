# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Slice in the final database of run r10, which run r15 rebuilt unchanged: logic shaded by density, macros in grey](doc/images/vd_slice_placed.png)

The block is **not signed off**. The RTL is frozen (see below). `make signoff` has run end to end:
from an empty build in run r11, and on the final scripts in run r15, which reran only the stages
whose inputs changed and ended with `SIGNOFF RUN DONE: every miss is listed in signoff/pending`.
On commit a2554eb, with the baseline of `runs/signoff.csv` committed, `make signoff` gave
SIGNOFF OPEN with 23 checks passed, the record among them, and hold met at every corner. Open are 225 router
markers and the DRC and LVS faults that they make, 253 antenna violations, setup on the sample
delay's read word (-0.823 ns), slews at the SRAM pins, clock slew on 9 table-entry pins and the
skew between the two clock trees. Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 08382d2; `rtl/` has not changed since. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test. The outline is fixed with it:

| Quantity | Value |
|---|---|
| synthesized standard-cell area at the freeze | 235,162 um2 (32,468 cells and 6 macros, ERR_BITS 5, mapped for delay) |
| macro area | 1,144,275 um2 |
| core | 1822.06 x 908.48 um at (10.12, 10.88), 1,655,305 um2, 2.01:1 |
| starting utilization at the freeze | 235,162 / (1,655,305 - 1,144,275) = 46.0% |
| die | 1842.30 x 930.24 um, 1,713,781 um2 |

Synthesis has mapped for area since run r10: the same RTL gives 22,193 cells and 220,190 um2, 43.1%
of the free area in the frozen outline, with less routing demand and the same slack after
placement.

## Targets and results

Figures come from run r15 at commit 559c628 unless named otherwise (see
`runs/r11_end_to_end_and_eco.rst`). Its layout through detailed routing is run r10's, rebuilt bit
for bit from an empty build in run r11; the ECO stage kept the routed database, since hold is met.
Every SRAM figure rests on the kit's typical-only view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s (FIGURE mbps) | `make function`, test=workload |
| latency | constant, at most 272 cycles | 202 cycles at the pins | `make function`, test=workload |
| bench | every run passes | 12 of 12 runs pass | `make function` |
| coverage | 90% lines and branches | 100% lines, 100% branches | `make function` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `make function` |
| cell count | about 36,000 | 22,187 synthesized (sign-off's count; the flow's 22,193 counts 6 macros); 26,298 placed in the final database (280,343 um2) | r15 |
| starting utilization | 46% | 46.0% at the freeze; 43.1% mapped for area in the frozen outline | r09, r10 |
| outline | about 2:1 | core 1822.06 x 908.48 um (2.01:1), die 1,713,781 um2 | r09, floorplan check |
| region density | about 60% (plan) | west region 72.3% at global placement, 75.7% final (open) | r10 |
| global routing | no overflow | 231 tracks, most on gcells over SRAM pins (open) | r10 |
| detailed routing | no violation | 216 router markers after 17 iterations, 225 in the final database (open) | r10, r15 sign-off |
| setup, ss_100C_1v60, with OCV | no violation | -0.823 ns, 6 of 5,007 endpoints, the sample delay's read word (open) | r15 sign-off |
| hold, ss / tt / ff | no violation | met at every corner, worst +0.023 ns | r15 sign-off |
| slew, capacitance | within limits | 322 pins over the slew limit and 33 over capacitance at ss (open) | r15 sign-off |
| antennas | none | 253 nets; repair not run (open) | r15 sign-off |
| DRC, LVS | clean | 4 of 7 DRC rule groups fail (45 markers); LVS: one short joining VDD, VSS and signal nets through the router's 21 shorts, 40 wires on the SRAMs' inner met1 (open) | r15 sign-off |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.039% (0.71 mV), fed over the met5 pins | r15 sign-off |
| power at the workload | recorded | 76.2 mW (typical corner) | r15 sign-off |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | r15 sign-off |
| sign-off record | figures within 2% of `runs/signoff.csv` | recorded from run r15 with `--record` | r15 |
| clock trees | balanced to each other | core_clk 421 ps after reg_clk by the registers' means (open); clock slew 183 ps on 9 table-entry pins at tt (open) | r15, `scripts/clock_skew.tcl`, sign-off |
| scan | six chains within 5% | 393 or 394 flip-flops (0.3%), all six flush on the final database | r15, scan shift |
| cell list | no removed cell | none in the synthesized netlist, the placed and final databases, the final netlist and the GDS | r15 |
| hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | written by `make views` from run r15's final database, each corner in a session of its own | r15 |

## What is open

Closed in this work: the floorplan with the BMU and the ACS held west of the parameter store and
the spine beside it capped from the west region's edge, area mapping, global routing down from
4,110 to 231 tracks of overflow, detailed routing to 216 markers, hold at every corner, the RTL
freeze, `make signoff` end to end (runs r11 and r15), the ECO stage reading its extraction through
a SPEF file, the sign-off baseline in `runs/signoff.csv`, the scan shift simulation and the
floorplan check on the final database, and the hand-off views (`make views`, run r15).

Open, each in `signoff/pending` with its figure:

- The router markers gather at the parameter store's north-west corner, where its port 0 pins meet
  the register logic, and at the sample delay's read word. Routing, DRC and LVS fail on them.
- Setup misses by 0.823 ns on the sample delay's read word. The SRAM launches it on the falling
  edge, and its read pins face the south channel, which has no rows, so each bit runs over 500 um
  before its first gate. No ECO can mend that: buffers for the pins were legalised far from them
  and made it worse (run r11). Unflipping the sample delay overflowed global routing (run r14).
- The ECO stage repairs hold only, and keeps the routed database when hold is met. Its repairs of
  setup and of slew and capacitance, followed by its full detailed route, were worse than the
  misses (run r11).
- Antenna repair is left out: each round after detailed routing is a full detailed route, with
  cells moved or locked (runs r10 and r12), and at global routing its reroute spun on the overflow
  at the SRAM pins.
- Slews at the SRAM pins exceed the limit (among them survivor bank 1's clock pins, whose tree
  leaf lies 900 um away); the two trees sit 421 ps apart by their means.
- The west region stays at 72 to 76% against the plan's 60%, which the 46% outline forces.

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
mutants (`make function`), the flow through global placement with its checks (`make ci-flow`), the
fault cases of the cell-list and floorplan checks, and the scan shift simulation with its fault
case. It ends on one `N passed, N failed` line.

`make signoff` rebuilds the layout to GDS from the checkout (synthesis, floorplan, placement, clock
tree, global and detailed routing, the ECO stage, final reports and GDS), then runs
`signoff run signoff/vd_slice.toml` with every check, both modes and the three corners, and the
project's own checks on the final layout: the scan shift simulation through all six chains, the
four-state reset simulation, the floorplan check (utilization, outline, pin sides, macro
orientation, chains and their balance), the clock skew report and the cell list on the final
netlist and GDS. Its summary is in `build/signoff_run/summary.txt`. Each stage runs only when the
content of its inputs changed: the results before it, the flow settings that it reads, and the
scripts and constraint files that it sources (`make check-stage-inputs` checks these lists against
the hooks in `flow/config.mk`). From an empty build it took 1 h 52 min at eight threads (run r11).

`make views` writes the hand-off views to `build/views`: GDS, LEF abstract, Liberty for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each written in an OpenROAD session of its own),
netlist with and without supply pins, SPEF and the SDC of both modes. Run `make signoff` on the same
final database first, because the SPEF of each corner comes from the sign-off run. The target then
reads every view back in KLayout and OpenSTA and counts removed cells in the final netlist and GDS
by rule, and fails on any fault; `make test-views-check` shows each read-back check failing on a
broken copy. `make views-doc RUN=<run>` regenerates the pin and timing tables of the integration
notes. The throughput and latency at the pins come from the bench's workload run, which the
sign-off's gate simulation (gatesim) also runs on the final netlist; in run r15 it printed 150.004
Mb/s and 202 cycles there, and it fails on a latency other than 202 but does not hold the rate.

Other targets: `make kit` (restricted cell views), `make synth`, `make floorplan`, `make place`,
`make dplace`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make check-floorplan`, `make check-stage-inputs`, `make cases` (regenerates `tests/cases`),
`make xcheck`, `make scan-shift`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench and its AXI4-Lite master |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases and the check fixtures |
| `tests/xcheck/` | the four-state reset check |
| `tests/scan/` | the scan shift simulation |
| `flow/` | cell-list set-up and check, constraints by mode, ORFS settings and hooks |
| `scripts/` | CI steps, sign-off run, floorplan check, clock skew report, cell count, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, model |
| `runs/` | run table and records |
