# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Placed slice: logic shaded by density, macros in grey](doc/images/vd_slice_placed.png)

The block is **not signed off**. The RTL, bench, model, constraints and the flow through global
placement are in place and pass CI. The flow has been run through the clock tree once, but global
routing did not converge (runs/r04), so there is no routed database, GDS or full sign-off yet.

## Targets and results

Figures come from the runs named, on commit da00b6b (flow) and bea455c (RTL and bench).

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s (FIGURE mbps, counted cycles, 12,000-step dataset) | `signoff --only bench`, test=workload |
| latency | constant, at most 272 cycles | 202 cycles at the pins | test=workload |
| bench | every run passes | 12 of 12 runs pass | `make function` |
| coverage | 90% lines and branches | 100% of 358 lines and 91 branches | `make function` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 caught at ERR_BITS 5 (29 of 30 at 6) | `make function` |
| cell count | about 36,000 | 36,499 placed at ERR_BITS 5 (40,360 at 6, 43,242 at 7) | runs/r02 |
| starting utilization | 46% | 46.0% (235,162 um2 over 511,010 um2) | runs/r04 |
| outline | about 2:1 | core 1822.06 x 908.48 um, die 1842.30 x 930.24 um | doc/floorplan.rst |
| region density at placement | about 60% (plan) | 69 to 81%, listed as open | runs/r04 |
| setup at ss_100C_1v60, placed | within 5% of 13.333 ns | WNS 0.00, worst slack +2.28 ns (ideal clocks) | runs/r04 |
| setup and hold, routed, all corners | no violation | not run | |
| static IR drop | 3% per rail | not run | |
| cell list | no removed cell | none in the synthesized netlist and the placed database | `make ci-flow` |
| scan | six chains within 5% | 393 or 394 flip-flops each (0.25%), one clock change, all six flush | `make scan-shift` |
| DRC, LVS, antennas | clean | not run | |

## What is open

- Region densities at placement (69 to 81% against about 60%) stand in `signoff/pending`. The 46%
  outline on a 2:1 rectangle leaves only 113 um between the two macro rows; see runs/r03 and r04.
- Global routing overflows (at least 66,754 tracks, 90% over the macros), because the logic that
  does not fit west of the macros is spread on both sides of the macro rows. runs/r04 shows that
  the 46% outline with six macros in two rows leaves about 330,000 um2 for about 297,000 um2 of
  placed logic, so the outline or the macro arrangement has to change before the block can route.
- Clock tree with the post-tree repair, detailed routing, antenna repair, fill, GDS, the hand-off
  views (LEF, Liberty, SPEF, netlist) and `make signoff` have not been run. There is no `signoff`
  target in the Makefile yet.
- The skew report between the two clock trees is not written yet. The scan shift simulation runs on
  the placed database only (six chains of 393 and 394 flip-flops); hold at the one clock change of
  chain 0 has not been timed.
- Power and IR drop at the workload's activity have not been computed.
- The RTL is not frozen.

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
fault cases of the cell-list and floorplan checks, and the scan shift simulation with its fault case. It ends on one `N passed, N failed` line.

Other targets: `make kit` (restricted cell views), `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make cases` (regenerates `tests/cases`), `make xcheck`, `make scan-shift`.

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
| `scripts/` | CI steps, floorplan check, cell count, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, model |
| `runs/` | run table and records |
