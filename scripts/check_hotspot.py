#!/usr/bin/env python3
# ============================================================================
# check_hotspot.py : Hottest power window beside the PVT monitor keep-out
# ============================================================================

import argparse
import csv
import math
import re
import sys

import numpy as np

WINDOW_UM = 150.0
KEEPOUT_UM = 150.0
KEEPOUT_CENTRE = (0.40, 0.60)


class CheckError(Exception):
    pass


def key(name):
    return name.replace("\\", "")


# ============================================================================
# Inputs
# ============================================================================

def read_power(path):
    """Total power in watts of each instance, from report_power -instances or a TSV with a total column."""
    power = {}
    with open(path) as report:
        text = report.read()
    if "Power (Watts)" in text:
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 5 and re.fullmatch(r"-?[\d.]+e[-+]\d+", fields[3]):
                power[key(fields[4])] = float(fields[3])
    else:
        rows = list(csv.reader(text.splitlines(), delimiter="\t"))
        header = [column.lower() for column in rows[0]] if rows else []
        names = [i for i, column in enumerate(header) if column in ("instance", "name")]
        totals = [i for i, column in enumerate(header) if column.startswith("total")]
        if not names or not totals:
            raise CheckError(f"{path}: no instance and total columns in the header {header}")
        scale = 1e-3 if header[totals[0]].endswith("_mw") else 1e-6 if header[totals[0]].endswith("_uw") else 1.0
        for row in rows[1:]:
            power[key(row[names[0]])] = float(row[totals[0]]) * scale
    if not power:
        raise CheckError(f"{path}: no instance power read")
    return power


def read_placement(path):
    die = None
    boxes = {}
    with open(path) as placement:
        for line in placement:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CheckError(f"{path}: unparsed line {line.strip()[:80]}")
            box = tuple(float(value) for value in fields[1:])
            if fields[0] == "die":
                die = box
            else:
                boxes[key(fields[0])] = box
    if die is None or not boxes:
        raise CheckError(f"{path}: no die line or no instances")
    return die, boxes


# ============================================================================
# Power grid
# ============================================================================

def power_grid(die, boxes, power):
    """Power per window on a grid of which the keep-out is exactly one window."""
    x0, y0, x1, y1 = die
    keepout_x = x0 + KEEPOUT_CENTRE[0] * (x1 - x0) - KEEPOUT_UM / 2
    keepout_y = y0 + KEEPOUT_CENTRE[1] * (y1 - y0) - KEEPOUT_UM / 2
    origin_x = keepout_x - math.ceil((keepout_x - x0) / WINDOW_UM) * WINDOW_UM
    origin_y = keepout_y - math.ceil((keepout_y - y0) / WINDOW_UM) * WINDOW_UM
    columns = math.ceil((x1 - origin_x) / WINDOW_UM)
    rows = math.ceil((y1 - origin_y) / WINDOW_UM)
    grid = np.zeros((columns, rows))

    missing = 0
    for name, watts in power.items():
        if name not in boxes:
            missing += 1
            continue
        left, bottom, right, top = boxes[name]
        area = (right - left) * (top - bottom)
        # Large instances (the SRAMs) spread their power over the windows that they cover
        if area > WINDOW_UM * WINDOW_UM / 16:
            for i in range(max(0, int((left - origin_x) // WINDOW_UM)), min(columns, int((right - origin_x) // WINDOW_UM) + 1)):
                for j in range(max(0, int((bottom - origin_y) // WINDOW_UM)), min(rows, int((top - origin_y) // WINDOW_UM) + 1)):
                    wx = min(right, origin_x + (i + 1) * WINDOW_UM) - max(left, origin_x + i * WINDOW_UM)
                    wy = min(top, origin_y + (j + 1) * WINDOW_UM) - max(bottom, origin_y + j * WINDOW_UM)
                    if wx > 0 and wy > 0:
                        grid[i, j] += watts * wx * wy / area
        else:
            i = int(((left + right) / 2 - origin_x) // WINDOW_UM)
            j = int(((bottom + top) / 2 - origin_y) // WINDOW_UM)
            grid[min(max(i, 0), columns - 1), min(max(j, 0), rows - 1)] += watts
    keepout = (round((keepout_x - origin_x) / WINDOW_UM), round((keepout_y - origin_y) / WINDOW_UM))
    return grid, (origin_x, origin_y), keepout, missing


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="report_power -instances output, or a TSV with instance and total columns")
    parser.add_argument("--placement", required=True, help="placement TSV written by instance_power.tcl")
    args = parser.parse_args()

    try:
        power = read_power(args.power)
        die, boxes = read_placement(args.placement)
        grid, origin, keepout, missing = power_grid(die, boxes, power)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL hotspot: {error}")
        return 1
    if missing > len(power) // 100:
        print(f"FAIL hotspot: {missing} of {len(power)} instances with power have no placement")
        return 1

    window_mm2 = (WINDOW_UM / 1000) ** 2
    hot = np.unravel_index(np.argmax(grid), grid.shape)
    steps = max(abs(hot[0] - keepout[0]), abs(hot[1] - keepout[1]))
    distance = WINDOW_UM * math.hypot(hot[0] - keepout[0], hot[1] - keepout[1])
    centre = (origin[0] + (hot[0] + 0.5) * WINDOW_UM, origin[1] + (hot[1] + 0.5) * WINDOW_UM)
    ring = [grid[i, j] for i in range(keepout[0] - 1, keepout[0] + 2) for j in range(keepout[1] - 1, keepout[1] + 2)
            if (i, j) != keepout and 0 <= i < grid.shape[0] and 0 <= j < grid.shape[1]]
    occupied = grid[grid > 0]

    print(f"grid {grid.shape[0]} x {grid.shape[1]} windows of {WINDOW_UM:.0f} um, total {1000 * grid.sum():.2f} mW, "
          f"mean {1000 * occupied.mean() / window_mm2:.1f} mW/mm2")
    print(f"hottest window centre ({centre[0]:.0f}, {centre[1]:.0f}) um, {1000 * grid[hot] / window_mm2:.1f} mW/mm2; "
          f"hottest ring window {1000 * max(ring) / window_mm2:.1f} mW/mm2")
    verdict = "PASS" if steps == 1 else "FAIL"
    print(f"{verdict} hotspot: hottest window {steps} window(s) from the keep-out, {distance:.0f} um centre to centre "
          f"(bound: one of the eight windows around it, at most {WINDOW_UM * math.sqrt(2):.0f} um)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
