# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Final database of run r27: logic shaded by density, macros in grey](doc/images/vd_slice_final_r27.png)

The best database is run r27 (`runs/r27_three_round_eco.rst`): `make signoff` of commit 1f56b71,
whose ECO stage runs three rounds, from run r26's build before the ECO. The session end stopped it
in the ECO's second round; rounds two and three ran by hand with the stage's own command, and
`make signoff` then built the GDS and ran every check. On that database `signoff run` ends with
**SIGNOFF PASS vd_slice: 30 checks passed**, with the pending list of commit 73b0b06 (inside
`make signoff`, the checkout's older pending list still held three rows with nothing under them,
which the command fails). Setup, hold at all three corners, slew, capacitance, fanout, clock slew,
port skew, antennas, routing, DRC, LVS, power, IR drop, equivalence and the benches pass.

Run r28, `make signoff` from an empty build folder of the same flow (commit 73b0b06's inputs),
repeated run r27's databases, DEF and netlist bit for bit (SHA-256) and ended with **SIGNOFF PASS vd_slice: 30 passed** in
3 h 42 min. Of the project's own checks in that run, scan shift, four-state reset, clock skew and
both cell-list checks pass, and the floorplan check is open.

The block is therefore **not yet signed off** by the project's definition (SIGNOFF PASS and every
project script passing), for one reason: the project's own floorplan check is open on the west
region's density, 77.0% against the derived 76%. The routed database before the ECO holds 75.7%,
and the ECO's three rounds add 1.27 points of clock repeaters, delay cells, buffers and diodes
(measured by `scripts/west_density_by_stage.tcl`). Six attempts to lower it, runs r29 to r34
(`runs/r29_west_density.rst`), are recorded; none reached 76% with a routed database, and none is
in the flow at HEAD, whose figures remain run r27's.

Release 1.1 is run r27's database. `signoff run --release` on it ends with SIGNOFF PASS, 30 passed
(11 min 57 s). Its hand-off views, written with `make views` at commit
73b0b06, pass their read-back checks and are the ones that the integration notes describe
(`runs/r27_handoff_views.txt`). Release 1.0 was run r25 (`runs/r24_release.rst`).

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
28,165 logic cells in the final database (run r27). ERR_BITS stays at 5, because the frozen outline rests on it, and no cell is added to
reach the first estimate.

## Targets and results

Figures come from run r27 (commit 1f56b71) and `signoff run` on its final database (confirm run,
pending list of 73b0b06) unless named otherwise. Every SRAM figure rests on the kit's typical-only
view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s (FIGURE mbps), on the RTL and on the final netlist | r27 sign-off, bench and gatesim |
| latency | constant, at most 272 cycles | 202 cycles at the pins | r27 sign-off, bench and gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches | r27 sign-off |
| mutants | 26 of 30, 14 of 20 control | 100%, 100% of control | r27 sign-off |
| cell count | about 36,000 (see above) | 22,187 synthesized; 28,165 logic cells in the final database, 288,518 um2 | r27, `scripts/count_cells.tcl` |
| outline | locked die area 1,713,700 to 1,713,800 um2 | 1842.30 x 930.24 um, 1,713,781 um2 | r27 sign-off, floorplan check |
| west region density | 76% at most, derived in `doc/floorplan.rst` | 77.0% final, 75.7% before the ECO (open); 76.83% with the ECO hold cells sized, which fails sign-off on one slew pin (r34) | r27, floorplan check; r29 to r34 (`runs/r29_west_density.rst`) |
| global routing | no overflow | 0 at the first pass; 0 after the full reroute that followed one track of overflow in the incremental routing after repair | r27 (as r21) |
| detailed routing | no violation | 0 | r27, and each of the three ECO rounds |
| setup, ss_100C_1v60, with OCV | no violation | +1.041 ns | r27 sign-off |
| hold, ss / tt / ff | no violation | +0.455 / +0.187 / +0.075 ns | r27 sign-off |
| slew, capacitance, fanout | within limits | 0 pins over at every corner; worst slew 0.481 ns at ss (an SRAM address pin), worst SRAM pin load 24.0 fF | r27 sign-off |
| clock slew | 150 ps at tt_025C_1v80 | 0 of 2,367 clock pins over, worst 130.7 ps | r27 sign-off |
| port clock skew | 0.5 ns in mode func | 0.390 ns at ss, 0.212 ns at tt, 0.148 ns at ff on core_clk; reg_clk within 0.021 ns | r27 sign-off |
| antennas | none | 0 nets | r27 sign-off |
| DRC, LVS | clean | clean, matched | r27 sign-off |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.039% (0.71 mV), fed over the met5 pins | r27 sign-off |
| power at the workload | recorded | 70.4 mW (typical corner) | r27 sign-off |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | r27 sign-off |
| sign-off record | figures within 2% of `runs/signoff.csv` | within | r27 sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed | r27 (`signoff run`, pending list of 73b0b06) and r28 (`make signoff` from an empty build) |
| clock trees | both trees and the port registers within 150 ps | trees +68.4 ps; port register groups within +111.1 ps | r27, `scripts/clock_skew.tcl` |
| scan | six chains within 5% | 393 or 394 flip-flops (0.3%), all six flush on the final database | r27, scan shift |
| cell list | no removed cell | none in the final database, the final netlist and the GDS | r27 |
| four-state reset | no X after reset | pass | r27 |
| hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC | written and read back, every check passing; 16 of 16 broken copies caught | r27 database (release 1.1), `make views` at 73b0b06 |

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

Open:

- The west region's density reads 77.0% in the final database against the derived 76% (own
  floorplan check, row `floorplan` in `signoff/pending`). It was 75.7% after detailed routing; the
  ECO's three rounds add 4,163 um2 there, of which 2,186 um2 are clock-driver copies and clock
  repeaters and 1,532 um2 hold delay cells. Runs r29 to r34 (`runs/r29_west_density.rst`, each
  change as a patch in `runs/r29_west_density_patches/`) tried to lower it:
  - Most of the region's buffers are the global placer's: its timing-driven iterations keep the
    buffers of repair runs on unfinished placements (2,310 of 2,943 stand in the region). Making
    those iterations virtual changed the placement, and global routing overflowed by 1,969 tracks
    (r29); keeping only the second raised the region to 72.46% after placement (r30).
  - Taking the placer's buffers out after global placement and buffering the finished placement
    once puts the region at 70.2% after placement and 72.8% after the clock tree, 1.7 points
    below run r27. With all of them taken out, global routing overflowed by 74 tracks at the
    parameter store's north edge (r32). With only the region's taken out, the first global
    routing had no overflow, but the repair after it stopped on congestion in its own incremental
    routing, and resuming it crashed the global router (r33). This is the most promising path;
    the repair at the survivor banks' read pins, which needs a wide legalisation, is the next
    thing to fix.
  - Sizing the ECO's hold delay cells to each pin's need (a buf_1 where 30 ps or less is
    missing) gave 76.83% (r31 at four threads, r34 through `make signoff` at eight, the same
    databases), and sign-off then failed on one slew pin, an SRAM address pin at 0.591 ns
    against 0.5 ns at ss_100C_1v60 (r34). Rejected.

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
the hooks in `flow/config.mk`). From an empty build it took 2 h 19 min at eight threads with the
two-round ECO (run r25, beside run r24 on the same machine). With the three-round ECO of HEAD it
took 3 h 42 min (run r28, beside other runs on the same machine): 57 min to filling, the ECO's
rounds 68, 54 and 21 min, and 21 min for the final stage, the GDS and the checks.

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
in run r27 it printed 150.004 Mb/s and 202 cycles there from all four starts, and it fails on a
latency other than 202 but does not hold the rate.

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
