#!/usr/bin/env python3
# ============================================================================
# stage.py : Run flow stages whose input content has changed
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)

# ============================================================================
# Stages
# ============================================================================

# ORFS targets, own hook files and the config.mk section of each stage
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
     ["rsp.sdc"], "Synthesis"),
    ("floorplan", ["do-floorplan"],
     ["scan_replace.tcl", "outline.tcl", "floorplan.tcl", "rows.tcl", "tracks.tcl",
      "fastroute.tcl", "pdn.tcl", "floorplan_report.tcl"], "Floorplan"),
    ("place", ["do-place"],
     ["scan_stitch.tcl", "place_repair.tcl", "place_report.tcl"], "Placement"),
    ("cts", ["do-cts"], ["cts_prepare.tcl", "cts_repair.tcl", "clock_branches.tcl"], "Clock tree"),
    ("route", ["do-route"], ["grt_repair.tcl"], "Routing and finishing"),
    ("eco", ["run", f"RUN_SCRIPT={FLOW}/eco.tcl", "RUN_LOG_NAME_STEM=5_4_eco"],
     ["eco.tcl", "eco_extract.tcl"], "ECO"),
    ("finish", ["do-finish", "do-gds"], [], "Routing and finishing"),
]

OUTPUTS = {
    "synth": "1_synth.odb",
    "floorplan": "2_floorplan.odb",
    "place": "3_place.odb",
    "cts": "4_cts.odb",
    "route": "5_route.odb",
    "eco": "5_4_eco.odb",
    "finish": "6_final.gds",
}


def config_sections(path):
    """Split config.mk at its ruled titles."""
    sections = {"": []}
    title = ""
    lines = open(path).read().splitlines()
    for i, line in enumerate(lines):
        ruled = re.fullmatch(r"# =+", line)
        if ruled and i + 2 < len(lines) and re.fullmatch(r"# =+", lines[i + 2]):
            title = lines[i + 1][2:].strip()
            sections.setdefault(title, [])
            continue
        sections.setdefault(title, []).append(line)
    return {name: "\n".join(body) for name, body in sections.items()}


def tool_versions():
    versions = []
    for command in (["yosys", "-V"], ["openroad", "-version"]):
        result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
        versions.append(result.stdout.strip())
    return "\n".join(versions)


def stage_keys(rtl):
    sections = config_sections(os.path.join(FLOW, "config.mk"))
    owned = {section for _, _, _, section in STAGES}
    common = "\n".join(body for title, body in sections.items() if title not in owned)
    keys = {}
    previous = hashlib.sha256((tool_versions() + os.environ.get("FLOW_HOME", "")).encode()).hexdigest()
    for name, _, files, section in STAGES:
        digest = hashlib.sha256(previous.encode())
        digest.update(common.encode())
        digest.update(sections[section].encode())
        paths = [os.path.join(FLOW, f) for f in files]
        if name == "synth":
            paths += sorted(glob.glob(os.path.join(rtl, "*.sv")))
        for path in paths:
            digest.update(os.path.basename(path).encode())
            digest.update(open(path, "rb").read())
        keys[name] = digest.hexdigest()
        previous = keys[name]
    return keys


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=[s[0] for s in STAGES])
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--orfs", required=True, help="make command line of the ORFS flow")
    args = parser.parse_args()

    results = os.path.join(args.build, "results")
    logs = os.path.join(args.build, "logs")
    os.makedirs(results, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    keys = stage_keys(args.rtl)
    timing = open(os.path.join(logs, "stage_times.txt"), "a")

    for name, targets, _, _ in STAGES:
        stamp = os.path.join(results, f".{name}.key")
        output = os.path.join(results, OUTPUTS[name])
        stored = open(stamp).read().strip() if os.path.exists(stamp) else ""
        if stored == keys[name] and os.path.exists(output):
            print(f"stage {name}: inputs unchanged, kept")
        else:
            if os.path.exists(stamp):
                os.remove(stamp)
            print(f"stage {name}: running {' '.join(targets)}", flush=True)
            start = time.time()
            command = shlex.split(args.orfs) + targets
            if subprocess.run(command).returncode != 0:
                sys.exit(f"stage {name} failed")
            if not os.path.exists(output):
                sys.exit(f"stage {name} left no {OUTPUTS[name]}")
            with open(stamp, "w") as handle:
                handle.write(keys[name] + "\n")
            timing.write(f"{name} {time.time() - start:.0f} s\n")
            timing.flush()
        if name == args.stage:
            break


if __name__ == "__main__":
    main()
