#!/usr/bin/env python3
# ============================================================================
# exit_report.py : Power ratio and hold-path slack of a finished run
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError
from power_ratio import ANNOTATED_MIN, CELL_GROUPS, GROUPS, RATIO_LIMIT, RUNS

HOLD_CORNERS = ("slow", "fast")
HOLD_GROUPS = ("hold to clock gates", "hold to SRAM enables", "hold to registers", "inverse broadcast")
HOLD_LINE = re.compile(r"^(PASS|FAIL) (.+?)\s+(slow|fast)\s+setup\s+(-?\d+\.\d+) ns\s+hold\s+(-?\d+\.\d+) ns$")


def read(path, after):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    if after and os.path.getmtime(path) < os.path.getmtime(after):
        raise CheckError(f"{path} is older than {after}")
    return open(path, errors="replace").read()


# ============================================================================
# Power ratio
# ============================================================================

def power_run(work, test, after):
    """Standard-cell power in mW, annotated and all pins, corner and parasitics of one power-ratio run."""
    script = read(os.path.join(work, f"power_{test}.tcl"), after)
    log_path = os.path.join(work, f"power_{test}.log")
    log = read(log_path, after)

    corner = re.search(r"^read_liberty \S*/sg13g2_stdcell_(\w+)\.lib$", script, re.M)
    netlist = re.search(r"^read_verilog (\S+)$", script, re.M)
    spef = re.search(r"^read_spef (\S+)$", script, re.M)
    if not corner or not netlist:
        raise CheckError(f"no corner or netlist in power_{test}.tcl")
    if not spef:
        raise CheckError(f"the {test} power was read without parasitics")
    if after and os.path.getmtime(log_path) < os.path.getmtime(netlist.group(1)):
        raise CheckError(f"{log_path} is older than {netlist.group(1)}")
    errors = re.findall(r"^Error.*$", log, re.M)
    if errors:
        raise CheckError(f"{log_path}: {errors[0]}")

    # Annotation
    section = re.search(r"^ANNOTATION begin\n(.*?)^ANNOTATION end$", log, re.M | re.S)
    if not section:
        raise CheckError(f"no annotation section in {log_path}")
    origins = {}
    for line in section.group(1).strip().splitlines():
        found = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if not found:
            raise CheckError(f"{log_path}: unparsed annotation line {line.strip()}")
        origins[found.group(1)] = int(found.group(2))
    if "unannotated" not in origins or sum(origins.values()) == 0:
        raise CheckError(f"{log_path}: no unannotated count")

    # Power groups
    table = re.search(r"^Group\s+Internal.*?^-+\n(.*?)^-+\n(Total.*?)\n", log, re.M | re.S)
    if not table:
        raise CheckError(f"no power table in {log_path}")
    rows = {}
    for line in (table.group(1) + table.group(2)).splitlines():
        found = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?$", line.strip())
        try:
            rows[found.group(1)] = float(found.group(5))
        except (AttributeError, ValueError):
            raise CheckError(f"{log_path}: unparsed power line {line.strip()}")
    if sorted(rows) != sorted(GROUPS):
        raise CheckError(f"{log_path}: power groups {', '.join(rows)}")

    pins = sum(origins.values())
    return {
        "power": 1000 * sum(rows[group] for group in CELL_GROUPS),
        "annotated": pins - origins["unannotated"],
        "pins": pins,
        "corner": corner.group(1),
        "source": f"{os.path.basename(netlist.group(1))} with {os.path.basename(spef.group(1))}",
    }


# ============================================================================
# Hold and broadcast paths
# ============================================================================

def hold_paths(checks, corner, after):
    path = os.path.join(checks, f"hold_paths_{corner}.log")
    log = read(path, after)
    errors = re.findall(r"^(?:Error|\[ERROR).*$", log, re.M)
    if errors:
        raise CheckError(f"{path}: {errors[0]}")
    header = re.search(r"^corner (\w+), mode (\w+), parasitics: (.+)$", log, re.M)
    if not header or header.group(1) != corner:
        raise CheckError(f"{path}: no corner line for {corner}")
    if header.group(3) != "SPEF":
        raise CheckError(f"{path}: timed with {header.group(3)}, not the final SPEF")

    slacks = {}
    for line in log.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            found = HOLD_LINE.match(line.strip())
            if not found or found.group(3) != corner:
                raise CheckError(f"{path}: unparsed line {line.strip()}")
            slacks[found.group(2)] = (float(found.group(4)), float(found.group(5)))
    missing = [group for group in HOLD_GROUPS if group not in slacks]
    if missing:
        raise CheckError(f"{path}: no figures for {', '.join(missing)}")
    return slacks


def write(path, text):
    try:
        with open(path, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"FAIL exit report: cannot write {path}: {error}")
        return False
    return True


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="folder of the own checks' outputs")
    parser.add_argument("--after", default="", help="every input must be newer than this file")
    parser.add_argument("--out", default="", help="report file, by default exit_report.txt in the checks folder")
    args = parser.parse_args()

    checks = os.path.abspath(args.checks)
    out = args.out or os.path.join(checks, "exit_report.txt")
    lines = [f"Exit report of {checks}"]
    misses = []
    try:
        if args.after and not os.path.isfile(args.after):
            raise CheckError(f"{args.after} not found")

        # Power ratio
        power = {test: power_run(os.path.join(checks, "power"), test, args.after) for test in RUNS}
        if power["workload"]["corner"] != power["idle"]["corner"] or power["workload"]["source"] != power["idle"]["source"]:
            raise CheckError("the workload and idle power were read at different corners or from different files")
        if power["workload"]["power"] <= 0:
            raise CheckError("no workload power")
        ratio = power["idle"]["power"] / power["workload"]["power"]
        lines.append("")
        lines.append(f"Idle-to-load power, standard cells, {power['workload']['corner']}, {power['workload']['source']}")
        for test in RUNS:
            run = power[test]
            share = run["annotated"] / run["pins"]
            lines.append(f"  {test:10s} {run['power']:8.3f} mW   annotated {run['annotated']:,} of {run['pins']:,} pins "
                         f"({100 * share:.1f}%)")
            if share < ANNOTATED_MIN:
                misses.append(f"{test} annotation {100 * share:.1f}% below {100 * ANNOTATED_MIN:.0f}%")
        verdict = "pass" if ratio <= RATIO_LIMIT else "FAIL"
        lines.append(f"  {'ratio':10s} {100 * ratio:7.1f} %    limit {100 * RATIO_LIMIT:.0f}%, {verdict}")
        if verdict == "FAIL":
            misses.append(f"power ratio {100 * ratio:.1f}% over {100 * RATIO_LIMIT:.0f}%")

        # Hold and broadcast
        slacks = {corner: hold_paths(checks, corner, args.after) for corner in HOLD_CORNERS}
        lines.append("")
        lines.append("Hold-distribution and inverse-broadcast paths, slack in ns with the final SPEF")
        lines.append(f"  {'':22s}" + "".join(f"{corner + ' ' + check:>12s}" for corner in HOLD_CORNERS
                                              for check in ("setup", "hold")) + "  verdict")
        for group in HOLD_GROUPS:
            figures = [value for corner in HOLD_CORNERS for value in slacks[corner][group]]
            verdict = "pass" if min(figures) >= 0 else "FAIL"
            lines.append(f"  {group:22s}" + "".join(f"{value:12.3f}" for value in figures) + f"  {verdict}")
            if verdict == "FAIL":
                misses.append(f"{group} slack {min(figures):.3f} ns")
    except (CheckError, OSError) as error:
        print(f"FAIL exit report: {error}")
        write(out, f"FAIL exit report: {error}\n")
        return 1

    lines.append("")
    lines.append(f"FAIL exit criteria: {'; '.join(misses)}" if misses else "PASS exit criteria")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    written = write(out, text)
    return 1 if misses or not written else 0


if __name__ == "__main__":
    sys.exit(main())
