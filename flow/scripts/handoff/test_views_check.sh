#!/bin/bash
# Fault cases of the views read-back
set -u
views=$(realpath "$1")
work=$(realpath "$2")
kit=$(realpath "$3")
sdc=$4
shift 4
lefs=("$@")
constraints=$(dirname "$sdc")
corner=tt_025C_1v80
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
temp=$(mktemp -d /tmp/vd_views_check.XXXXXX)
trap 'rm -rf "$temp"' EXIT
passed=0
failed=0

for file in vd_slice.lef vd_slice.gds vd_slice.v vd_slice.pg.v "vd_slice_$corner.lib" \
    "vd_slice_$corner.spef" "vd_slice_func_$corner.sdc" "vd_slice_shift_$corner.sdc" facts.txt; do
  if [ ! -f "$views/$file" ] && [ ! -f "$work/$file" ]; then
    echo "test-views-check: $file is missing; run make views first"
    exit 1
  fi
done

# Copy the views, linking the files that a case leaves alone
fresh_copy() {
  rm -rf "$temp/views" "$temp/work"
  mkdir -p "$temp/views" "$temp/work"
  ln -s "$views"/* "$temp/views/"
  cp "$work/facts.txt" "$temp/work/"
  rm -f "$temp/views/vd_slice_func.sdc"
  cp "$sdc" "$temp/views/vd_slice_func.sdc"
}

# Break the copy, run the read-back and expect each named check to fail
expect_fail() {
  local parts=$1
  local cases=$2
  shift 2
  fresh_copy
  for case in $cases; do
    "$python" "$here/break_views.py" "$temp/views" "$case" --corner "$corner" || { failed=$((failed + 1)); return; }
  done
  local only=()
  for part in $parts; do
    only+=(--only "$part")
  done
  "$python" "$here/check_views.py" --views "$temp/views" --work "$temp/work" --kit "$kit" \
    --sdc "$temp/views/vd_slice_func.sdc" --corners "$corner" --report "$temp/report.txt" "${only[@]}" \
    > "$temp/run.log" 2>&1
  local status=$?
  local missed=()
  for check in "$@"; do
    grep -q "^FAIL $check:" "$temp/report.txt" 2>/dev/null || missed+=("$check")
  done
  if [ $status -ne 0 ] && [ ${#missed[@]} -eq 0 ]; then
    echo "PASS $cases: failed $*"
    passed=$((passed + 1))
  else
    echo "FAIL $cases: read-back returned $status, not caught: ${missed[*]}"
    sed 's/^/    /' "$temp/run.log" | tail -n 30
    failed=$((failed + 1))
  fi
}

# Break the resolved constraints of mode func and expect a named check to fail for a named reason
expect_reason() {
  local case=$1
  local check=$2
  local reason=$3
  fresh_copy
  "$python" "$here/break_views.py" "$temp/views" "$case" --corner "$corner" || { failed=$((failed + 1)); return; }
  "$python" "$here/check_views.py" --views "$temp/views" --work "$temp/work" --kit "$kit" \
    --sdc "$temp/views/vd_slice_func.sdc" --corners "$corner" --report "$temp/report.txt" --only sdc \
    --modes func --constraints "$constraints" --lefs "${lefs[@]}" > "$temp/run.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "^FAIL $check:.*$reason" "$temp/report.txt"; then
    echo "PASS $case: failed $check, $(grep -Eo "$reason" "$temp/report.txt" | head -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $case: read-back returned $status, no failed $check naming '$reason'"
    sed 's/^/    /' "$temp/run.log" | tail -n 30
    failed=$((failed + 1))
  fi
}

# Run the read-back on the untouched copy, which must pass
fresh_copy
if "$python" "$here/check_views.py" --views "$temp/views" --work "$temp/work" --kit "$kit" \
     --sdc "$temp/views/vd_slice_func.sdc" --corners "$corner" --report "$temp/report.txt" \
     --modes func shift --constraints "$constraints" --lefs "${lefs[@]}" > "$temp/run.log" 2>&1; then
  echo "PASS untouched copy: read-back passes"
  passed=$((passed + 1))
else
  echo "FAIL untouched copy: read-back fails"
  sed 's/^/    /' "$temp/run.log"
  failed=$((failed + 1))
fi

# LEF and netlist ports
expect_fail lef lef:pin_removed "lef pins"
expect_fail lef lef:pin_off_edge "lef pin edges"
expect_fail lef lef:top_renamed "lef top cell"
expect_fail lef lef:die_changed "lef die box"
expect_fail lef lef:supply_on_met4 "lef supply pins"
expect_fail lef lef:obstruction_gap "lef obstructions met3"
expect_fail lef netlist:port_removed "netlist ports"
expect_fail lef lef:missing "lef"

# GDS
expect_fail gds gds:sram_removed "gds sram cells"
expect_fail gds gds:top_renamed "gds top cell"
expect_fail gds gds:die_changed "gds die box"

# Timing views in OpenSTA
expect_fail sta "liberty:pin_removed spef:nets_removed powered:instance_removed" \
  "liberty $corner" "spef $corner" "powered netlist $corner"
expect_fail sta netlist:unknown_cell "netlist $corner"
expect_fail sta sdc:unknown_port "report checks $corner"

# Resolved constraints against the mode file with the helper
expect_reason resolved:delay_changed "sdc slacks func $corner" "out_[^ ]* setup [-0-9.]+ ns against [-0-9.]+ ns"
expect_reason resolved:unknown_port "sdc slacks func $corner" "message while reading the constraints: [^;]*core_reset_n"
expect_reason resolved:helper_sourced "sdc file func $corner" "line [0-9]+ mentions /opt/signoff"
expect_reason resolved:missing "sdc file func $corner" "vd_slice_func_$corner.sdc is missing"

# Cell-list report on a planted removed cell
fresh_copy
"$python" "$here/break_views.py" "$temp/views" netlist:removed_cell
if "$python" "$here/cell_list_report.py" --removed "$kit/removed_cells.txt" --work "$temp/work" \
     --report "$temp/cell_list.txt" "$temp/views/vd_slice.v" > "$temp/run.log" 2>&1; then
  echo "FAIL netlist:removed_cell: the cell-list report passed"
  failed=$((failed + 1))
elif grep -Eq "^stacked family mux4 +[0-9]+ +1$" "$temp/cell_list.txt"; then
  echo "PASS netlist:removed_cell: the cell-list report failed with 1 instance of family mux4"
  passed=$((passed + 1))
else
  echo "FAIL netlist:removed_cell: the report does not count the planted cell"
  sed 's/^/    /' "$temp/run.log"
  failed=$((failed + 1))
fi

echo "test-views-check: $passed passed, $failed failed"
[ $failed -eq 0 ]
