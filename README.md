# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Final database of run r23: logic shaded by density, macros in grey](doc/images/vd_slice_final_r23.png)

The block is **not signed off**, and release 1.0 has not been made. The figures below come from run
r23 (see `runs/r21_clock_nets.rst`), the best database so far, built with the scripts of commit
459a92a: the synthesis and placement of run r19 (whose scripts for those stages are unchanged),
the clock tree, global and detailed routing and the first ECO round of run r21, and a second ECO
round of its own. It was not rebuilt from an empty build folder: run r22, `make signoff` from a
clean clone, was stopped during its ECO once run r21 showed a fault in the ECO's second round,
which commit 459a92a removes. `signoff run` on run r23's final database ended with SIGNOFF FAIL:
25 checks passed, setup, hold and clock slew among them; antenna (1 net) and electrical (slew) are
open; slack and clocks failed only because their pending rows, now removed, had nothing left under
them; and the record check failed on the cell area (+2.3% on run r19's). `signoff run --record`
on the same database renewed `runs/signoff.csv`; that run read the pending rows of slack and
clocks before their removal, so it again failed on those two rows alone. Every miss stands in `signoff/pending` with its
figure and cause.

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
needs less routing for the same slack, so the same RTL now gives 22,187 synthesized and 27,384
placed cells. ERR_BITS stays at 5, because the frozen outline rests on it, and no cell is added to
reach the first estimate.

## Targets and results

Figures come from run r23 (scripts of commit 459a92a) and `signoff run` on its final database
unless named otherwise. Every SRAM figure rests on the kit's typical-only view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s (FIGURE mbps), on the RTL and on the final netlist | r23 sign-off, bench and gatesim |
| latency | constant, at most 272 cycles | 202 cycles at the pins | r23 sign-off, bench and gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches | r23 sign-off |
| mutants | 26 of 30, 14 of 20 control | 100%, 100% of control | r23 sign-off |
| cell count | about 36,000 (see above) | 22,187 synthesized; 27,971 logic cells in the final database, 286,000 um2 | r23, layout picture script and sign-off |
| outline | locked die area 1,713,700 to 1,713,800 um2 | 1842.30 x 930.24 um, 1,713,781 um2 | r23 sign-off, floorplan check |
| west region density | 76% at most, derived in `doc/floorplan.rst` | 76.5% final (open) | r23, floorplan check |
| global routing | no overflow | 0 at the first pass; 0 after the full reroute that followed one track of overflow in the incremental routing after repair | r21 |
| detailed routing | no violation | 0 | r21, and both ECO rounds |
| setup, ss_100C_1v60, with OCV | no violation | +0.972 ns | r23 sign-off |
| hold, ss / tt / ff | no violation | +0.287 / +0.115 / +0.046 ns | r23 sign-off |
| slew, capacitance | within limits | 225 slew pins at ss_100C_1v60, 46 at tt, 35 at ff, worst 1.771 ns at a clock buffer copy's input (open); capacitance within limits | r23 sign-off |
| clock slew | 150 ps at tt_025C_1v80 | 0 of 2,367 clock pins over, worst 129.6 ps | r23 sign-off |
| port clock skew | 0.5 ns in mode func | 0.348 ns (ss), 0.205 ns (tt), 0.124 ns (ff) on core_clk | r23 sign-off |
| antennas | none | 1 net (open) | r23 sign-off |
| DRC, LVS | clean | clean, matched | r23 sign-off |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.039% (0.71 mV), fed over the met5 pins | r23 sign-off |
| power at the workload | recorded | 70.1 mW (typical corner) | r23 sign-off |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | r23 sign-off |
| sign-off record | figures within 2% of `runs/signoff.csv` | cell area +2.3% on run r19's record; renewed from run r23 with `--record` | r23 |
| clock trees | both trees and the port registers within 150 ps | trees -21.7 ps; east output registers -264.8 ps (open) | r23, `scripts/clock_skew.tcl` |
| scan | six chains within 5% | 393 or 394 flip-flops (0.3%), all six flush on the final database | r23, scan shift |
| cell list | no removed cell | none in the final database, the final netlist and the GDS | r23 |
| four-state reset | no X after reset | pass | r23 (RTL, unchanged) |
| hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | scripts and read-back checks tried on run r15's final database; not yet written from a later one | r15 |

## What is open

Closed by the floorplan revision (runs r16 to r19): every used SRAM pin faces powered rows, the
output registers capture the sample delay's read word at its pins, the register port sits at the
parameter store's port 0, global routing ends without overflow, antenna repair and timing repair
run at global routing, detailed routing converges with no iteration cap, DRC and LVS are clean.

Closed in run r23 (`runs/r21_clock_nets.rst`): setup and hold at all three corners, clock slew at
tt_025C_1v80 and capacitance. The clock gates no longer share the macro tree's wide clusters, the
ECO splits slow clock nets by place with copies of their drivers and buffers the SRAM read pins,
and it repairs antennas after its own routing.

Open, each in `signoff/pending` with its figure and cause:

- Slew over 0.5 ns on 225 pins at ss_100C_1v60, at the inputs of the ECO's copies of trunk clock
  buffers and the antenna diodes on those nets: a copy hangs on its driver's input net, which then
  runs across the west region.
- 1 antenna net left after the ECO's single repair round.
- The east output registers read -264.8 ps from the core_clk registers' mean (150 ps allowed).
- The west region's density reads 76.5% in the final database against the derived 76%.
- Release 1.0, the hand-off views from the final database, and a `make signoff` from an empty
  build with the scripts of commit 459a92a: not made in this state. Run r22, started from a clean
  clone of a880800, reproduced run r21 step for step until it was stopped.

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
mutants (`make function`), the stage input lists (`make check-stage-inputs`), the flow through global placement with its checks (`make ci-flow`), the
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
sign-off's gate simulation (gatesim) also runs on the final netlist; in run r23 it printed 150.004
Mb/s and 202 cycles there from all four starts, and it fails on a latency other than 202 but does
not hold the rate.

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
