#!/bin/bash
# Testbench at a given residual width, with the idle checks of tb/idle_checks.sv bound in
# Usage: scripts/bench_width.sh WIDTH RUN...  (a run is a plusargs list, for example "+test=abort_rule")
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
width=$1
shift
work=$root/build/bench-w$width
jobs=${BENCH_JOBS:-4}
run_seconds=${BENCH_RUN_SECONDS:-300}

fail() {
    echo "bench-w$width: $*"
    echo "bench-w$width: FAIL"
    exit 1
}

case $width in
    2|4|8) ;;
    *) fail "residual width $width is not one the specification allows (2, 4 or 8)" ;;
esac
[ $# -gt 0 ] || fail "no run given"
command -v verilator >/dev/null || fail "verilator not found"
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
rm -rf "$work"
mkdir -p "$work"

rtl=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
    || fail "cannot read the RTL list of design.json"
bench=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json") \
    || fail "cannot read the bench list of design.json"

# SRAM and clock gate models
# The kit's fakeram_256x128 and fakeram_256x64 OR a write into the old word,
# so a copy with a plain write is used, as in scripts/checks/reset_x.sh.
for macro in fakeram_256x128 fakeram_256x64; do
    kit_model=$FLOW_HOME/platforms/asap7/verilog/$macro.v
    [ -f "$kit_model" ] || fail "missing kit model $kit_model"
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        -e '/^ *specify/,/^ *endspecify/d' "$kit_model" > "$work/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v" || fail "write of $kit_model not recognised, copy not corrected"
done
cat > "$work/icg_model.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# build
sources=("$work/icg_model.sv" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v"
         "$root/sim/fakeram7_128x64.sv" "$root/sim/fakeram7_64x256.sv")
for file in $rtl $bench tb/idle_checks.sv; do
    [ -f "$root/$file" ] || fail "missing source $file"
    sources+=("$root/$file")
done
cd "$root"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DRESIDUAL_WIDTH=$width --top-module mip_lane_tb --Mdir "$work/obj" -o bench -j "$jobs" \
        --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -m 20 '%Error' "$work/build.log"
    fail "Verilator build failed, see $work/build.log"
fi

# runs
# A run passes when its last line is BENCH PASS, with no BENCH FAIL, error or failed assertion before it.
failed=0
for plusargs in "$@"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$work/run.$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$work/obj/bench" +verilator+seed+1 $plusargs > "$log" 2>&1
    status=$?
    seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    problem=""
    if [ $status -eq 124 ]; then
        problem="timed out after $run_seconds s"
    elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        problem=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log")
    elif [ "$last" != "BENCH PASS" ]; then
        problem="last line is not BENCH PASS (exit status $status): $last"
    fi
    if [ -n "$problem" ]; then
        echo "bench-w$width: $plusargs FAIL in $seconds s: $problem"
        grep -m 5 '^ERROR' "$log"
        failed=$((failed + 1))
    else
        echo "bench-w$width: $plusargs PASS in $seconds s"
    fi
done
[ $failed -eq 0 ] || fail "$failed of $# runs failed, logs in $work"
echo "bench-w$width: PASS"
