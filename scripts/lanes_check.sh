#!/usr/bin/env bash
# ============================================================================
# lanes_check.sh : Testbench at every lane count from 2 to 8
# ============================================================================
# Usage: scripts/lanes_check.sh [WORK_DIR] [LANES ...]
# The testbench may not override parameters, so each lane count gets a copy of
# the RTL with its own default.

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
work=${1:-build/lanes}
shift || true
counts=${*:-2 3 4 5 6 7 8}
tests=$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
period=8.5106
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

command -v verilator > /dev/null || { echo "FAIL lanes: verilator is missing"; exit 1; }
[ -n "$tests" ] || { echo "FAIL lanes: no runs in design.json"; exit 1; }

build_one() {
    local lanes=$1
    local dir=$work/lanes$lanes
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.sv "$dir/rtl/"
    sed -i -E "s/(parameter +int +LANES += *)[0-9]+/\1$lanes/" "$dir/rtl/rsp.sv"
    grep -qE "parameter +int +LANES += *$lanes\b" "$dir/rtl/rsp.sv" || { echo "lanes $lanes: LANES default not found" > "$dir/build.log"; return 1; }
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module rsp_tb -j 2 \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        tb/rsp_tb_pkg.sv tb/rsp_tb_macro_monitor.sv tb/models/*.sv "$dir"/rtl/*.sv tb/rsp_tb.sv \
        --Mdir "$dir/obj" -o bench > "$dir/build.log" 2>&1
}

# Builds, three at a time
failed=0
running=0
for lanes in $counts; do
    build_one "$lanes" &
    running=$((running + 1))
    if [ "$running" -ge 3 ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait

# Runs
for lanes in $counts; do
    bench=$work/lanes$lanes/obj/bench
    if [ ! -x "$bench" ]; then
        echo "FAIL lanes $lanes: the testbench did not build ($work/lanes$lanes/build.log)"
        failed=1
        continue
    fi
    for test in $tests; do
        log=$work/lanes$lanes/$test.log
        timeout 300 "$bench" "+test=$test" "+period_ns=$period" > "$log" 2>&1
        if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
            echo "PASS lanes $lanes: $test"
        else
            echo "FAIL lanes $lanes: $test ($log)"
            failed=1
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "lanes_check: FAIL"
    exit 1
fi
echo "lanes_check: PASS"
