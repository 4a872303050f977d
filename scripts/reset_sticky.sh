#!/usr/bin/env bash
# Run the sticky-bits reset bench with Verilator on one RTL directory
#
# The sign-off command runs this bench, as an extra bench, in its coverage and
# mutant checks on rtl/. This script runs it on another copy of the RTL, so
# that test-checks can show that it fails on a planted fault.

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work_dir=${2:-build/checks/reset_sticky}
bench=tests/reset_sticky/hje_reset_sticky_tb.sv

fail() {
    echo "reset-sticky: FAIL $1"
    exit 1
}

for tool in verilator python3 make; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$bench" ] || fail "missing bench $bench"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || fail "missing cell model $cell_model"

# List the RTL from design.json, taken from the given directory
mapfile -t rtl_files < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + "/" + name.removeprefix("rtl/"))
' "$rtl_dir") || fail "cannot read design.json"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL"
for file in "${rtl_files[@]}"; do
    [ -f "$file" ] || fail "missing RTL file $file"
done

# Build with the project's macro models, as the sign-off configuration names them,
# and the kit's model of the clock gate cell
mkdir -p "$work_dir"
echo "reset-sticky: building ${#rtl_files[@]} RTL files from $rtl_dir with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module hje_reset_sticky_tb -Mdir "$work_dir/obj" -j 4 \
    "$bench" "${rtl_files[@]}" sim/fakeram7_256x32.sv sim/fakeram_256x64.sv -v "$cell_model" \
    > "$work_dir/build.log" 2>&1; then
    tail -n 20 "$work_dir/build.log"
    fail "Verilator build, log in $work_dir/build.log"
fi

# Run with the clock period of design.json and judge on the last line
echo "reset-sticky: simulating, log in $work_dir/simulate.log"
timeout 60 "$work_dir/obj/Vhje_reset_sticky_tb" +test=reset_sticky +period_ns=0.909 \
    > "$work_dir/simulate.log" 2>&1
status=$?
grep -E '^BENCH ' "$work_dir/simulate.log"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^BENCH FAIL' "$work_dir/simulate.log" && fail "a BENCH FAIL line was printed"
last=$(grep -vE '^- ' "$work_dir/simulate.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "last line is '$last'"
echo "reset-sticky: PASS"
