# Specification limits of the detector slice, one flat level
kind = "block"
kit = "sky130hd"
cells = 72000
related_clocks = [["core_clk", "reg_clk"]]

[limits]
ir_drop_pct = 3

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets in functional mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Throughput and latency from the sustained workload run
[[goal]]
figure = "bench_mbps"
min = 150.0

[[goal]]
figure = "bench_latency_cycles"
max = 272

# Outline fixed at RTL freeze: die 1842.30 x 930.24 um, core 1822.06 x 908.48 um at 46%
[[goal]]
figure = "die_area_um2"
min = 1713700
max = 1713800
