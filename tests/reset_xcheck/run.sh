#!/bin/sh
# Reset X check in Icarus
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/xcheck"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
name=good
if [ $# -gt 0 ]; then
    name=$1
    shift
fi
mkdir -p "$build"
cd "$root" || exit 1

# Build
echo "xcheck $name: building"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL "$@" -s reset_xcheck_tb -o "$build/$name.vvp" \
        tb/models/sg13g2_slgcp_1.v \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        rtl/*.sv tests/reset_xcheck/reset_xcheck_tb.sv > "$build/$name.build.log" 2>&1; then
    grep -v sorry "$build/$name.build.log" | tail -20
    echo "XCHECK FAIL: build failed"
    exit 1
fi

# Run
echo "xcheck $name: running"
timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
status=$?
cat "$build/$name.log"
if [ $status -ne 0 ]; then
    echo "XCHECK FAIL: simulation ended with status $status"
    exit 1
fi
tail -3 "$build/$name.log" | grep -q '^XCHECK PASS$'
