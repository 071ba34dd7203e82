#!/bin/bash
# Scan shift flush
set -u

# Read the options
fault=0
placed=build/flow/results/sky130hd/vd_slice/base/3_3_place_gp.odb
while [ $# -gt 0 ]; do
    case $1 in
        --fault)
            fault=1
            shift
            ;;
        --placed)
            [ $# -ge 2 ] || { echo "scan: --placed needs a database"; exit 2; }
            placed=$2
            shift 2
            ;;
        *)
            echo "usage: scripts/run_scan_shift.sh [--fault] [--placed ODB]"
            exit 2
            ;;
    esac
done
cd "$(dirname "$0")/.."
start=$SECONDS

# Stop with status 2 when the check cannot run
cannot_run() {
    echo "scan: could not run, $1"
    echo "SCAN FAIL: the check could not run"
    exit 2
}

# Find the tools, the database and the kit models
for tool in openroad iverilog vvp sed awk timeout; do
    command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
[ -f "$placed" ] || cannot_run "no placed database $placed"
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"
library=$PDK_ROOT/sky130A/libs.ref
sram_model=$library/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cell_primitives=$library/sky130_fd_sc_hd/verilog/primitives.v
cell_models=$library/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
for model in "$sram_model" "$cell_primitives" "$cell_models"; do
    [ -f "$model" ] || cannot_run "no $model"
done

# Prepare the work folder
if [ $fault -eq 1 ]; then
    work=build/scan/fault
else
    work=build/scan/clean
fi
rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot create $work"
work=$(realpath "$work")
echo "scan: building in $work"

# Write the netlist and trace the chains
echo "scan: tracing the chains of $placed"
if ! VD_PLACED=$(realpath "$placed") VD_SCAN_WORK=$work timeout 600 \
        openroad -exit -no_init -threads 4 tests/scan/trace_chains.tcl > "$work/trace.log" 2>&1; then
    grep '^trace_chains\|Error' "$work/trace.log"
    cannot_run "the chain trace failed, see $work/trace.log"
fi
grep '^trace_chains' "$work/trace.log"
grep -q '^trace_chains: PASS' "$work/trace.log" || cannot_run "the chain trace gave no result"
[ "$(wc -l < "$work/chains.txt")" -eq 6 ] || cannot_run "the chain file does not list six chains"
netlist=$work/vd_slice_placed.v
[ -s "$netlist" ] || cannot_run "no netlist was written"

# Skip one flip-flop of a chain in the netlist copy
# The next flip-flop's scan input moves to the net that feeds the skipped one, so the chain
# shifts one cycle early while the database still gives its full length.
if [ $fault -eq 1 ]; then
    read -r fault_chain skipped_net next_net skipped_flop < "$work/fault_link.txt" \
        || cannot_run "no fault link was chosen"
    echo "scan: fault case, chain $fault_chain skips $skipped_flop"
    [ "$(grep -c "\.SCD($next_net)" "$netlist")" -eq 1 ] \
        || cannot_run "the scan input on $next_net is not unique in the netlist"
    sed -i "s/\.SCD($next_net)/.SCD($skipped_net)/" "$netlist"
    [ "$(grep -c "\.SCD($skipped_net)" "$netlist")" -eq 2 ] \
        || cannot_run "the netlist copy was not changed"
fi

# Copy the SRAM model with its memory declared before use
# Icarus rejects the kit model as it stands, because the model's access messages name the memory
# array above its declaration. Only that declaration moves.
declaration='reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];'
awk -v line="$declaration" '
    $0 == line { next }
    /^  reg  csb0_reg;$/ { print line }
    { print }
' "$sram_model" > "$work/sram_model.v"
[ "$(grep -cF "$declaration" "$work/sram_model.v")" -eq 1 ] \
    && [ "$(grep -nF "$declaration" "$work/sram_model.v" | cut -d: -f1)" -lt \
         "$(grep -n 'mem\[addr0_reg\]' "$work/sram_model.v" | head -n 1 | cut -d: -f1)" ] \
    || cannot_run "the SRAM model copy could not be reordered"

# Compile
# The flip-flop models take their clock-to-Q delay from UNIT_DELAY, and every other cell has
# none, so a flip-flop always changes after every clock edge of the same instant.
echo "scan: compiling"
if ! iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s vd_slice_scan_shift -o "$work/scan.vvp" \
        tests/scan/vd_slice_scan_shift.sv "$netlist" "$work/sram_model.v" \
        -l "$cell_primitives" -l "$cell_models" > "$work/compile.log" 2>&1; then
    tail -n 30 "$work/compile.log"
    cannot_run "compilation failed, see $work/compile.log"
fi
# The bench's defparams set the SRAM model's VERBOSE to 0; Icarus only warns about one that names
# no instance.
if grep 'Scope of .*VERBOSE not found' "$work/compile.log"; then
    cannot_run "a defparam of the SRAM model's VERBOSE names no instance, see $work/compile.log"
fi

# Simulate
echo "scan: simulating"
timeout 900 vvp -n "$work/scan.vvp" +chains="$work/chains.txt" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}

# Judge the run
passes=$(grep -c '^SCAN PASS' "$work/run.log")
failures=$(grep -c '^SCAN FAIL' "$work/run.log")
echo "scan: simulator status $status after $((SECONDS - start)) s"
if grep -q '^SCAN FAIL: could not run' "$work/run.log"; then
    cannot_run "the bench stopped before shifting, see $work/run.log"
fi
if [ "$failures" -gt 0 ]; then
    echo "scan: FAIL, see $work/run.log"
    exit 1
fi
if [ "$status" -ne 0 ] || [ "$passes" -ne 1 ]; then
    cannot_run "the simulation ended with status $status and no result line"
fi
echo "scan: PASS"
exit 0
