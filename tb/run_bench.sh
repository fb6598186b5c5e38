#!/bin/sh
# Build the top-level testbench and run every run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
period_ns=8.333
runs="workload display ring refused"

mkdir -p "$build"
cd "$root" || exit 1

# Build
echo "bench: building"
if ! verilator --binary --timing -Wno-fatal --top-module bpf_top_tb -DFUNCTIONAL \
        tb/models/sg13g2_slgcp_1.v \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        rtl/*.sv tb/*.sv \
        -Mdir "$build/obj" -o bpf_top_tb -j 4 > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "bench: build failed"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run each run from the repository root, as sign-off does
passed=0
failed=0
start=$(date +%s)
for run in $runs; do
    log="$build/$run.log"
    run_start=$(date +%s)
    "$build/obj/bpf_top_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -1)
    seconds=$(( $(date +%s) - run_start ))
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        passed=$((passed + 1))
        echo "bench: $run passed in $seconds s"
    else
        failed=$((failed + 1))
        echo "bench: $run FAILED in $seconds s, see $log"
        grep -e '^ERROR' -e '%Error' "$log" | head -5
    fi
    grep '^FIGURE' "$log"
done
echo "bench: all runs took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
