#!/usr/bin/env python3
# ============================================================================
# macro_picture.py : Macro, keep-out and pin-side picture of a DEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
MACRO_PREFIX = "RM_IHPSG13_"
EDGES = ("north", "west", "east", "south")

# Drawing sizes in um
MARGIN = 130.0
TICK = 40.0
TICK_WIDTH = 4.0
PIN_BAND = 12.0
LABEL_GAP = 28.0

# Layer number, fill, frame, dither pattern, frame width
STYLE = {
    "die":     (1, 0xF7F7F7, 0x404040, 0, 2),
    "macro":   (2, 0xC6DBEF, 0x08519C, 0, 1),
    "pins":    (3, 0xD94801, 0xD94801, 0, 1),
    "keepout": (4, 0xE31A1C, 0xE31A1C, 5, 2),
    "ports":   (5, 0x202020, 0x202020, 0, 1),
    "text":    (6, 0x000000, 0x000000, 0, 0),
    "note":    (7, 0xB00000, 0xB00000, 0, 0),
}


class InputError(Exception):
    pass


# ============================================================================
# DEF and LEF readers
# ============================================================================

def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    scale = None
    die = None
    macros = []
    ports = []
    keepouts = []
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
                start = re.match(r"\s*(COMPONENTS|PINS|BLOCKAGES) \d+ ;", line)
                if start:
                    section = start.group(1)
                elif re.match(r"\s*(SPECIALNETS|NETS) \d+ ;", line):
                    break
                continue
            if re.match(rf"\s*END {section}\b", line):
                section = None
                continue

            # Only the SRAMs are wanted among the components
            if section == "COMPONENTS":
                if MACRO_PREFIX in line:
                    found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not found:
                        raise InputError(f"{path}: unparsed component {line.strip()[:100]}")
                    name, master, x, y, orientation = found.groups()
                    macros.append((name, master, int(x), int(y), orientation))
                continue

            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "PINS":
                if re.search(r"\+ USE (POWER|GROUND)", text):
                    continue
                shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", text)
                if not shape or not place:
                    raise InputError(f"{path}: unparsed pin {text[:100]}")
                x, y = int(place.group(1)), int(place.group(2))
                x1, y1, x2, y2 = (int(value) for value in shape.groups())
                ports.append((text.split()[1], (x + x1, y + y1, x + x2, y + y2)))
            elif section == "BLOCKAGES":
                found = re.search(r"- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    keepouts.append(tuple(int(value) for value in found.groups()))

    if scale is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    if not macros:
        raise InputError(f"{path}: no {MACRO_PREFIX} component")
    if not ports:
        raise InputError(f"{path}: no signal pin")
    if len(keepouts) != 1:
        raise InputError(f"{path}: {len(keepouts)} placement blockages, expected the keep-out alone")
    return scale, die, macros, ports, keepouts[0]


def read_lef(path, master):
    """Macro size and the edge of its own frame that holds every signal pin."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    size = None
    rects = []
    pin = None
    use = None
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", master]:
                break
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin, use = words[1], "SIGNAL"
            elif words[:1] == ["USE"] and pin:
                use = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:1] == ["RECT"] and pin and use not in ("POWER", "GROUND"):
                rects.append(tuple(float(value) for value in words[1:5]))
    if size is None or not rects:
        raise InputError(f"{path}: no SIZE or no signal pins for {master}")

    width, height = size
    touching = {
        "south": all(rect[1] <= 0.01 for rect in rects),
        "north": all(rect[3] >= height - 0.01 for rect in rects),
        "west": all(rect[0] <= 0.01 for rect in rects),
        "east": all(rect[2] >= width - 0.01 for rect in rects),
    }
    edges = [edge for edge, every in touching.items() if every]
    if len(edges) != 1:
        raise InputError(f"{master}: signal pins do not lie on exactly one edge ({edges})")
    return size, edges[0]


# DEF orientations without rotation, as edge swaps
FLIPS = {
    "N":  {},
    "FS": {"south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west"},
    "S":  {"south": "north", "north": "south", "west": "east", "east": "west"},
}


# ============================================================================
# Drawing
# ============================================================================

# KLayout's polygon font has no lower case, so names are texts that the view draws in its bitmap font
def label(text, x, y, align="centre"):
    shape = db.Text(text, db.Trans(db.Vector(int(round(x * 1000)), int(round(y * 1000)))))
    shape.halign = {"centre": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft,
                    "right": db.HAlign.HAlignRight}[align]
    shape.valign = db.VAlign.VAlignCenter
    return shape


def edge_band(box, edge, depth):
    left, bottom, right, top = box
    return {
        "south": (left, bottom, right, bottom + depth),
        "north": (left, top - depth, right, top),
        "west": (left, bottom, left + depth, top),
        "east": (right - depth, bottom, right, top),
    }[edge]


def port_summary(names):
    """Port families of one edge, for its label."""
    prefixes = [name.split("_")[0] for name in names]
    summary = []
    for name, prefix in zip(names, prefixes):
        base = re.sub(r"\[\d+\]$", "", name)
        entry = f"{prefix}_*" if "_" in name and (prefixes.count(prefix) > 1 or base != name) else base
        if entry not in summary:
            summary.append(entry)
    return ", ".join(summary)


def draw(scale, die, macros, ports, keepout, lef_dir):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rsp_macros")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLE.items()}

    def add(layer, values):
        top.shapes(layers[layer]).insert(db.DBox(*values))

    die_um = [value / scale for value in die]
    add("die", die_um)

    # Macros with their pin edge
    for name, master, x, y, orientation in macros:
        if orientation not in FLIPS:
            raise InputError(f"{name}: orientation {orientation} is rotated")
        (width, height), edge = read_lef(os.path.join(lef_dir, master + ".lef"), master)
        edge = FLIPS[orientation].get(edge, edge)
        frame = (x / scale, y / scale, x / scale + width, y / scale + height)
        add("macro", frame)
        add("pins", edge_band(frame, edge, PIN_BAND))
        centre_x = (frame[0] + frame[2]) / 2
        centre_y = (frame[1] + frame[3]) / 2
        shift = PIN_BAND / 2 if edge == "south" else -PIN_BAND / 2 if edge == "north" else 0
        top.shapes(layers["text"]).insert(label(name.split("/")[0], centre_x, centre_y + shift))

    # Keep-out
    keepout_um = [value / scale for value in keepout]
    add("keepout", keepout_um)
    top.shapes(layers["note"]).insert(label("PVT keep-out", keepout_um[2] + 15, (keepout_um[1] + keepout_um[3]) / 2,
                                            align="left"))

    # Signal ports as ticks out of their edge, one label per edge
    sides = {edge: [] for edge in EDGES}
    for name, (left, bottom, right, top_y) in ports:
        distances = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top_y}
        edge = min(distances, key=distances.get)
        if distances[edge] != 0:
            raise InputError(f"port {name} is not on the die edge")
        centre = ((left + right) / 2 / scale, (bottom + top_y) / 2 / scale)
        sides[edge].append((name, centre))
        half = TICK_WIDTH / 2
        tick = {
            "north": (centre[0] - half, die_um[3], centre[0] + half, die_um[3] + TICK),
            "south": (centre[0] - half, die_um[1] - TICK, centre[0] + half, die_um[1]),
            "west": (die_um[0] - TICK, centre[1] - half, die_um[0], centre[1] + half),
            "east": (die_um[2], centre[1] - half, die_um[2] + TICK, centre[1] + half),
        }[edge]
        add("ports", tick)

    for edge, entries in sides.items():
        if not entries:
            continue
        entries.sort(key=lambda entry: entry[1][0] if edge in ("north", "south") else entry[1][1])
        text = f"{port_summary([name for name, _ in entries])} ({len(entries)})"
        low = min(centre[0 if edge in ("north", "south") else 1] for _, centre in entries)
        high = max(centre[0 if edge in ("north", "south") else 1] for _, centre in entries)
        middle = (low + high) / 2

        # West and east labels sit inside the outline, because the view font cannot be turned
        if edge == "north":
            text_shape = label(text, middle, die_um[3] + TICK + LABEL_GAP)
        elif edge == "south":
            text_shape = label(text, middle, die_um[1] - TICK - LABEL_GAP)
        elif edge == "west":
            text_shape = label(text, die_um[0] + 25, middle, align="left")
        else:
            text_shape = label(text, die_um[2] - 25, middle, align="right")
        top.shapes(layers["text"]).insert(text_shape)

    # Legend
    legend_y = die_um[1] - TICK - LABEL_GAP
    add("pins", (die_um[0], legend_y - PIN_BAND / 2, die_um[0] + 60, legend_y + PIN_BAND / 2))
    top.shapes(layers["text"]).insert(label("SRAM pin edge", die_um[0] + 75, legend_y, align="left"))

    frame = db.DBox(die_um[0] - MARGIN, die_um[1] - MARGIN, die_um[2] + MARGIN, die_um[3] + MARGIN)
    return layout, frame


def render(layout, frame, out_file, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, frame_color, dither, frame_width in STYLE.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame_color
        node.dither_pattern = dither
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(out_file, width, height, 0, 1, 0, frame, False)


def main():
    parser = argparse.ArgumentParser(description="Macro, keep-out and pin-side picture of a DEF")
    parser.add_argument("def_file", nargs="?", default="build/rsp/results/6_final.def")
    parser.add_argument("--lef-dir", default=KIT_LEF)
    parser.add_argument("--out", default="runs/05_macros.png")
    parser.add_argument("--width", type=int, default=600)
    arguments = parser.parse_args()

    try:
        scale, die, macros, ports, keepout = read_def(arguments.def_file)
        layout, frame = draw(scale, die, macros, ports, keepout, arguments.lef_dir)
        render(layout, frame, arguments.out, arguments.width)
    except (InputError, OSError) as error:
        print(f"macro_picture: FAIL {error}", file=sys.stderr)
        return 1
    print(f"macro_picture: {len(macros)} macros, {len(ports)} ports, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
