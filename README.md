# Cetus-VD detector slice

`vd_slice` is one slice of the read channel of a 16-track tape drive: an 8-state, radix-4
partial-response Viterbi detector that takes two equalized samples and decides two bits in every
cycle of its 75 MHz core clock (150 Mb/s), with a constant latency of 202 cycles. It holds its
survivor memory, sample delay and parameter store in six sky130_sram_1kbyte_1rw1r_32x256_8 macros,
has an AXI4-Lite register port at 37.5 MHz, and is built on sky130_fd_sc_hd with the yield-approved
cell list only.

![Release 1.4, run r63's final database: logic shaded by density, macros in grey, spare cells in orange (all free), the closed strip under survivor banks 2 and 3 in purple with its two windows, the four tie nets of the banks' port 1 in black](doc/images/vd_slice_base_r63.png)

**Release 1.4 is the current release: the base with the register port's readies dropped with the
reset, SIGNOFF PASS, 30 passed, from an empty build (run r63, commit 2ef4d4c), and SIGNOFF PASS
with `--release` on the same database.** Every project check passes on its final netlist and GDS
(scan shift through all six chains, the four-state reset on the final netlist and on the RTL, the
floorplan check, the cell lists, the spares' reach, the south strip) but the clock skew report,
whose spread within core_clk stays listed in `signoff/pending` (1,043.3 ps against 500, 679.8 ps
in release 1.3; the trees' means pass). Its record is `runs/r62_release_1_4.rst` (runs r62 and
r63).

**ECO 1 (metal only, on release 1.4's database) is not made.** In run r63, ECO 1's edit met its
reach test and stopped at the load rule on one net, the buffer of the fields' reset (91.7 fF
against 91.1 fF). Its routing has not been completed on any base. See "ECO 1" below.

To rebuild release 1.4, check out commit 2ef4d4c and run `make signoff` from an empty build. The
commits after it change documents, the run record, the layout picture and a comment in a check
script, and nothing the flow or a check does. Release 1.3 is run r61, commit 3b77859
(`runs/r60_release_1_3.rst`), release 1.2 run r50, commit c1a4af4 (`runs/r38_release_1_2.rst`),
release 1.1 run r27 (commit 73b0b06), and release 1.0 run r25.

### What changed between release 1.3 and release 1.4

- AWREADY, WREADY and ARREADY are each their flip-flop ANDed with the internal register reset
  (`rtl/vd_regs.sv`), so no ready is high at an edge at which the register domain is in reset, and
  a transfer presented as a reset begins is taken after it. They are the only outputs that do not
  come straight from a flip-flop. The bench's resets run holds the case, and the patch of ECO 1
  builds on this RTL.
- The four-state reset check runs on the final netlist in `make signoff`, and on the placed
  netlist in CI, each with a fault case (`scripts/run_xcheck.sh --netlist`).
- The layout is rebuilt by the same flow on the same floorplan. The scripts of every stage and of
  the timing ECO are those of release 1.3.

### What changed between release 1.2 and release 1.3

- The base carries 22 spare clusters of 15 cells each (3,386 um2, 330 cells, 44 flip-flops),
  placed after global placement by `flow/scripts/spare_cells.tcl`: a west grid of six, one at each
  macro column's middle in the spine, three in the north channel (one every 160 um), two in the
  south channel, and a reserve of eight at the register port. Logic spares are dont_touch, their
  inputs tied low; spare flip-flops are sinks of their area's clock tree and stand in the scan
  chains with D tied (`doc/floorplan.rst`, Spare cells). The spine beside the parameter store is
  capped at 8% for global placement (5% in release 1.2), and the spine's step at the sample delay
  at 20%.
- The strip between the core's south edge and survivor banks 2 and 3, which has no rows and no
  straps, is closed to routing on met1 to met4, but for a window from each bank's address channel
  to its tied clk1 and addr1[0]; the four tie cells stand at the channels' mouths
  (`flow/scripts/floorplan.tcl`, `flow/scripts/strip_ties.tcl`). `scripts/strip_nets.py` fails a
  final DEF with any other net in the strip (`doc/floorplan.rst`, The south strip).
- Survivor banks 0 and 3, the middle column, are mirrored in x (MY and R180, where the plan has R0
  and MX): port 0 still faces the spine, and its address, csb0 and web0 pins face the address
  channel east of them, beside their drivers. With the strip closed, this took the first global
  routing from 180 congested cells to none (run r59, trial C); every routing of the stage ends
  with none.
- The timing ECO: an upsize steps down until its drivers stay within the slew limit (else the cell
  gets a buffer); the trees' gap is read on the extracted wires and closed at reg_clk's root if it
  exceeds 0.1 ns (it read -0.001 ns in run r61, so no stage was added); after its rerouting, two
  rounds on the extracted rerouted wires raise or buffer the drivers of pins over 0.47 ns
  (`flow/scripts/eco/slew_round.tcl`); guides of a rerouted net whose pins' box crosses a macro
  stay the router's.
- ECO 1's scripts (`eco/`) and its configuration (`signoff/vd_slice_eco1.toml`); see below.
- `make signoff` builds the base, signs it off, runs the project's checks, then applies ECO 1 and
  signs that off, and its summary gives both verdicts; `make signoff-eco1` runs ECO 1's part alone
  on a base already built.

### Figures against release 1.3

From each run's sign-off report and the project's checks (`runs/r60_release_1_3.rst`,
`runs/r62_release_1_4.rst`):

| Figure | Release 1.3 (run r61) | Release 1.4 (run r63) |
|---|---|---|
| standard-cell area | 282,082 um2, of it the spares 3,386 um2 (330 cells) | 280,071 um2, of it the spares 3,386 um2 (330 cells) |
| logic cells in the final database | 27,225 | 26,766 |
| west region density | 75.5% | 75.0% (bound 76%) |
| spine beside the parameter store | 15.1% | 18.0% |
| nets with wire in the south strip | the four tie nets only | the four tie nets only |
| nets longer than 700 um | 13 | 18 |
| congested cells, each global routing | 0, 0, 0, 0 | 0, 0, 0, 0 |
| setup at ss_100C_1v60 | +1.314 ns | +1.183 ns |
| hold at ss / tt / ff | +0.433 / +0.195 / +0.102 ns | +0.437 / +0.197 / +0.099 ns |
| hold cells (`scripts/count_cells.tcl`) | 121, 1,211 um2 | 152, 1,521 um2 |
| slew pins over 0.5 ns at ss, routed database before the timing ECO / after | 159 / 0 | 21 / 0 |
| core_clk spread | 679.8 ps | 1,043.3 ps (open, 500) |
| trees' means, core_clk minus reg_clk | -42.4 ps | +37.6 ps (150 at most) |
| worst clock slew at tt | 121.0 ps | 119.1 ps |
| port clock skew of core_clk, mode func, at ss / tt / ff | 0.189 / 0.113 / 0.078 ns | 0.361 / 0.198 / 0.129 ns (0.5 at most) |
| power at the workload | 67.64 mW | 67.77 mW |
| nets rerouted by the timing ECO | 686, then 20 and 2 in its rounds on the rerouted wires | 466, then 8 in its round on the rerouted wires |
| wire length | 1,122,491 um | 1,075,394 um |
| scan chains | 396 to 415, 4.6% apart | 396 to 415, 4.6% apart (5% at most) |

### ECO 1

ECO 1 is the first functional change, to be made with metal and vias only on the current
release's database: CONTROL bits 19:16 force_set and bit 20 set_force in byte 2 alone, and ID revision 0x02
(0x56440205). The change to the RTL, the bench, the model and the case generator is the patch
`eco/eco1.patch`, which `make eco1-src` applies to a copy under `build/eco1/src`; the copy is
synthesized with the base's own script, and that netlist is the reference for equivalence. The
flow (`make eco1`): `eco/eco1_edit.py` connects spares and existing cells on the base's final
database, finding each net by the function that it computes of named registers; `eco/load_rule.py`
fails the edit before routing if any net that it makes, changes or taps carries 80% or more of the
load at which its driver gives 0.5 ns at ss_100C_1v60 (the figure for every spare kind is in
`doc/floorplan.rst`); the reach test fails it if a register that it touches has no whole free
cluster within 250 um; `eco/trim_def.py`, `eco/eco1_route.py` and `eco/splice_def.py` route the
changed nets on met1 to met3 with every other net held, tapped nets keeping their wires;
`eco/changed_masks.py` lists the masks that changed and fails if a clock net's wires moved;
`scripts/eco_rerouted.py` compares the rerouted nets by name with the edit's list; and
`scripts/crossing_slack.tcl` reports the CONTROL to set_q crossing at every corner.

Where it stands:

- Run r58's fifth ECO 1 (commit 917ccf0, on run r58's base) was the last routed ECO 1: SIGNOFF FAIL
  on one tap spacing error, via3 and met4 of `u_regs/_199_`, its goal of rerouted nets (90 against
  88) and 81 slew pins of its own; the load rule fails its edit, and that of commit e4c8f64, on 16
  nets (`runs/r59_south_strip_trials.rst`).
- The edit is now laid out against the load rule: each field with its read-back term in one pool
  cluster where the write data and the old next state can take their branches, trunks on spare
  buffers, taps chosen by what each net can still carry. On run r58's base it met the rule (0 nets
  over) and the reach test, but its routing stopped (20 of 22 tapped nets' old wires blocked other
  changed nets, and a write data net routed whole then hit GRT-0029 at the parameter store's met4
  pin). On release 1.3's base (run r61) the edit of commit 3b77859 failed the reach test. The head's
  edit meets it and places each set select within a strong output's reach of its register, with a
  relay buffer on a field's path over 450 um; the load rule, which now reads the trimmed layout,
  then fails two nets, `u_input/net6825` and `u_input/net6828` (68.0 and 73.7 fF against 51.6),
  the in_set nets of set registers 3 and 0: every net of their buffer chains is at its limit, and
  the nearest cluster stands 110 to 135 um from the set register (a make eco1-layout on a copy of
  run r61's build).
- On release 1.4's base (runs r62 and r63, the same layout) the edit meets the reach test, and the
  load rule on every net but the buffer of the fields' reset (`eco1_reset_low_buffer`, 91.7 fF
  against 91.1 fF, routed whole over 399 um), so the ECO stops before routing.
- Each tap's window now stays 0.5 um clear of the net's vias (the cause of the spacing error);
  `u_regs/_199_`'s via3 and met4 have had two attempts, and no third was made.

## RTL freeze

The RTL was frozen at commit 08382d2. Two changes have been made since. Port 1 of each survivor
bank, which is never read, is tied off with its clock (the r15 slew report showed 2.84 ns of clock
slew on those clk1 pins at the far core edges). The register port's readies are ANDed with the
internal register reset (release 1.4). Bench, coverage and mutants passed after each change. The latency stays at 202 cycles. The outline is fixed with the freeze:

| Quantity | Value |
|---|---|
| synthesized standard-cell area at the freeze | 235,162 um2 (32,468 cells and 6 macros, ERR_BITS 5, ABC's abc_area.script) |
| macro area | 1,144,275 um2 |
| core | 1822.06 x 908.48 um at (10.12, 10.88), 1,655,305 um2, 2.01:1 |
| starting utilization at the freeze | 235,162 / (1,655,305 - 1,144,275) = 46.0% |
| die | 1842.30 x 930.24 um, 1,713,781 um2 |

The planned size was about 36,000 cells. ERR_BITS 5 was chosen at the trial synthesis, which ran
ABC's abc_area.script (ABC_AREA = 1) and placed 36,499 cells (run r02). Synthesis has run
abc_speed.script (ABC_AREA = 0) since run r10, because it
needs less routing for the same slack, so the same RTL now gives 22,187 synthesized cells and
27,053 logic cells in the final database (run r50; 28,165 in run r27). ERR_BITS stays at 5, because the frozen outline rests on it, and no cell is added to
reach the first estimate.

## Targets and results

This table is release 1.4's. Figures come from run r63 (`make signoff` from an empty build at
commit 2ef4d4c) and the sign-off command's report on its final database unless named otherwise;
release 1.3's are in the comparison above and in `runs/r60_release_1_3.rst`. Every SRAM figure
rests on the kit's typical-only view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | at least 150 Mb/s | 150.004 Mb/s, on the RTL and on the final netlist | r63 sign-off, bench and gatesim |
| latency | constant, at most 272 cycles | 202 cycles at the pins | r63 sign-off, bench and gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches | r63 sign-off |
| mutants | 26 of 30, 14 of 20 control | 100% (30 of 30), 100% of control (20 of 20) | r63 sign-off |
| cell count | about 36,000 (see above) | 22,254 synthesized; 26,766 logic cells in the final database, 280,071 um2 with 330 spares (3,386 um2) | r63, `scripts/count_cells.tcl` |
| outline | locked die area 1,713,700 to 1,713,800 um2 | 1842.30 x 930.24 um, 1,713,781 um2 | r63 sign-off, floorplan check |
| west region density | 76% at most, derived in `doc/floorplan.rst` | 75.0% in the final database | r63, floorplan check |
| global routing | no overflow | 0 congested cells in each of the stage's four routings | r63, global routing |
| detailed routing | no violation | 0, and 0 after each of the ECO's routings | r63 |
| south strip | no signal wire where no repeater stands | only the four tie nets of the south banks' port 1 | r63, `scripts/strip_nets.py` |
| setup, ss_100C_1v60, with OCV | no violation | +1.183 ns | r63 sign-off |
| hold, ss / tt / ff | no violation | +0.437 / +0.197 / +0.099 ns | r63 sign-off |
| slew, capacitance, fanout | within limits | 0 pins over at every corner; worst slew 0.449 ns at ss (the parameter store's addr1[1]), worst SRAM pin load 23.2 fF | r63 sign-off |
| clock slew | 150 ps at tt_025C_1v80 | 0 of 2,411 clock pins over, worst 119.1 ps | r63 sign-off |
| port clock skew | 0.5 ns in mode func | 0.361 ns at ss, 0.198 ns at tt, 0.129 ns at ff on core_clk; reg_clk within 0.033 ns | r63 sign-off |
| antennas | none | 0 nets | r63 sign-off |
| DRC, LVS | clean | clean, matched | r63 sign-off |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.039% (0.705 mV), fed over the met5 pins | r63 sign-off |
| power at the workload | recorded | 67.77 mW (typical corner) | r63 sign-off |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | r63 sign-off |
| sign-off record | figures within 2% of `runs/signoff.csv` | within (written from run r62's database, the same layout) | r63 sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; and with `--release` | r63 (`make signoff` from an empty build) |
| clock trees | both trees and the port registers within 150 ps | trees +37.6 ps; west input registers -56.0 ps, east output registers -14.0 ps, register port groups within 5.2 ps | r63, `scripts/clock_skew.tcl` |
| spread within core_clk | 500 ps at ss_100C_1v60 (`scripts/clock_skew.tcl`) | 1,043.3 ps (open, below) | r63, `scripts/clock_skew.tcl` |
| scan | six chains within 5% | 396 to 415 flip-flops (4.6%), all six flush on the final database | r63, floorplan check and scan shift |
| spare cells | a whole cluster with a flip-flop on its clock within 250 um of every register | pass, all 330 spares free | r63, `scripts/spare_reach.py` |
| cell list | no removed cell | none in the final database, the final netlist and the GDS | r63 |
| four-state reset | no X after reset | pass on the final netlist and on the RTL | r63, `scripts/run_xcheck.sh` |
| hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC, spare table | written and read back, every check passing (`VIEWS READBACK PASS: 0 failed`); the spare table lists 330 spares, all free; `make test-views-check` caught 20 of 20 broken copies | r63 database, `make views VIEWS_VARIANT=base` |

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

Closed in release 1.3 (runs r58 to r61, `runs/r58_release_1_3.rst`,
`runs/r59_south_strip_trials.rst`, `runs/r60_release_1_3.rst`):

- The base's slew: run r58 left 14 pins over 0.5 ns at ss on nets that ran about 1,000 um along
  the strip under the south SRAM row. The strip is closed to routing (its four tie nets aside), the
  middle column's banks are mirrored so that the spine carries what the strip carried (every
  global routing ends with no congested cell), and the ECO's rounds on its rerouted wires took the
  10 pins that run r60 left to none: run r61 reads 0 pins over at every corner.
- The trees' means: -42.4 ps in run r61 (+162.8 ps in run r58). The ECO can now add a reg_clk stage
  on the extracted wires; in runs r60 and r61 the gap read -0.001 ns there and none was added, so
  the cause of r58's gap, the estimate of the routed core_clk tree against reg_clk's, did not show
  on this floorplan. No further attempt was needed.
- The ECO's upsize that slowed its own driver (run r58's u_bmu/_21460_): an upsize now steps down
  until its drivers stay within the limit.
- The record: `runs/signoff.csv` held release 1.3's base (written from run r60 by `--record`; run
  r61 read within 2% of it). It now holds release 1.4's (run r62).

Closed in release 1.4 (runs r62 and r63, `runs/r62_release_1_4.rst`):

- No transfer is taken at an edge at which the register domain is in reset: the bench's resets
  run passes on the RTL and in the gate simulation of the final netlist (run r63).
- The four-state reset check passes on the final netlist (run r63) as well as on the RTL.

Open (the checks among them are listed in `signoff/pending`, each with its reason):

- ECO 1 on release 1.4's database. The edit meets the reach test on every base since run r58 and
  the load rule on run r58's base, but not on release 1.4's (one net, the buffer of the fields'
  reset, 0.6 fF over) nor on release 1.3's (two in_set nets); its routing
  has not been completed (on run r58's base 20 of 22 tapped nets' old wires blocked other changed
  nets and a write data net routed whole stopped the global router on the parameter store's met4
  pin, GRT-0029). The tap spacing error's cause is fixed but not yet routed through; via3 and met4
  of `u_regs/_199_` have had two of three attempts; the goal on rerouted nets (88) is to be set
  from the final list; the CONTROL to set_q slack has been read only on run r58's fifth ECO 1
  (setup +8.855 ns, hold +0.139 ns at ff). ECO 1's rows in `signoff/pending` still describe run
  r58's fifth ECO 1.
- Spread within core_clk at ss_100C_1v60: 1,043.3 ps on release 1.4 (run r63), 679.8 ps on
  release 1.3 (run r61, the best), 1,010.8 ps in release 1.2, against the 500 ps that
  `scripts/clock_skew.tcl` holds. Three
  attempts are recorded (the tree by region, runs r35 to r42; the clock wires estimated as they
  route, run r43; repeaters to far loads, runs r44 and r45); the tree is balanced on estimated
  wires, and routed clock nets still run two to three times their estimate. The release goes on
  from this database, as the plan allows for a target missed after three recorded attempts.
- The routed database before the timing ECO reads 21 slew pins over 0.5 ns at ss in run r63 (159
  in run r61), which the ECO's repairs take to none; it then reroutes 466 nets, more than it
  touched, and its later round mends what that rerouting lengthens.
- The tie net of survivor bank 2's addr1[0] runs 1,427 um with diodes along it (run r63): the
  antenna repair's diodes beside its driver, where it runs down the address channel to its window,
  lengthen it. It carries a constant and meets every check; it was left as it is.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
Python 3 and the sky130A kit in `$PDK_ROOT`. Make `build/` a link to a folder of your choice; every
generated file goes there.

The test command is:

    make ci

`.ci/run` installs the packages it needs and calls it. It runs the model self-test, a regeneration
check of the bench cases, the four-state reset check on the RTL and its fault case, the bench with coverage and
mutants (`make function`), the stage input lists (`make check-stage-inputs`), the ECO's
re-encoding of misread wires with a lossy case (`make test-wire-turns`), the flow through global
placement with its checks (`make ci-flow`), the four-state reset check on the placed netlist and
its fault case (`make xcheck-netlist`, `make xcheck-netlist-fault`: the output mask flag of
vd_output loads an unknown value), the fault cases of the cell-list and floorplan checks,
the scan shift simulation with its fault case, the strip and rerouted-net checks on clean and
planted cases (`make test-eco-checks`), and ECO 1's bench on the patched copy (`make eco1-bench`).
It ends on one `N passed, N failed` line (16 steps; about 10 minutes on this machine beside a flow
run).

`make signoff` rebuilds the base's layout to GDS from the checkout (synthesis, floorplan,
placement with the spare cells, clock tree, global and detailed routing, the timing ECO stage,
final reports and GDS), then runs
`signoff run signoff/vd_slice.toml` with every check, both modes and the three corners, and the
project's own checks on the final layout: the scan shift simulation through all six chains, the
four-state reset simulation on the final netlist with the kit's cell and SRAM models (`xcheck`)
and on the RTL (`xcheck_rtl`), the floorplan check (utilization, outline, pin sides, macro
orientation, chains and their balance), the clock skew report, the spares' reach
(`scripts/spare_reach.py`: every register within 250 um of a cluster on its clock), the south strip
(`scripts/strip_nets.py`: no net but the four tie nets with wire under survivor banks 2 and 3) and
the cell list on the final netlist and GDS. It then builds ECO 1 on the base's final database (`make eco1`:
the patched copy, its synthesis, the spare connections, the load rule on the edited database
(`eco/load_rule.py`), the trimming of nets that lose pins,
the routing of the changed nets and branches, the variant's final report and GDS under
`build/flow/results/sky130hd/vd_slice/eco1`, and the masks and clock nets that changed, which
fails if a clock net's wires moved), runs `signoff run signoff/vd_slice_eco1.toml`, compares the
rerouted nets with the ECO script's list by name (`scripts/eco_rerouted.py`), reports the CONTROL
to set_q slack at each corner (`scripts/crossing_slack.tcl`), and runs the scan shift,
four-state reset (on ECO 1's final netlist and on the copy's RTL, with ID 0x56440205), floorplan, reach (a whole cluster within
250 um of every register that ECO 1 touched) and cell-list checks on ECO 1's final netlist and
GDS. Its summary is in
`build/signoff_run/summary.txt` and gives both verdicts; it fails when either fails.
`make signoff-eco1` runs the ECO's part alone on a base that the build already holds. Each stage runs only when the
content of its inputs changed: the results before it, the flow settings that it reads, and the
scripts and constraint files that it sources (`make check-stage-inputs` checks these lists against
the hooks in `flow/config.mk`). From an empty build run r63 (release 1.4) took 36 min to the GDS,
43 min to the base's summary and 44 min 44 s in all at eight threads (its ECO 1 part stopped at the
load rule). Run r61 (release 1.3) took 41 min 6 s to the summary: about 4 min to placement, 1 min
18 s for the clock tree, 4 min for global routing, 14 min for detailed routing, then the timing ECO
with its rounds, the final stage, the GDS and the checks. Run r50 (release 1.2) took 61 min 59 s to the summary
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
in run r63 the sign-off read 150.004 Mb/s and 202 cycles, and the gate simulation fails on a
latency other than 202 but does not hold the rate.

Other targets: `make eco1-src`, `make eco1-bench`, `make eco1-function`, `make eco1-synth`,
`make eco1`, `make kit` (restricted cell views), `make synth`, `make floorplan`, `make place`,
`make dplace`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make check-floorplan`, `make check-stage-inputs`, `make cases` (regenerates `tests/cases`),
`make xcheck`, `make scan-shift`, `make test-wire-turns`, `make test-eco-checks`.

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
