#!/usr/bin/env python3
# ============================================================================
# power_sources.py : IR feed points at the chip's TopMetal2 crossings
# ============================================================================

import argparse
import os
import re
import sys

STRAP_LAYER = "TopMetal1"

# Chip TopMetal2 grid, offsets of the stripe centres from the lower die edge
GRID_PITCH = 75.6
GRID_WIDTH = 2.2
GRID_OFFSET = {
    "VDD": 18.9,
    "VSS": 56.7,
}

WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")


class InputError(Exception):
    pass


# ============================================================================
# DEF reader
# ============================================================================

def read_straps(path, nets):
    """Die box and the TopMetal1 wires of each net, in um."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    scale = None
    die = None
    straps = {net: [] for net in nets}
    words = []
    inside = False

    with open(path) as stream:
        for line in stream:
            if not inside:
                units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                area = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if area:
                    die = [int(value) for value in area.groups()]
                if re.match(r"\s*SPECIALNETS \d+", line):
                    inside = True
                continue
            if re.match(r"\s*END SPECIALNETS", line):
                break

            # One net runs from its dash to its semicolon
            for word in line.split():
                words.append(word)
                if word == ";":
                    if len(words) > 1 and words[1] in straps:
                        straps[words[1]].extend(wires(words, STRAP_LAYER))
                    words = []

    if scale is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    if not inside:
        raise InputError(f"{path}: no SPECIALNETS section")
    box = [value / scale for value in die]
    found = {name: [(width / scale, [(x / scale, y / scale) for x, y in points]) for width, points in shapes]
             for name, shapes in straps.items()}
    return box, found


def wires(words, layer):
    """Straight wires of one layer in a SPECIALNETS statement, as (width, points)."""
    shapes = []
    at = 0
    while at < len(words):
        if words[at] not in WIRE_KEYWORDS or at + 2 >= len(words):
            at += 1
            continue
        wire_layer = words[at + 1]
        width = words[at + 2]
        at += 3
        points = []
        while at < len(words) and words[at] not in WIRE_KEYWORDS and words[at] != ";":
            if words[at] == "(":
                last = points[-1] if points else (0, 0)
                x = last[0] if words[at + 1] == "*" else int(words[at + 1])
                y = last[1] if words[at + 2] == "*" else int(words[at + 2])
                points.append((x, y))
                at = words.index(")", at) + 1
                continue
            at += 1
        if wire_layer == layer and re.fullmatch(r"\d+", width) and int(width) > 0 and len(points) >= 2:
            shapes.append((int(width), points))
    return shapes


# ============================================================================
# Crossings
# ============================================================================

def segments(shapes):
    """Vertical and horizontal centre lines of the straps."""
    upright, level = [], []
    for width, points in shapes:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2 and y1 != y2:
                upright.append((x1, min(y1, y2), max(y1, y2)))
            elif y1 == y2 and x1 != x2:
                level.append((y1, min(x1, x2), max(x1, x2)))
    return upright, level


def crossings(net, shapes, box):
    upright, level = segments(shapes)
    if upright and level:
        raise InputError(f"{net}: {STRAP_LAYER} straps run both ways, so the TopMetal2 direction is unclear")

    # TopMetal2 runs across the straps, so upright straps meet level stripes
    if upright:
        low, high = box[1], box[3]
        lines = upright
    else:
        low, high = box[0], box[2]
        lines = level
    stripes = []
    position = low + GRID_OFFSET[net]
    while position + GRID_WIDTH / 2 <= high + 1e-9:
        stripes.append(round(position, 3))
        position += GRID_PITCH

    points = set()
    for across, start, end in lines:
        for stripe in stripes:
            if start - 1e-9 <= stripe - GRID_WIDTH / 2 and stripe + GRID_WIDTH / 2 <= end + 1e-9:
                points.add((across, stripe) if upright else (stripe, across))
    return sorted(points, key=lambda point: (point[1], point[0])), "horizontal" if upright else "vertical", len(stripes)


# ============================================================================
# TOML writer
# ============================================================================

def write_sources(path, command, sources):
    lines = [
        "# " + "=" * 76,
        f"# {os.path.basename(path)} : IR feed points at the TopMetal2 crossings",
        "# " + "=" * 76,
        f"# Generated by `{command}`. Edit the generator, not this file.",
        "",
        "[power]",
    ]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        for x, y in points:
            lines.append(f'    ["{STRAP_LAYER}", {x:9.3f}, {y:9.3f}],')
        lines.append("]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="IR feed points at the TopMetal2 crossings")
    parser.add_argument("def_file", nargs="?", default="build/rsp/results/6_final.def")
    parser.add_argument("--out", default="signoff/rsp.sources.toml")
    arguments = parser.parse_args()

    try:
        box, straps = read_straps(arguments.def_file, list(GRID_OFFSET))
        sources = {}
        for net, shapes in straps.items():
            if not shapes:
                raise InputError(f"{arguments.def_file}: no {STRAP_LAYER} straps on {net}")
            points, direction, stripes = crossings(net, shapes, box)
            if not points:
                raise InputError(f"{arguments.def_file}: no {net} strap on {STRAP_LAYER} crosses any of the "
                                 f"{stripes} {direction} TopMetal2 {net} stripes")
            sources[net] = points
            print(f"{net}: {len(shapes)} {STRAP_LAYER} wires, {stripes} {direction} TopMetal2 stripes, "
                  f"{len(points)} crossings")
    except InputError as error:
        print(f"power_sources: FAIL {error}", file=sys.stderr)
        return 1

    command = "python3 scripts/power_sources.py"
    if arguments.def_file != parser.get_default("def_file"):
        command += f" {arguments.def_file}"
    if arguments.out != parser.get_default("out"):
        command += f" --out {arguments.out}"
    write_sources(arguments.out, command, sources)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
