#!/usr/bin/env python3
# ============================================================================
# cell_count.py : Cell count of a netlist by kind
# ============================================================================

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import KIT, CheckError

SLOW_LIBERTY = os.path.join(KIT, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")

# The first matching kind is taken, so the catch-all for logic comes last
KINDS = (
    ("SRAM macros",    r"^RM_IHPSG13_"),
    ("flops",          r"^sg13g2_s?dfr|^sg13g2_dll|^sg13g2_dlh"),
    ("clock gates",    r"^sg13g2_s?lgcp"),
    ("buffers",        r"^sg13g2_buf_"),
    ("delay cells",    r"^sg13g2_dlygate"),
    ("inverters",      r"^sg13g2_inv_"),
    ("tie cells",      r"^sg13g2_tie"),
    ("antenna diodes", r"^sg13g2_antenna"),
    ("fill and decap", r"^sg13g2_(fill|decap)"),
    ("other logic",    r"^sg13g2_"),
)

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


# ============================================================================
# Netlists
# ============================================================================

def verilog_cells(path, top):
    """Leaf cell types of a structural Verilog netlist, with every module flattened into the top."""
    text = re.sub(r"\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    modules = {}
    for body in re.split(r"^endmodule\b", text, flags=re.M):
        header = MODULE.search(body)
        if not header:
            continue
        counts = collections.Counter()
        for line in body[header.end():].split(";")[1:]:
            found = INSTANCE.match(line.replace("\n", " "))
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1).lstrip("\\")] += 1
        modules[header.group(1).lstrip("\\")] = counts
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")

    flat = {}

    def expand(name):
        if name not in flat:
            total = collections.Counter()
            for cell, number in modules[name].items():
                if cell in modules:
                    for leaf, count in expand(cell).items():
                        total[leaf] += number * count
                else:
                    total[cell] += number
            flat[name] = total
        return flat[name]

    return expand(top)


def database_cells(path):
    script = (f"read_db {{{path}}}\n"
              "foreach inst [[ord::get_db_block] getInsts] { puts \"CELL [[$inst getMaster] getName]\" }\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1"], input=script, text=True,
                            capture_output=True, timeout=1200)
    counts = collections.Counter(line.split()[1] for line in result.stdout.splitlines() if line.startswith("CELL "))
    if result.returncode != 0 or not counts:
        raise CheckError(f"openroad could not list the cells of {path} (exit {result.returncode})")
    return counts


# ============================================================================
# Flat synthesis
# ============================================================================

# The first sizing synthesis, as its record describes it: read_slang, synth -flatten, dfflibmap and abc -D 8500
# against the slow library, with the SRAMs and the clock gate as library cells.
def flat_synthesis(rtl, work, flow_mapping):
    os.makedirs(work, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not sources:
        raise CheckError(f"no SystemVerilog in {rtl}")
    netlist = os.path.join(work, "flat.v")
    mapping = f"abc -D 8500 -liberty {SLOW_LIBERTY}"

    # Mapping of the flow, for comparison: its area script with buffering and sizing, and its driver and load
    if flow_mapping:
        constraints = os.path.join(work, "abc.constr")
        with open(constraints, "w") as handle:
            handle.write("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
        script = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "scripts", "abc_area.script")
        mapping = f"abc -script {script} -liberty {SLOW_LIBERTY} -constr {constraints} -D 8511"

    lines = [f"read_liberty -lib {SLOW_LIBERTY}"]
    lines += [f"read_liberty -lib {KIT}/lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]
    lines += ["read_slang -D SYNTHESIS --ignore-assertions --top rsp " + " ".join(sources),
              "synth -flatten -top rsp",
              f"dfflibmap -liberty {SLOW_LIBERTY}",
              mapping,
              "opt_clean -purge",
              f"write_verilog -noattr {netlist}"]
    script = os.path.join(work, "flat.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "flat.log"), "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT,
                                timeout=7200).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"yosys stopped (exit {status}), see {work}/flat.log")
    return netlist


# ============================================================================
# Table
# ============================================================================

def by_kind(counts):
    kinds = collections.Counter()
    for cell, number in counts.items():
        kind = next((name for name, pattern in KINDS if re.search(pattern, cell)), None)
        if kind is None:
            raise CheckError(f"cell {cell} has no kind")
        kinds[kind] += number
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*", metavar="LABEL=PATH", help="Verilog netlist or database")
    parser.add_argument("--synthesize", nargs=2, action="append", default=[], metavar=("LABEL", "RTL"),
                        help="synthesize the RTL flat first, as the sizing run did")
    parser.add_argument("--flow-mapping", action="store_true", help="map the flat synthesis as the flow does")
    parser.add_argument("--work", default="build/cell_count")
    parser.add_argument("--top", default="rsp")
    args = parser.parse_args()

    try:
        sources = []
        for item in args.netlists:
            label, _, path = item.partition("=")
            if not path:
                raise CheckError(f"give {item} as LABEL=PATH")
            sources.append((label, path))
        for label, rtl in args.synthesize:
            sources.append((label, flat_synthesis(rtl, os.path.join(args.work, label), args.flow_mapping)))
        if not sources:
            raise CheckError("no netlist given")

        tables = []
        for label, path in sources:
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
            counts = database_cells(path) if path.endswith(".odb") else verilog_cells(path, args.top)
            tables.append((label, by_kind(counts)))
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cell count: {error}")
        return 1

    # Kinds in a fixed order, empty rows left out
    names = [name for name, _ in KINDS if any(kinds[name] for _, kinds in tables)]
    width = max(12, *(len(label) for label, _ in tables))
    print(f"{'Kind':16s}" + "".join(f"{label:>{width + 2}s}" for label, _ in tables))
    for name in names:
        print(f"{name:16s}" + "".join(f"{kinds[name]:>{width + 2},d}" for _, kinds in tables))
    print(f"{'all cells':16s}" + "".join(f"{sum(kinds.values()):>{width + 2},d}" for _, kinds in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
