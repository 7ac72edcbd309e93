#!/usr/bin/env python3
# ============================================================================
# pin_table.py : Pin and supply strap tables from a routed DEF
# ============================================================================

import argparse
import os
import re
import sys

EDGES = ("north", "west", "east", "south")
STRAP_LAYER = "TopMetal1"
BLOCKS = ("pins", "straps")


class InputError(Exception):
    pass


# ============================================================================
# DEF reader
# ============================================================================

def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    scale = None
    die = None
    pins = []
    straps = {}
    section = None
    statement = []

    with open(path) as stream:
        for line in stream:
            if section is None:
                units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                area = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if area:
                    die = [int(value) for value in area.groups()]
                start = re.match(r"\s*(PINS|SPECIALNETS) \d+ ;", line)
                if start:
                    section = start.group(1)
                continue
            if re.match(rf"\s*END {section}\b", line):
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            # A statement runs from its dash to its semicolon
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if section == "PINS":
                    pins.append(pin_record(statement, path))
                else:
                    net = statement[1]
                    straps[net] = strap_centres(statement)
                statement = []

    if scale is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    if not pins:
        raise InputError(f"{path}: no PINS section")
    if not straps:
        raise InputError(f"{path}: no SPECIALNETS section")
    return scale, die, pins, straps


def pin_record(words, path):
    text = " ".join(words)
    name = words[1]
    use = re.search(r"\+ USE (\w+)", text)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    if use and use.group(1) in ("POWER", "GROUND"):
        return {"name": name, "use": use.group(1)}
    shape = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if len(shape) != 1 or not place or not direction:
        raise InputError(f"{path}: unparsed pin {text[:100]}")
    layer, x1, y1, x2, y2 = shape[0]
    if place.group(3) != "N":
        raise InputError(f"{path}: pin {name} has orientation {place.group(3)}")
    x, y = int(place.group(1)), int(place.group(2))
    return {
        "name": name,
        "use": use.group(1) if use else "SIGNAL",
        "direction": direction.group(1).lower(),
        "layer": layer,
        "box": (x + int(x1), y + int(y1), x + int(x2), y + int(y2)),
    }


def strap_centres(words):
    """Centre lines of the upright straps on the strap layer, as (x, width)."""
    text = " ".join(words)
    found = set()
    pattern = rf"(?:ROUTED|FIXED|NEW) {STRAP_LAYER} (\d+) [^(]*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, text):
        if x2 in ("*", x1) and y2 != y1:
            found.add((int(x1), int(width)))
    return sorted(found)


# ============================================================================
# Tables
# ============================================================================

def edge_of(box, die):
    left, bottom, right, top = box
    distances = {
        "west": left - die[0],
        "east": die[2] - right,
        "south": bottom - die[1],
        "north": die[3] - top,
    }
    edge = min(distances, key=distances.get)
    if distances[edge] != 0:
        raise InputError(f"pin box {box} does not touch the die edge")
    return edge


def port_groups(pins, die, scale):
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        left, bottom, right, top = pin["box"]
        edge = edge_of(pin["box"], die)
        along = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
        group = groups.setdefault(base, {"bits": [], "edges": set(), "layers": set(), "sizes": set(),
                                         "directions": set()})
        group["bits"].append((index if index is not None else 0, along / scale))
        group["edges"].add(edge)
        group["layers"].add(pin["layer"])
        group["sizes"].add(((right - left) / scale, (top - bottom) / scale))
        group["directions"].add(pin["direction"])

    rows = []
    for base, group in groups.items():
        for key in ("edges", "layers", "sizes", "directions"):
            if len(group[key]) != 1:
                raise InputError(f"port {base} has bits with different {key}: {sorted(group[key])}")
        bits = sorted(group["bits"])
        positions = [position for _, position in bits]
        steps = {round(abs(b - a), 3) for a, b in zip(positions, positions[1:])}
        width, height = group["sizes"].pop()
        rows.append({
            "port": base if len(bits) == 1 else f"{base}[{bits[-1][0]}:{bits[0][0]}]",
            "direction": group["directions"].pop().replace("input", "in").replace("output", "out"),
            "edge": group["edges"].pop(),
            "layer": group["layers"].pop(),
            "size": f"{width:.2f} x {height:.2f}",
            "first": positions[0],
            "last": positions[-1] if len(bits) > 1 else None,
            "pitch": steps.pop() if len(steps) == 1 else None,
        })
    return sorted(rows, key=lambda row: (EDGES.index(row["edge"]), row["first"]))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return "" if value is None else f"{value:,.2f}"


def pin_lines(rows):
    header = ["Port", "Dir", "Edge", "Layer", "Size (um)", "Bit 0 (um)", "Top bit (um)", "Pitch (um)"]
    cells = [[f"``{row['port']}``", row["direction"], row["edge"], row["layer"], row["size"],
              number(row["first"]), number(row["last"]), number(row["pitch"])] for row in rows]
    return rst_table(header, cells)


def strap_lines(straps, scale):
    header = ["Net", "Layer", "Straps", "First centre (um)", "Pitch (um)", "Width (um)"]
    cells = []
    for net in sorted(straps):
        centres = straps[net]
        if not centres:
            raise InputError(f"no {STRAP_LAYER} straps on {net}")
        steps = {centres[i + 1][0] - centres[i][0] for i in range(len(centres) - 1)}
        widths = {width for _, width in centres}
        if len(steps) != 1 or len(widths) != 1:
            raise InputError(f"{net}: {STRAP_LAYER} straps are not on one pitch and width")
        cells.append([net, STRAP_LAYER, str(len(centres)), number(centres[0][0] / scale),
                      number(steps.pop() / scale), number(widths.pop() / scale)])
    return rst_table(header, cells)


# ============================================================================
# Document update
# ============================================================================

def update(path, blocks):
    """Replace the text between the begin and end comments of each block."""
    with open(path) as stream:
        text = stream.read()
    for name, lines in blocks.items():
        begin = f".. begin generated {name}"
        end = f".. end generated {name}"
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
        if not pattern.search(text):
            raise InputError(f"{path}: no '{begin}' ... '{end}' block")
        body = "\n".join([begin, ""] + lines + ["", end])
        text = pattern.sub(lambda match: body, text)
    with open(path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description="Pin and supply strap tables from a routed DEF")
    parser.add_argument("def_file", nargs="?", default="build/rsp/results/6_final.def")
    parser.add_argument("--update", metavar="RST", help="rewrite the generated blocks of this document")
    arguments = parser.parse_args()

    try:
        scale, die, pins, straps = read_def(arguments.def_file)
        rows = port_groups(pins, die, scale)
        blocks = {"pins": pin_lines(rows), "straps": strap_lines(straps, scale)}
        if arguments.update:
            update(arguments.update, blocks)
            print(f"pin_table: {len(rows)} ports, {sum(len(c) for c in straps.values())} straps, "
                  f"wrote {arguments.update}")
        else:
            for name in BLOCKS:
                print("\n".join(blocks[name]) + "\n")
    except (InputError, OSError) as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
