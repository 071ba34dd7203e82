# ECO 1: the forced parameter set and revision 0x02, as a metal-only change of the base
# The design, bench and model are the patched copy that make writes from eco/eco1.patch;
# the reference netlist for equivalence is that copy synthesized with the base's own
# synthesis script. The layout starts at the base's final database.
include = "signoff/vd_slice.limits.toml"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/flow/results/sky130hd/vd_slice/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/vd_slice/eco1/6_final.odb"
gds = "build/flow/results/sky130hd/vd_slice/eco1/6_final.gds"

# What the metal-only change keeps from the base: every cell in its place with the fill
# (base_layers), the ports, pins, pin order, outline and clock tree, and the via3, met4, via4
# and met5 masks. The spare cells that the change uses were placed, tied and clocked in the
# base. The change routes on met1 to met3: the nets that it taps keep their wires and get a
# branch from a tap on their met1 or met2 wiring (the three that run to the parameter store's
# met4 pins among them), and the nets that lose pins keep their wires but for the branches to
# those pins (build/eco1/changed_masks.txt lists the masks by layer and the clock nets).
[frozen]
start = "build/flow/results/sky130hd/vd_slice/base/6_final.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]

# No cell is added, removed, moved or resized. The nets rerouted are those that the ECO
# scripts list as changed (build/eco1/changed_nets.txt): the change's own nets, the tie nets of
# the used clusters among them, and the held nets that the routing released, 88 in
# all on the base of the release run's commit (runs/r58_release_1_3.rst). make signoff also
# compares this run's count with the list that the run wrote (scripts/eco_rerouted.py).
[[goal]]
figure = "nets_rerouted"
max = 88

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/vd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vd_slice_shift.sdc"]

# Survivor banks' idle read ports
# Port 1 of each bank is tied off, clk1 included. The modes put a clock on the tied pins
# only so that they do not count as unclocked, at the core clock's period of the mode.
[[timing.clock]]
name = ["bank_idle"]
modes = ["func"]
period_ns = 13.333

[[timing.clock]]
name = ["bank_idle"]
modes = ["shift"]
period_ns = 40.0

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM view sets a 0.04 ns transition limit on these inputs that no cell can drive.
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the typical-only SRAM view limits addr0, addr1 and wmask0 to 0.04 ns; the SDC holds them to 0.5 ns"

# Scan ports in mode func, a quarter of the period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.333]

# Ports in mode shift
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

# Reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset pin is asserted asynchronously and passes through two plain flip-flops in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10) only, so bit 0 of each is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers and store words are 32-bit aligned and the interface ignores address bits 1:0"
