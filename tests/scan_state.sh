#!/usr/bin/env bash
# ============================================================================
# scan_state.sh : Bench run of design review case 13
# ============================================================================
#
# scan_state.sh [--map FILE] [--work WORK]
#
# Builds the bench with RSP_TB_SCAN_STATE defined and runs +test=scan_state, which deposits a scan-loaded
# state inside the power map. --map replaces rtl/rsp_map.sv. Anything but a finished run that prints
# BENCH PASS is a FAIL.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
map_file=$root/rtl/rsp_map.sv
work=
while [ $# -gt 0 ]; do
    case $1 in
        --map | --work)
            [ -n "${2:-}" ] || { echo "FAIL scan_state: $1 needs a value"; exit 1; }
            case $1 in
                --map) map_file=$(realpath "$2") ;;
                --work) work=$2 ;;
            esac
            shift 2
            ;;
        *)
            echo "FAIL scan_state: unknown argument $1"
            exit 1
            ;;
    esac
done
work=${work:-$(mktemp -d /tmp/scan_state.XXXXXX)}
mkdir -p "$work"
work=$(realpath "$work")

command -v verilator > /dev/null || { echo "FAIL scan_state: verilator not found"; exit 1; }
[ -f "$map_file" ] || { echo "FAIL scan_state: $map_file not found"; exit 1; }

# Sources in the order of the sign-off bench
rtl=()
for file in "$root"/rtl/*.sv; do
    if [ "$(basename "$file")" = rsp_map.sv ]; then
        rtl+=("$map_file")
    else
        rtl+=("$file")
    fi
done
sources=("$root/tb/rsp_tb_pkg.sv" "$root/scripts/cell_models.v" "$root"/tb/models/*.sv "${rtl[@]}"
         "$root/tb/rsp_tb_macro_monitor.sv" "$root/tb/rsp_tb.sv")

# Build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DRSP_TB_SCAN_STATE \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j 3 \
        -MAKEFLAGS "OPT=-O0 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" --top-module rsp_tb -o bench \
        -I"$root/tb" -I"$root/rtl" -I"$root" "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -5 "$work/build.log"
    echo "FAIL scan_state: the bench did not build, see $work/build.log"
    exit 1
fi

# Run
status=0
(cd "$root" && timeout 600 "$work/obj/bench" +verilator+seed+1 +test=scan_state +period_ns=8.5106) \
    > "$work/run.log" 2>&1 || status=$?
grep '^BENCH' "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$work/run.log" || grep -q '^BENCH FAIL' "$work/run.log"; then
    echo "FAIL scan_state: exit status $status, see $work/run.log"
    exit 1
fi
echo "PASS scan_state"
