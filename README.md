# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Final database of run r19: logic shaded by density, macros in grey](doc/images/vd_slice_final_r19.png)

The block is **not signed off**. The figures below come from run r19, the floorplan revised for pin
access, built by the scripts of commit 998ff9e (see `runs/r16_pin_access.rst`). On that commit
`make signoff` ended with SIGNOFF FAIL: routing, DRC and LVS passed but still had pending rows,
since removed, and the record check compared with run r15's baseline. `signoff run --record` on
the same database then wrote run r19's figures to `runs/signoff.csv` and passed 25 checks, failing
only on the record's own pending row, since removed. Open are hold on one path of the reversal
buffer, clock slew, slew and capacitance at the SRAM read pins and in the reversal buffer, 31
antenna nets and the output registers' clock skew. Every miss stands in `signoff/pending` with its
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

Figures come from run r19 (scripts of commit 998ff9e) and its `make signoff` unless named otherwise.
Every SRAM figure rests on the kit's typical-only view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s (FIGURE mbps), on the RTL and on the final netlist | r19 sign-off, bench and gatesim |
| latency | constant, at most 272 cycles | 202 cycles at the pins | r19 sign-off, bench and gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches | r19 sign-off |
| mutants | 26 of 30, 14 of 20 control | 100%, 100% of control | r19 sign-off |
| cell count | about 36,000 (see above) | 22,187 synthesized; 27,384 placed in the final database (279,705 um2) | r19 |
| outline | locked die area 1,713,700 to 1,713,800 um2 | 1842.30 x 930.24 um, 1,713,781 um2 | r19 sign-off, floorplan check |
| west region density | 76% at most, derived in `doc/floorplan.rst` | 71.6% at global placement, 75.5% final | r19, floorplan check |
| global routing | no overflow | 0, at its first pass | r19 |
| detailed routing | no violation | 0 after 10 iterations, and after its antenna round | r19 |
| setup, ss_100C_1v60, with OCV | no violation | +1.014 ns | r19 sign-off |
| hold, ss / tt / ff | no violation | -0.119 / -0.207 / -0.159 ns, one path of the reversal buffer (open) | r19 sign-off |
| slew, capacitance | within limits | 352 slew and 20 capacitance pins at ss_100C_1v60 (open) | r19 sign-off |
| clock slew | 150 ps at tt_025C_1v80 | 83 of 2,367 clock pins over, worst 672 ps (open) | r19 sign-off |
| antennas | none | 31 nets (open) | r19 sign-off |
| DRC, LVS | clean | clean, matched | r19 sign-off |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.039% (0.70 mV), fed over the met5 pins | r19 sign-off |
| power at the workload | recorded | 68.8 mW (typical corner) | r19 sign-off |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | r19 sign-off |
| sign-off record | figures within 2% of `runs/signoff.csv` | recorded from run r19 with `--record` | r19 |
| clock trees | both trees and the port registers within 150 ps | trees +82 ps; east output registers +183 ps (open) | r19, `scripts/clock_skew.tcl` |
| scan | six chains within 5% | 393 or 394 flip-flops (0.3%), all six flush on the final database | r19, scan shift |
| cell list | no removed cell | none in the synthesized netlist, the placed and final databases, the final netlist and the GDS | r19 |
| hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | scripts and read-back checks tried on run r15's final database; not yet written from run r19's | r15 |

## What is open

Closed by the floorplan revision (runs r16 to r19): every used SRAM pin faces powered rows, the
output registers capture the sample delay's read word at its pins, the register port sits at the
parameter store's port 0, global routing ends without overflow, antenna repair and timing repair
run at global routing, detailed routing converges with no iteration cap, DRC and LVS are clean,
setup is met, and the two trees meet within 82 ps.

Open, each in `signoff/pending` with its figure and cause:

- Clock slew at tt_025C_1v80 (83 pins, up to 672 ps) and hold on one path of the reversal buffer.
  The tree builder clusters the clock gates with the SRAM clock pins and spreads the gated leaves.
  The ECO's clock buffers did not bring the slews under the limit, and its second round left the
  reversal buffer's hold path missing.
- Slew and capacitance: repair_design in the ECO left the survivor banks' read pins unbuffered, and
  the reversal buffer's data pins carry up to 2.07 ns.
- 31 antenna nets, all on nets that the ECO rerouted without an antenna repair of its own.
- The east output registers sit 183 ps after the core_clk registers' mean. Run r20 moved their
  leaves one level up the tree (-79 ps on estimated wires) but stopped at global routing on 54
  tracks of overflow at one gcell.
- Release 1.0 and the hand-off views from the final database: not made in this state.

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
sign-off's gate simulation (gatesim) also runs on the final netlist; in run r19 it printed 150.004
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
