#!/usr/bin/env bash
# ============================================================================
# gates.sh : Equivalence proofs of the clock-gated register groups
# ============================================================================
#
# gates.sh [--base REV] [--gate FILE] [--work WORK] [--timeout SECONDS] [MODULE]...
#
# Proves each MODULE (default: every gated module) sequentially equivalent to its ungated
# version at REV, with tests/formal/MODULE.patch applied where it exists. --gate proves FILE in
# place of rtl/MODULE.sv. Any result other than a proof is a FAIL.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal

base=0cf9bef
gate_file=
work=
timeout=1800
modules=()
while [ $# -gt 0 ]; do
    case $1 in
        --base | --gate | --work | --timeout)
            [ -n "${2:-}" ] || { echo "FAIL gates: $1 needs a value"; exit 1; }
            case $1 in
                --base) base=$2 ;;
                --gate) gate_file=$(realpath "$2") ;;
                --work) work=$2 ;;
                --timeout) timeout=$2 ;;
            esac
            shift 2
            ;;
        -*)
            echo "FAIL gates: unknown option $1"
            exit 1
            ;;
        *)
            modules+=("$1")
            shift
            ;;
    esac
done
work=${work:-$(mktemp -d /tmp/gates.XXXXXX)}
mkdir -p "$work"
work=$(realpath "$work")

if [ ${#modules[@]} -eq 0 ]; then
    modules=(rsp_regs rsp_map rsp_det_queue rsp_sram_512x64 rsp_sram_256x48 rsp_sram_64x64)
fi
if [ -n "$gate_file" ] && [ ${#modules[@]} -ne 1 ]; then
    echo "FAIL gates: --gate needs exactly one module"
    exit 1
fi

for tool in sby yosys yosys-abc git patch; do
    command -v $tool > /dev/null || { echo "FAIL gates: $tool not found"; exit 1; }
done

# ============================================================================
# Proof runs
# ============================================================================

# rsp_map is proved at the lane count of the block and at its own default
parameters() {
    case $1 in
        rsp_map) echo "LANES=2 LANES=4" ;;
        *) echo "-" ;;
    esac
}

# The SRAM wrappers share one miter, sized and named here
miter_options() {
    case $1 in
        rsp_sram_512x64) echo -n "-G ADDR=9 -G WIDTH=64" ;;
        rsp_sram_256x48) echo -n "-G ADDR=8 -G WIDTH=48" ;;
        rsp_sram_64x64)  echo -n "-G ADDR=6 -G WIDTH=64" ;;
        *) return 0 ;;
    esac
    echo " -D RSP_SRAM=$1 -D RSP_SRAM_GOLD=${1}_gold"
}

miter_name() {
    case $1 in
        rsp_sram_*) echo rsp_sram_miter ;;
        *) echo "${1}_miter" ;;
    esac
}

# The SRAM wrappers take empty macros, whose read data the miter drives
models() {
    case $1 in
        rsp_sram_*) echo "sram_macros.sv" ;;
    esac
}

prove() {
    local module=$1 parameter=$2
    local name=$module
    local started=$SECONDS
    [ "$parameter" = "-" ] || name=${module}_${parameter/=/}
    local folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder"

    local top
    top=$(miter_name "$module")
    local miter=$formal/$top.sv
    if [ ! -f "$miter" ]; then
        echo "FAIL gates $name: no miter $miter"
        return 1
    fi
    if ! git -C "$root" show "$base:rtl/$module.sv" > "$folder/ungated.sv" 2> "$folder/git.log"; then
        echo "FAIL gates $name: the ungated $module is not at $base"
        return 1
    fi

    # Functional changes made after the gating are carried into the ungated version
    local reference="$module at $base"
    local changes=$formal/$module.patch
    if [ -f "$changes" ]; then
        if ! patch -s "$folder/ungated.sv" "$changes" > "$folder/patch.log" 2>&1; then
            echo "FAIL gates $name: $changes does not apply to $module at $base, see $folder/patch.log"
            return 1
        fi
        reference="$reference with $module.patch"
    fi
    sed "s/^module $module\b/module ${module}_gold/" "$folder/ungated.sv" > "$folder/gold.sv"
    local gate=${gate_file:-$root/rtl/$module.sv}
    if ! grep -q "^module $module\b" "$gate"; then
        echo "FAIL gates $name: $gate does not define $module"
        return 1
    fi
    cp "$gate" "$folder/gate.sv"

    local sources=(gold.sv gate.sv rsp_clock_gate.sv cell_models.v $(models "$module") "$top.sv")
    local file
    cp "$root/rtl/rsp_clock_gate.sv" "$root/scripts/cell_models.v" "$miter" "$folder/"
    for file in $(models "$module"); do
        cp "$formal/$file" "$folder/"
    done
    local override
    override=$(miter_options "$module")
    [ "$parameter" = "-" ] || override="$override -G $parameter"
    {
        echo "[options]"
        echo "mode prove"
        echo "multiclock on"
        echo "timeout $timeout"
        echo
        echo "[engines]"
        echo "abc pdr"
        echo
        echo "[script]"
        echo "read_slang --top $top $override ${sources[*]}"
        echo "prep -top $top"
        echo
        echo "[files]"
        for file in "${sources[@]}"; do
            echo "$folder/$file"
        done
    } > "$folder/proof.sby"

    (cd "$folder" && sby -f proof.sby > sby.log 2>&1)
    local verdict
    verdict=$(grep -oE 'DONE \([A-Z]+, rc=[0-9]+\)' "$folder/sby.log" | tail -1)
    if [ "$verdict" = "DONE (PASS, rc=0)" ]; then
        echo "PASS gates $name: equivalent to $reference from reset ($((SECONDS - started)) s)"
        return 0
    fi
    if [ "$verdict" = "DONE (FAIL, rc=2)" ]; then
        local frame
        frame=$(grep -oE 'asserted in frame [0-9]+' "$folder/sby.log" | grep -oE '[0-9]+$' | head -1)
        echo "FAIL gates $name: outputs differ from $reference at step ${frame:-unknown}," \
             "trace $folder/proof/engine_0/trace.vcd"
    else
        echo "FAIL gates $name: no proof (${verdict:-sby stopped}), see $folder/sby.log"
        grep -E 'ERROR|error:' "$folder/sby.log" | head -5 | sed 's/^/    /'
    fi
    return 1
}

passed=0
failed=0
for module in "${modules[@]}"; do
    for parameter in $(parameters "$module"); do
        if prove "$module" "$parameter"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL gates: $failed of $((passed + failed)) proofs failed"
    exit 1
fi
echo "PASS gates: $passed of $passed proofs"
