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
