#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : Four-state reset check of the control outputs
# ============================================================================
#
# xcheck.sh [--runs rtl,netlist] [--rtl FILE]... [--work WORK] [NETLIST [WORK]]
#
# Runs xcheck_tb on the RTL (rtl/*.sv, or the --rtl files) and on the synthesized netlist NETLIST (default
# build/rsp/results/1_2_yosys.v), both with the kit's cell and SRAM models. Every selected run must compile,
# finish and pass; a run that cannot is a FAIL, never a skip. --runs picks the runs (default both), WORK
# takes the logs (default a new folder in /tmp).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

runs=rtl,netlist
rtl_files=()
positional=()
work_option=
while [ $# -gt 0 ]; do
    case $1 in
        --runs)
            runs=${2:-}
            shift 2 || { echo "FAIL xcheck: --runs needs a value"; exit 1; }
            ;;
        --work)
            [ -n "${2:-}" ] || { echo "FAIL xcheck: --work needs a folder"; exit 1; }
            work_option=$2
            shift 2
            ;;
        --rtl)
            [ -n "${2:-}" ] || { echo "FAIL xcheck: --rtl needs a file"; exit 1; }
            rtl_files+=("$2")
            shift 2
            ;;
        -*)
            echo "FAIL xcheck: unknown option $1"
            exit 1
            ;;
        *)
            positional+=("$1")
            shift
            ;;
    esac
done
netlist=${positional[0]:-$root/build/rsp/results/1_2_yosys.v}
work=${work_option:-${positional[1]:-$(mktemp -d /tmp/xcheck.XXXXXX)}}
mkdir -p "$work"
if [ ${#rtl_files[@]} -eq 0 ]; then
    rtl_files=("$root"/rtl/*.sv)
fi

selected=()
for name in ${runs//,/ }; do
    case $name in
        rtl | netlist) selected+=("$name") ;;
        *)
            echo "FAIL xcheck: unknown run $name (rtl or netlist)"
            exit 1
            ;;
    esac
done
if [ ${#selected[@]} -eq 0 ]; then
    echo "FAIL xcheck: no run selected"
    exit 1
fi

cell_folder=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
stdcells=("$cell_folder/sg13g2_stdcell.v" "$cell_folder/sg13g2_udp.v")
sram_folder=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams=()
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
    srams+=("$sram_folder/$macro.v")
done
srams+=("$sram_folder/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

for tool in iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL xcheck: $tool not found"
        exit 1
    fi
done
for file in "${stdcells[@]}" "${srams[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL xcheck: model $file not found"
        exit 1
    fi
done

# The kit's flops clock from the delayed signals of their timing checks, which only -gspecify connects. Their
# edge-sensitive ifnone paths are reported as unsupported and skipped.
filter_sorry() {
    grep -v -e "sorry: ifnone with an edge-sensitive path is not supported" -e "warning: Timing checks are not supported" \
        "$1" || true
}

# One run: compile, simulate, judge. Every way out other than the PASS line is a FAIL.
run() {
    local name=$1
    shift
    local started=$SECONDS
    local file
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "FAIL xcheck $name: $file not found"
            return 1
        fi
    done
    local width
    width=$(grep -ohE 'output +(logic +)?\[([0-9]+|SCAN_CHAINS-1):0\] +scan_out' "$@" | head -1)
    if [[ $width =~ \[([0-9]+):0\] ]]; then
        width=$((BASH_REMATCH[1] + 1))
    else
        width=$(grep -ohE 'SCAN_CHAINS *= *[0-9]+' "$root/rtl/rsp.sv" | grep -oE '[0-9]+$')
    fi
    if [ -z "$width" ]; then
        echo "FAIL xcheck $name: width of scan_out not found"
        return 1
    fi
    if ! iverilog -g2012 -gspecify -DFUNCTIONAL -DSCAN_WIDTH=$width -o "$work/$name.vvp" -s xcheck_tb "$root/scripts/xcheck_tb.sv" "$@" \
            "${stdcells[@]}" "${srams[@]}" > "$work/$name.compile.log" 2>&1; then
        echo "FAIL xcheck $name: Icarus cannot compile it, see $work/$name.compile.log:"
        filter_sorry "$work/$name.compile.log" | head -5 | sed 's/^/    /'
        return 1
    fi
    if ! timeout 1800 vvp -n "$work/$name.vvp" ${XCHECK_PLANT_FAULT:++plant_fault} > "$work/$name.log" 2>&1; then
        echo "FAIL xcheck $name: simulation stopped, see $work/$name.log"
        return 1
    fi
    local figures
    figures=$(grep -E '^XCHECK samples [0-9]+ unknown [0-9]+$' "$work/$name.log")
    if [ -z "$figures" ]; then
        echo "FAIL xcheck $name: no result line in $work/$name.log"
        return 1
    fi
    grep '^UNKNOWN' "$work/$name.log" | head -5
    if ! grep -q '^XCHECK id 52530100$' "$work/$name.log"; then
        echo "FAIL xcheck $name: the ID register did not read 52530100 ($(grep '^XCHECK id' "$work/$name.log")), so the simulation is not trusted"
        return 1
    fi
    local samples unknown
    read -r _ _ samples _ unknown <<< "$figures"
    if [ "$samples" -eq 0 ] || [ "$unknown" -ne 0 ]; then
        echo "FAIL xcheck $name: $unknown of $samples samples with an unknown control output"
        return 1
    fi
    echo "PASS xcheck $name: $samples samples, no unknown control output after reset ($((SECONDS - started)) s)"
    return 0
}

# ============================================================================
# RTL and synthesized netlist
# ============================================================================

failed=()
for name in "${selected[@]}"; do
    case $name in
        rtl)
            echo "xcheck rtl: ${#rtl_files[@]} file(s), ${rtl_files[0]#$root/} to ${rtl_files[-1]#$root/}, with the kit's cell and SRAM models"
            run rtl "${rtl_files[@]}" || failed+=(rtl)
            ;;
        netlist)
            echo "xcheck netlist: $netlist with the kit's cell and SRAM models"
            run netlist "$netlist" || failed+=(netlist)
            ;;
    esac
done

if [ ${#failed[@]} -ne 0 ]; then
    echo "FAIL xcheck: ${failed[*]} failed (${#failed[@]} of ${#selected[@]} runs)"
    exit 1
fi
echo "PASS xcheck: no control output unknown after reset in ${selected[*]} (${#selected[@]} of ${#selected[@]} runs)"
