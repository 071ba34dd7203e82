include = "signoff/vd_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/vd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vd_slice_shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
