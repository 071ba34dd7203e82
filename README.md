# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Slice after the clock tree of run r09: logic shaded by density, macros in grey](doc/images/vd_slice_placed.png)

The block is **not signed off**. The RTL is frozen (see below). The flow now runs from the RTL to a
routed database, GDS and the full sign-off, but at 46% starting utilization on a 2:1 core the
west region has to hold the BMU and the add-compare-select array at about 75% density, and global
routing ends with overflow, so the routed layout is congested and the sign-off run has misses.
Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 08382d2; `rtl/` has not changed since. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test. The outline is fixed with it:

| Quantity | Value |
|---|---|
| synthesized standard-cell area | 235,162 um2 (32,468 cells and 6 macros, ERR_BITS 5) |
| macro area | 1,144,275 um2 |
| core | 1822.06 x 908.48 um at (10.12, 10.88), 1,655,285 um2, 2.01:1 |
| starting utilization | 235,162 / (1,655,285 - 1,144,275) = 46.0% |
| die | 1842.30 x 930.24 um, 1,713,781 um2 |

## Targets and results

Figures come from run r09 unless named otherwise: its layout was built at commit eede30d and checked
with the scripts of commit ee8de71. Every SRAM figure rests on the
kit's typical-only view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s (FIGURE mbps) | `make function`, test=workload |
| latency | constant, at most 272 cycles | 202 cycles at the pins | `make function`, test=workload |
| bench | every run passes | 12 of 12 runs pass | `make function` |
| coverage | 90% lines and branches | 100% lines, 100% branches | `make function` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `make function` |
| cell count | about 36,000 | 32,468 synthesized; 36,591 placed in the final database (289,498 um2) | r09 |
| starting utilization | 46% | 46.0% | r09, floorplan check |
| outline | about 2:1 | core 1822.06 x 908.48 um (2.01:1), die 1,713,781 um2 | r09 |
| region density | about 60% (plan) | west region 74.8% over rows at global placement (open) | r08, r09 |
| global routing | no overflow | 4,110 tracks of overflow (open) | r09 |
| detailed routing | no violation | 8,767 router markers after four iterations (open) | r09, sign-off |
| setup, ss_100C_1v60, with OCV | no violation | -0.717 ns, 3 of 5,007 endpoints (open) | r09, sign-off |
| hold, ss / tt / ff | no violation | -0.619 / -0.431 / -0.283 ns (open) | r09, sign-off |
| slew, capacitance | within limits | 1,009 pins over the slew limit at ss (open) | r09, sign-off |
| antennas | none | 309 nets; repair not run (open) | r09, sign-off |
| DRC, LVS | clean | 13 of 16 DRC rule groups fail, 292 shorts (open) | r09, sign-off |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.039% (0.71 mV), fed over the met5 pins | r09, sign-off |
| power at the workload | recorded | 75.9 mW, 47.0 mW of it the SRAMs (typical corner) | r09, sign-off |
| equivalence, RTL match, gate-level bench | pass | pass | r09, sign-off |
| clock trees | balanced to each other | 116 ps apart after the tree; 287 ps in the final database (open) | r09, `scripts/clock_skew.tcl` |
| scan | six chains within 5% | 393 or 394 flip-flops (0.3%), all six flush | `make scan-shift` |
| cell list | no removed cell | none in the synthesized netlist, the placed and final databases, the final netlist and the GDS | r09 |

## What is open

Closed in this work: the compact floorplan with the BMU and the ACS held west of the parameter
store, the clock trees with the port buffers and the balancing of reg_clk, global and detailed
routing, the final database, GDS and a whole sign-off run (run r09), the RTL freeze, the scan
shift simulation and the floorplan check on the final database, and the hand-off views: their script wrote
the LEF abstract and the Liberty of the three corners, one corner a session, from run r09's final
database. `make views` as a target was not run, since it rebuilds through the ECO stage.

Open, each in `signoff/pending` with its figure:

- The west region holds the BMU and the ACS at 74.8% over its rows at global placement (77.9% in
  the final database) against the plan's 60%. At 46% on a 2:1 core the six macros take 69% of the
  core, and the spine beside the parameter store carries about 213 tracks, so both units must stay
  west of it (runs r05 to r08).
- Global routing ends with 4,110 tracks of overflow, and detailed routing, cut at four iterations
  because each took 7 to 14 minutes, leaves 8,767 markers. Routing, DRC and LVS fail on them.
- Antenna repair and the ECO stage were not run: on the congested layout each incremental reroute
  took 15 to 20 minutes or more. The final database of run r09 was made from the routed one with
  the flow's own steps, so `make signoff` did not run as one command in this session, although
  every step that it runs was run.
- Setup misses by 0.717 ns and hold by up to 0.619 ns, slews and capacitances exceed their limits on
  about 1,000 pins, and the clock trees drift 287 ps apart in the final database.
- No baseline of the sign-off figures (`runs/signoff.csv`) is recorded yet.

The next step is a lower-density outline decision or more routing resource: the 46% outline
leaves no floorplan tried here that routes on met1 to met4.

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
content of its inputs changed. It takes hours.

`make views` writes the hand-off views to `build/views`: GDS, LEF abstract, Liberty for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each written in an OpenROAD session of its own),
netlist, SPEF and the SDC of both modes.

Other targets: `make kit` (restricted cell views), `make synth`, `make floorplan`, `make place`,
`make dplace`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`,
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
| `scripts/` | CI steps, sign-off run, floorplan check, clock skew report, cell count, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, model |
| `runs/` | run table and records |
