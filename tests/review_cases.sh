#!/usr/bin/env bash
# ============================================================================
# review_cases.sh : Bench runs apart from the sign-off bench, on the RTL or with --rtl files
# ============================================================================

set -u

# Runs hold_sram_reads, or the tests named by --test
tests=()

root=$(cd "$(dirname "$0")/.." && pwd)
replacements=()
work=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl | --work | --test)
            [ -n "${2:-}" ] || { echo "FAIL review_cases: $1 needs a value"; exit 1; }
            case $1 in
                --rtl) replacements+=("$(realpath "$2")") ;;
                --work) work=$2 ;;
                --test) tests+=("$2") ;;
            esac
            shift 2
            ;;
        *)
            echo "FAIL review_cases: unknown argument $1"
            exit 1
            ;;
    esac
done
[ ${#tests[@]} -gt 0 ] || tests=(hold_sram_reads)
work=${work:-$(mktemp -d /tmp/review_cases.XXXXXX)}
mkdir -p "$work"
work=$(realpath "$work")

for tool in verilator timeout; do
    command -v $tool > /dev/null || { echo "FAIL review_cases: $tool not found"; exit 1; }
done
for file in "${replacements[@]}"; do
    [ -f "$file" ] || { echo "FAIL review_cases: $file not found"; exit 1; }
    [ -f "$root/rtl/$(basename "$file")" ] || { echo "FAIL review_cases: rtl/ has no $(basename "$file")"; exit 1; }
done

# Sources in the order of the sign-off bench, with --rtl files in place of theirs
rtl=()
for file in "$root"/rtl/*.sv; do
    for replacement in "${replacements[@]}"; do
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    rtl+=("$file")
done
sources=("$root/tb/rsp_tb_pkg.sv" "$root/scripts/cell_models.v" "$root"/tb/models/*.sv "${rtl[@]}"
         "$root/tb/rsp_tb_macro_monitor.sv" "$root/tb/rsp_tb.sv")

# Build
# hold_sram_reads reads the CTRL.FREEZE flop inside the design, so it needs RSP_TB_HOLD_EDGES; the
# other tests do not use it.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DRSP_TB_HOLD_EDGES \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j 2 \
        -MAKEFLAGS "OPT=-O0 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" --top-module rsp_tb -o bench \
        -I"$root/tb" -I"$root/rtl" -I"$root" "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -5 "$work/build.log"
    echo "FAIL review_cases: the bench did not build, see $work/build.log"
    exit 1
fi

# Runs
# A run passes only when it exits with 0 and prints BENCH PASS and no BENCH FAIL line.
failed=0
for test in "${tests[@]}"; do
    status=0
    (cd "$root" && timeout 900 "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=8.5106) \
        > "$work/$test.log" 2>&1 || status=$?
    first_fail=$(grep -m 1 '^BENCH FAIL' "$work/$test.log")
    if [ "$status" -eq 0 ] && [ -z "$first_fail" ] && grep -q '^BENCH PASS$' "$work/$test.log"; then
        echo "PASS $test"
    elif [ -n "$first_fail" ]; then
        echo "FAIL $test: $first_fail"
        failed=1
    elif [ "$status" -eq 124 ]; then
        echo "FAIL $test: timed out after 900 s, see $work/$test.log"
        failed=1
    else
        echo "FAIL $test: no verdict (exit status $status), see $work/$test.log"
        failed=1
    fi
done
exit $failed
