#!/bin/bash
# Four-state reset check
set -u

# Read the options
patch_file=""
design=design.json
id_define=""
netlist_odb=""
netlist_fault=0
while [ $# -gt 0 ]; do
    case $1 in
        --id)
            [ $# -ge 2 ] || { echo "xcheck: --id needs a hexadecimal ID"; exit 2; }
            id_define="-DXCHECK_ID=32'h$2"
            shift 2
            ;;
        --design)
            [ $# -ge 2 ] || { echo "xcheck: --design needs a design.json"; exit 2; }
            design=$2
            shift 2
            ;;
        --patch)
            [ $# -ge 2 ] || { echo "xcheck: --patch needs a file"; exit 2; }
            patch_file=$(realpath -e "$2") || { echo "xcheck: could not run, no patch $2"; exit 2; }
            shift 2
            ;;
        --netlist)
            [ $# -ge 2 ] || { echo "xcheck: --netlist needs a database"; exit 2; }
            netlist_odb=$2
            shift 2
            ;;
        --netlist-fault)
            netlist_fault=1
            shift
            ;;
        *)
            echo "usage: scripts/run_xcheck.sh [--patch FILE] [--design DESIGN_JSON] [--id HEX]"
            echo "       scripts/run_xcheck.sh --netlist ODB [--netlist-fault] [--id HEX]"
            exit 2
            ;;
    esac
done
cd "$(dirname "$0")/.."
if [ $netlist_fault -eq 1 ] && [ -z "$netlist_odb" ]; then
    echo "xcheck: --netlist-fault needs --netlist"
    exit 2
fi
if [ -n "$netlist_odb" ] && { [ -n "$patch_file" ] || [ "$design" != design.json ]; }; then
    echo "xcheck: --netlist takes neither --patch nor --design"
    exit 2
fi

# Stop with status 2 when the check cannot run
cannot_run() {
    echo "xcheck: could not run, $1"
    echo "XCHECK FAIL: the check could not run"
    exit 2
}

# Find the tools and the kit models
for tool in iverilog vvp python3 patch timeout openroad; do
    command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"
library=$PDK_ROOT/sky130A/libs.ref
sram_model=$library/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cell_primitives=$library/sky130_fd_sc_hd/verilog/primitives.v
cell_models=$library/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
for model in "$sram_model" "$cell_primitives" "$cell_models"; do
    [ -f "$model" ] || cannot_run "no $model"
done

# Prepare the work folder
if [ -n "$netlist_odb" ] && [ $netlist_fault -eq 1 ]; then
    name=netlist_fault
elif [ -n "$netlist_odb" ]; then
    name=netlist_$(basename "$(dirname "$netlist_odb")")
elif [ -n "$patch_file" ]; then
    name=$(basename "$patch_file" .patch)
elif [ "$design" != design.json ]; then
    name=$(basename "$(dirname "$(dirname "$design")")")
else
    name=clean
fi
work=build/xcheck/$name
rm -rf "$work"
mkdir -p "$work/src" || cannot_run "cannot create $work"
echo "xcheck: building in $work"

# Copy the design sources, or write the netlist of the database
design_files=()
if [ -n "$netlist_odb" ]; then
    [ -f "$netlist_odb" ] || cannot_run "no database $netlist_odb"
    echo "xcheck: writing the netlist of $netlist_odb"
    if ! VD_NETLIST_ODB=$(realpath "$netlist_odb") VD_NETLIST_OUT=$(realpath "$work")/vd_slice.v \
            timeout 600 openroad -exit -no_init -threads 1 tests/xcheck/write_netlist.tcl \
            > "$work/write_netlist.log" 2>&1; then
        tail -n 20 "$work/write_netlist.log"
        cannot_run "the netlist could not be written, see $work/write_netlist.log"
    fi
    [ -s "$work/vd_slice.v" ] || cannot_run "no netlist was written"
    design_files+=("$work/vd_slice.v")
else
    [ -f "$design" ] || cannot_run "no $design"
    list_sources='import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))'
    mapfile -t sources < <(python3 -c "$list_sources" "$design")
    [ ${#sources[@]} -gt 0 ] || cannot_run "$design lists no source"
    for source in "${sources[@]}"; do
        [ -f "$source" ] || cannot_run "no $source"
        mkdir -p "$work/src/$(dirname "$source")"
        cp "$source" "$work/src/$source"
        design_files+=("$work/src/$source")
    done
fi

# Give the flag that masks the east outputs an unknown input in the netlist copy
if [ $netlist_fault -eq 1 ]; then
    echo "xcheck: netlist fault, u_output's filled flag loads an unknown value"
    python3 tests/xcheck/unknown_flag.py --netlist "$work/vd_slice.v" --instance 'u_output/filled' \
        || cannot_run "the netlist fault could not be applied"
fi

# Apply the fault
if [ -n "$patch_file" ]; then
    echo "xcheck: applying $patch_file to the copy"
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work/src" -i "$patch_file" \
            > "$work/patch.log" 2>&1; then
        cat "$work/patch.log"
        cannot_run "the patch does not apply"
    fi
    cat "$work/patch.log"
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
# The bench goes first so that its timescale also covers the RTL and the SRAM model, which declare
# none. FUNCTIONAL selects the cell models without timing checks. The RTL uses no library flip-flop,
# so UNIT_DELAY is empty there. In a netlist every flip-flop changes 1 ns after its edge, because
# the clock tree's buffers have no delay and would otherwise race the data.
echo "xcheck: compiling"
mode_defines=(-DUNIT_DELAY=)
if [ -n "$netlist_odb" ]; then
    mode_defines=('-DUNIT_DELAY=#1' -DXCHECK_NETLIST)
fi
if ! iverilog -g2012 -DFUNCTIONAL "${mode_defines[@]}" $id_define -s vd_slice_xcheck -o "$work/xcheck.vvp" \
        tests/xcheck/vd_slice_xcheck.sv "${design_files[@]}" "$work/sram_model.v" \
        -l "$cell_primitives" -l "$cell_models" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$work/compile.log" | tail -n 30
    cannot_run "compilation failed, see $work/compile.log"
fi
# The bench's defparams set the SRAM model's VERBOSE to 0; Icarus only warns about one that names
# no instance.
if grep 'Scope of .*VERBOSE not found' "$work/compile.log"; then
    cannot_run "a defparam of the SRAM model's VERBOSE names no instance, see $work/compile.log"
fi

# Simulate
echo "xcheck: simulating"
timeout 600 vvp -n "$work/xcheck.vvp" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}

# Judge the run
# A failed check exits with 1, a run without a clean result line with 2.
passes=$(grep -c '^XCHECK PASS' "$work/run.log")
failures=$(grep -c '^XCHECK FAIL' "$work/run.log")
assertions=$(grep -c '^ERROR: ' "$work/run.log")
collisions=$(grep -c 'WARNING: Writing and reading' "$work/run.log")
echo "xcheck: simulator status $status, $assertions assertion failures," \
    "$collisions SRAM model collision warnings"
if [ "$failures" -gt 0 ]; then
    echo "xcheck: FAIL, see $work/run.log"
    exit 1
fi
if [ "$status" -eq 0 ] && [ "$passes" -eq 1 ] && [ "$assertions" -gt 0 ]; then
    echo "XCHECK FAIL: RTL assertions failed during the check"
    echo "xcheck: FAIL, see $work/run.log"
    exit 1
fi
if [ "$status" -ne 0 ] || [ "$passes" -ne 1 ]; then
    cannot_run "the simulation ended with status $status and no result line"
fi
echo "xcheck: PASS"
exit 0
