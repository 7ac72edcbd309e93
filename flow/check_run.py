#!/usr/bin/env python3
# ============================================================================
# check_run.py : Constraint, macro and supply faults in flow reports
# ============================================================================

import glob
import os
import re
import sys

STAGE_LOGS = ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
              "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]

SECTIONS = ["supply pins without a net", "macro faults", "check_placement", "check_power_grid",
            "check_setup", "end"]


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/rsp"
    faults = []

    # Logs: every stage present, no error, and no timer warning (unmatched names among them)
    for stage in STAGE_LOGS:
        path = os.path.join(build, "logs", f"{stage}.log")
        if not os.path.exists(path):
            faults.append(f"{path} is missing")
            continue
        for line in open(path, errors="replace"):
            if re.search(r"\[(ERROR|WARNING) STA-\d+\]|\[ERROR \w+-\d+\]", line):
                faults.append(f"{stage}: {line.strip()}")

    # Placement checks written by the flow
    path = os.path.join(build, "reports", "3_checks.rpt")
    if not os.path.exists(path):
        faults.append(f"{path} is missing")
    else:
        text = open(path, errors="replace").read()
        parts = {}
        for title in SECTIONS:
            match = re.search(rf"^== {re.escape(title)}(.*?)(?=^== |\Z)", text, re.S | re.M)
            if not match:
                faults.append(f"3_checks.rpt has no section '{title}'")
            else:
                parts[title] = match.group(1)
        if parts.get("supply pins without a net", "").split()[:2] != [":", "0"]:
            faults.append("supply pins without a net: " + parts.get("supply pins without a net", "?").strip())
        if parts.get("macro faults", "").split()[:2] != [":", "0"]:
            faults.append("macro faults: " + parts.get("macro faults", "?").strip())
        for line in parts.get("check_placement", "").splitlines():
            if line.strip():
                faults.append(f"check_placement: {line.strip()}")
        grid = parts.get("check_power_grid", "")
        for net in ("VDD", "VSS"):
            if f"All shapes on net {net} are connected" not in grid:
                faults.append(f"check_power_grid: {net} not reported connected")
        for line in grid.splitlines():
            if re.search(r"WARNING|ERROR|unconnected|floating", line, re.I):
                faults.append(f"check_power_grid: {line.strip()}")
        for line in parts.get("check_setup", "").splitlines():
            if line.strip():
                faults.append(f"check_setup: {line.strip()}")

    # Scan chains stitched
    chains = glob.glob(os.path.join(build, "reports", "3_scan_chains.rpt"))
    if not chains or not open(chains[0]).read().strip():
        faults.append("no scan chain report")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_run: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
