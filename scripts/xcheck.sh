#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : Four-state reset check of the control outputs
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/rsp/results/1_2_yosys.v}
work=${2:-$(mktemp -d /tmp/xcheck.XXXXXX)}
mkdir -p "$work"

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

# One run: compile, simulate, judge
run() {
    local name=$1
    shift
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
        echo "NOTE xcheck $name: Icarus cannot compile it:"
        filter_sorry "$work/$name.compile.log" | head -5 | sed 's/^/    /'
        return 2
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
    echo "PASS xcheck $name: $samples samples, no unknown control output after reset"
    return 0
}

# ============================================================================
# RTL and synthesized netlist
# ============================================================================

ran=0
failed=0

run rtl "$root"/rtl/*.sv
status=$?
[ $status -ne 2 ] && ran=$((ran + 1))
[ $status -eq 1 ] && failed=1

if [ -f "$netlist" ]; then
    run netlist "$netlist"
    status=$?
    [ $status -ne 2 ] && ran=$((ran + 1))
    [ $status -ne 0 ] && failed=1
else
    echo "NOTE xcheck netlist: $netlist not found"
fi

if [ $ran -eq 0 ]; then
    echo "FAIL xcheck: neither the RTL nor a netlist could be simulated"
    exit 1
fi
if [ $failed -ne 0 ]; then
    echo "FAIL xcheck: unknown control output after reset, or a run that could not complete"
    exit 1
fi
echo "PASS xcheck: no control output unknown after reset ($ran of 2 runs)"
