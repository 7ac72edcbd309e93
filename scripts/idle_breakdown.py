#!/usr/bin/env python3
# ============================================================================
# idle_breakdown.py : Idle and workload power by clock-tree group
# ============================================================================

import argparse
import collections
import sys

GROUPS = [
    ("clock_above", "clock buffers above the unit gates"),
    ("clock_gate", "clock-gate cells"),
    ("clock_below", "clock buffers below the gates"),
    ("sink_above", "ungated flops"),
    ("sink_below", "gated flops"),
    ("hold_buffers", "hold buffers"),
    ("logic", "other logic and repair buffers"),
]


def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"FAIL idle breakdown: unparsed line in {path}: {line.strip()}")
        name, master, kind = fields
        groups[name.replace("\\", "")] = (master, kind.split(":")[0])
    return groups


def read_power(path):
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            power[fields[4].replace("\\", "")] = float(fields[3])
        except ValueError:
            continue
    if not power:
        sys.exit(f"FAIL idle breakdown: no instance power in {path}")
    return power


def group_of(name, master, kind):
    if master.startswith("RM_"):
        return "sram"
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill"
    if kind == "other":
        return "hold_buffers" if name.startswith("hold") else "logic"
    return kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True, help="table of scripts/clock_groups.tcl")
    parser.add_argument("--idle", required=True, help="instance power with the idle activity")
    parser.add_argument("--workload", required=True, help="instance power with the workload activity")
    args = parser.parse_args()

    groups = read_groups(args.groups)
    totals = {"idle": collections.Counter(), "workload": collections.Counter()}
    counts = collections.Counter()
    for run, path in (("idle", args.idle), ("workload", args.workload)):
        power = read_power(path)
        missing = [name for name in power if name not in groups]
        if missing:
            sys.exit(f"FAIL idle breakdown: {len(missing)} instances of {path} not in the groups, e.g. {missing[0]}")
        for name, value in power.items():
            master, kind = groups[name]
            totals[run][group_of(name, master, kind)] += value
            if run == "idle":
                counts[group_of(name, master, kind)] += 1

    idle_total = sum(value for key, value in totals["idle"].items() if key not in ("sram", "fill"))
    work_total = sum(value for key, value in totals["workload"].items() if key not in ("sram", "fill"))
    print(f"{'Group':34s} {'Cells':>7s} {'Idle mW':>8s} {'Load mW':>8s}")
    for key, title in GROUPS:
        print(f"{title:34s} {counts[key]:7d} {totals['idle'][key] * 1e3:8.3f} {totals['workload'][key] * 1e3:8.3f}")
    print(f"{'standard cells':34s} {'':7s} {idle_total * 1e3:8.3f} {work_total * 1e3:8.3f}")
    print(f"idle to load {100 * idle_total / work_total:.1f}%")


if __name__ == "__main__":
    main()
