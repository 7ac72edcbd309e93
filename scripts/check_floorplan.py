#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : Floorplan and scan targets of the placed rsp
# ============================================================================

import argparse
import os
import re
import sys

CHECKS = ["outline", "utilization", "keepout", "pins", "macros", "halos", "scan", "layers", "capture"]

ASPECT = 1.4
UTILIZATION = (53.0, 55.0)
INSET = 15.0
KEEPOUT_SIZE = 150.0
KEEPOUT_CENTRE = (0.40, 0.60)
HALO = 20.0
CHANNEL_S = 90.0
CHAIN_LIMIT = 640
LOW_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROW = 3.78
CAPTURE_REACH = 30.0

MACROS = {
    "history0": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "history1": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "history2": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "history3": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "history4": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "workspace": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "background": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "power_map": "RM_IHPSG13_1P_512x64_c2_bm_bist",
}

# Port name patterns by edge
EDGES = [
    (r"cir_.*", "west"),
    (r"det_.*", "east"),
    (r"(clk|rst_n|hclk|hresetn|irq|ahb_.*)", "north"),
    (r"(scan_.*|test_mode|bist_.*)", "south"),
]

failures = []


def result(check, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
    if not ok:
        failures.append(check)


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    """Cell sizes and pin directions."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def read_pin_centres(paths, prefix):
    """Centres of the pins of each macro whose names start with the prefix."""
    centres = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro and words[1].startswith(prefix):
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in centres.setdefault(macro, {}):
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                centres[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return centres


def statements(text, section):
    """Statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, y / scale + ROW))

    design["components"] = {}
    for words in statements(text, "COMPONENTS") or []:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                placed = (key, int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        design["components"][name] = (master, placed)

    design["pins"] = {}
    for words in statements(text, "PINS") or []:
        if words[0] != "-":
            continue
        entry = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                 "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                 "layers": [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]}
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                entry["at"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        design["pins"][words[1]] = entry

    design["blockages"] = []
    for words in statements(text, "BLOCKAGES") or []:
        numbers = [int(w) / scale for w in words if re.fullmatch(r"-?\d+", w)]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else "PLACEMENT"
        design["blockages"].append((layer, numbers[:4]))

    design["special"] = []
    for words in statements(text, "SPECIALNETS") or []:
        layer = None
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED"):
                layer, width = words[i + 1], int(words[i + 2]) / scale
                points = []
                j = i + 3
                while j < len(words) and words[j] not in ("NEW", ";"):
                    if words[j] == "(":
                        xs, ys = words[j + 1], words[j + 2]
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if xs == "*" else int(xs) / scale,
                                       last[1] if ys == "*" else int(ys) / scale))
                        j += 4
                        continue
                    if points and re.match(r"^[A-Za-z]", words[j]) and words[j] not in ("+", "SHAPE"):
                        if words[j - 1] == ")" and words[j] not in ("STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE",
                                                                   "RING", "PADRING", "IOWIRE", "DRCFILL"):
                            design["special"].append(("via:" + words[j], width, [points[-1]]))
                    j += 1
                design["special"].append((layer, width, points))
    design["nets"] = {}
    for words in statements(text, "NETS") or []:
        if words[0] != "-":
            continue
        pins = []
        connections = words[:words.index("+")] if "+" in words else words
        for i, word in enumerate(connections):
            if word == "(" and i + 3 < len(connections) and connections[i + 3] == ")":
                pins.append((words[i + 1], words[i + 2]))
        design["nets"][words[1]] = pins
    return design


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_of(design):
    rows = design["rows"]
    if not rows:
        raise ValueError(f"{design['path']}: no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, placed) in design["components"].items():
        owner = re.match(r"^\\?([a-z_0-9]+)[./]macro$", name)
        if owner and placed:
            width, height = sizes[master]
            if placed[3] in ("N", "S", "FN", "FS"):
                box = (placed[1], placed[2], placed[1] + width, placed[2] + height)
            else:
                box = (placed[1], placed[2], placed[1] + height, placed[2] + width)
            boxes[owner.group(1)] = (master, placed, box)
    return boxes


def keepout_box(design):
    for layer, box in design["blockages"]:
        if layer == "PLACEMENT":
            return box
    return None


# ============================================================================
# Checks
# ============================================================================

def check_outline(design):
    llx, lly, urx, ury = design["die"]
    width, height = urx - llx, ury - lly
    result("outline", abs(width / height - ASPECT) < 0.01,
           f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    core = core_of(design)
    insets = (core[0] - llx, core[1] - lly, urx - core[2], ury - core[3])
    result("outline", all(INSET <= v < INSET + ROW for v in insets),
           "core inset " + " ".join(f"{v:.2f}" for v in insets) + " um")


def check_utilization(design, sizes):
    llx, lly, urx, ury = design["die"]
    cells = macros = 0.0
    for name, (master, placed) in design["components"].items():
        if master not in sizes:
            result("utilization", False, f"no LEF size for {master}")
            return
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        else:
            cells += width * height
    scan = sum(1 for master, _ in design["components"].values() if master.startswith("sg13g2_sdf"))
    plain = sum(1 for master, _ in design["components"].values() if re.match(r"sg13g2_df", master))
    result("utilization", plain == 0 and scan > 0, f"{scan} scan flops, {plain} plain flops at the floorplan")
    core = core_of(design)
    free = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT_SIZE ** 2
    value = 100.0 * (cells + macros) / free
    result("utilization", UTILIZATION[0] <= value <= UTILIZATION[1],
           f"{value:.2f} % (cells {cells:.0f} um2, macros {macros:.0f} um2, core less keep-out {free:.0f} um2)")


def check_keepout(design, placed_design, sizes):
    box = keepout_box(design)
    if box is None:
        result("keepout", False, "no placement blockage")
        return
    llx, lly, urx, ury = design["die"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    want = (llx + KEEPOUT_CENTRE[0] * (urx - llx), lly + KEEPOUT_CENTRE[1] * (ury - lly))
    size_ok = abs(box[2] - box[0] - KEEPOUT_SIZE) < 0.01 and abs(box[3] - box[1] - KEEPOUT_SIZE) < 0.01
    result("keepout", size_ok and abs(centre[0] - want[0]) <= 1.0 and abs(centre[1] - want[1]) <= 1.0,
           f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um centred at ({centre[0]:.1f}, {centre[1]:.1f}),"
           f" wanted ({want[0]:.1f}, {want[1]:.1f})")
    layers = {layer for layer, other in design["blockages"] if layer != "PLACEMENT" and other == box}
    result("keepout", set(LOW_LAYERS) <= layers, "routing blockages on " + " ".join(sorted(layers)))
    rows = [row for row in design["rows"] if overlaps(row, box)]
    result("keepout", not rows, f"{len(rows)} rows over it")
    shapes = []
    for layer, width, points in design["special"]:
        via = re.match(r"via:via(\d)_", layer or "")
        low = layer in LOW_LAYERS or (via and int(via.group(1)) <= 5)
        if not low:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        shape = (min(xs) - width / 2, min(ys) - width / 2, max(xs) + width / 2, max(ys) + width / 2)
        if overlaps(shape, box):
            shapes.append(layer)
    result("keepout", not shapes, f"{len(shapes)} supply shapes below TopMetal1 over it")
    if placed_design:
        cells = 0
        for name, (master, placed) in placed_design["components"].items():
            if placed and master in sizes:
                width, height = sizes[master]
                if overlaps((placed[1], placed[2], placed[1] + width, placed[2] + height), box):
                    cells += 1
        result("keepout", cells == 0, f"{cells} placed cells over it")


def check_pins(design):
    llx, lly, urx, ury = design["die"]
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] and any(layer != "TopMetal1" for layer in pin["layers"]):
                wrong.append(f"{name} on {pin['layers']}")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, base)), None)
        if side is None or "at" not in pin:
            wrong.append(f"{name} has no edge")
            continue
        x, y = pin["at"]
        distance = {"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}
        layer = "Metal2" if side in ("north", "south") else "Metal3"
        count += 1
        if distance[side] > 1.0 or pin["layers"] != [layer]:
            wrong.append(f"{name} not on the {side} edge on {layer}")
    result("pins", count > 0 and not wrong, f"{count} signal pins; " + ("; ".join(wrong[:8]) or "all on their edges"))


def check_macros(design, sizes):
    boxes = macro_boxes(design, sizes)
    core = core_of(design) if design["rows"] else None
    for owner, master in MACROS.items():
        if owner not in boxes:
            result("macros", False, f"{owner} not found")
            continue
        found, placed, box = boxes[owner]
        result("macros", found == master and placed[0] == "FIXED",
               f"{owner} is {found}, {placed[0]}")
    if len(boxes) != len(MACROS) or any(o not in boxes for o in MACROS):
        result("macros", False, "macro set differs: " + " ".join(sorted(boxes)))
        return
    orientation = {o: boxes[o][1][3] for o in MACROS}
    want = {"history0": "FS", "history1": "FS", "history2": "N", "history3": "N",
            "history4": "FS", "workspace": "FS", "background": "N", "power_map": "N"}
    for owner in MACROS:
        result("macros", orientation[owner] == want[owner],
               f"{owner} orientation {orientation[owner]}, wanted {want[owner]}")
    box = {o: boxes[o][2] for o in MACROS}
    if core is None:
        core = (min(b[0] for b in box.values()), min(b[1] for b in box.values()),
                max(b[2] for b in box.values()), max(b[3] for b in box.values()))
    near = 2 * ROW
    rules = [
        ("history0 in the south-west corner", abs(box["history0"][0] - core[0]) < near and abs(box["history0"][1] - core[1]) < near),
        ("history1 in the south-east corner", abs(core[2] - box["history1"][2]) < near and abs(box["history1"][1] - core[1]) < near),
        ("history2 above history0 across channel S", box["history2"][0] == box["history0"][0] and box["history2"][1] - box["history0"][3] >= CHANNEL_S),
        ("history3 above history1 across channel S", box["history3"][2] == box["history1"][2] and box["history3"][1] - box["history1"][3] >= CHANNEL_S),
        ("history4 above history2", box["history4"][0] == box["history2"][0] and box["history4"][1] >= box["history2"][3]),
        ("workspace above history3", box["workspace"][2] == box["history3"][2] and box["workspace"][1] >= box["history3"][3]),
        ("background in the north-west corner", abs(box["background"][0] - core[0]) < near and abs(core[3] - box["background"][3]) < near),
        ("power_map in the north-east corner", abs(core[2] - box["power_map"][2]) < near and abs(core[3] - box["power_map"][3]) < near),
    ]
    for text, ok in rules:
        result("macros", ok, text)


def check_halos(design, placed_design, sizes):
    boxes = {o: b[2] for o, b in macro_boxes(design, sizes).items()}
    names = sorted(boxes)
    closest = min((max(boxes[b][0] - boxes[a][2], boxes[a][0] - boxes[b][2], boxes[b][1] - boxes[a][3], boxes[a][1] - boxes[b][3]), a, b)
                  for i, a in enumerate(names) for b in names[i + 1:])
    result("halos", closest[0] >= HALO, f"closest macros {closest[1]} and {closest[2]}, {closest[0]:.1f} um apart")
    if placed_design:
        inside = []
        for name, (master, placed) in placed_design["components"].items():
            if not placed or master.startswith("RM_IHPSG13") or master not in sizes:
                continue
            width, height = sizes[master]
            cell = (placed[1], placed[2], placed[1] + width, placed[2] + height)
            for owner, macro in boxes.items():
                grown = (macro[0] - HALO + 0.01, macro[1] - HALO + 0.01, macro[2] + HALO - 0.01, macro[3] + HALO - 0.01)
                if overlaps(cell, grown):
                    inside.append(f"{name} by {owner}")
        result("halos", not inside, f"{len(inside)} cells inside a {HALO:.0f} um halo " + " ".join(inside[:4]))


def check_scan(placed_design, directions):
    components = placed_design["components"]
    pin_nets = {}
    drivers = {}
    for net, pins in placed_design["nets"].items():
        for comp, pin in pins:
            pin_nets[(comp, pin)] = net
            if comp == "PIN":
                if placed_design["pins"].get(pin, {}).get("net") == net and re.match(r"(clk|hclk|scan_in.*)$", pin):
                    drivers[net] = ("PIN", pin)
                continue
            master = components.get(comp, (None,))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (comp, pin)
    loads = {}
    for net, pins in placed_design["nets"].items():
        loads[net] = [(c, p) for c, p in pins if c != "PIN" and directions.get(components.get(c, (None,))[0], {}).get(p) == "INPUT"]

    def domain(comp):
        for _ in range(64):
            net = pin_nets.get((comp, "CLK")) or pin_nets.get((comp, "A"))
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            comp = source
        return None

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("sg13g2_sdf")}
    ports = sorted((int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", p) for p in placed_design["pins"]) if m))
    if not ports:
        result("scan", False, "no scan_in ports")
        return
    def reach(net, out_pin):
        """Scan inputs and the scan_out pin behind a net, through buffers and delay cells."""
        found, out, queue, visited = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in placed_design["nets"].get(current, []):
                if comp == "PIN" and pin == out_pin:
                    out = True
            for comp, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append(comp)
                elif re.match(r"sg13g2_(buf|dlygate)", components[comp][0]):
                    queue.append(pin_nets.get((comp, "X")))
        return found, out

    seen = set()
    for index in ports:
        out_pin = f"scan_out[{index}]"
        net = placed_design["pins"][f"scan_in[{index}]"]["net"]
        chain = []
        end = None
        while True:
            found, out = reach(net, out_pin)
            found = [c for c in found if c not in seen]
            if out:
                end = net
            if len(found) != 1 or out:
                break
            comp = found[0]
            chain.append(comp)
            seen.add(comp)
            net = pin_nets.get((comp, "Q"))
        domains = {domain(c) for c in chain}
        last = chain[-1] if chain else ""
        want = "hclk" if index == ports[-1] else "clk"
        ok = (end is not None and 0 < len(chain) <= CHAIN_LIMIT and domains == {want}
              and not re.search(r"[./]stage1(\\?\[[0-9]+\\?\])?\\?\$", last))
        result("scan", ok, f"chain {index}: {len(chain)} flops, domain {' '.join(sorted(str(d) for d in domains))},"
               f" {'reaches' if end else 'does not reach'} scan_out[{index}], last {last}")
    result("scan", seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on chains")


def check_layers(config, design):
    result("layers", config.get("MIN_ROUTING_LAYER") == "Metal2" and config.get("MAX_ROUTING_LAYER") == "Metal5",
           f"signal layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    top = {layer for layer, _, _ in design["special"] if layer and not layer.startswith("via:")}
    result("layers", "TopMetal2" not in top and "TopMetal1" in top, "supply layers " + " ".join(sorted(top)))
    supply_pins = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    result("layers", bool(supply_pins) and all(p["layers"] and set(p["layers"]) == {"TopMetal1"} for p in supply_pins),
           f"{len(supply_pins)} supply pins on TopMetal1")


def check_capture(placed_design, sizes, pin_centres):
    """Every A_DOUT bit drives only flop D pins near its pin."""
    components = placed_design["components"]
    nets = placed_design["nets"]
    if not components or not nets:
        result("capture", False, f"{placed_design['path']}: no COMPONENTS or NETS")
        return
    net_of = {}
    for net, pins in nets.items():
        for comp, pin in pins:
            net_of[(comp, pin)] = net
    for owner, master in MACROS.items():
        name = f"{owner}/macro"
        if name not in components or components[name][1] is None:
            result("capture", False, f"{owner}: macro not placed in {placed_design['path']}")
            continue
        found, (_, x, y, orient) = components[name]
        width, height = sizes[found]
        pins = pin_centres.get(found, {})
        if not pins:
            result("capture", False, f"{owner}: no A_DOUT pins in the LEF of {found}")
            continue
        flops, worst, wrong, far = 0, (0.0, ""), [], []
        for pin, (px, py) in sorted(pins.items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
            if orient in ("FN", "S"):
                px = width - px
            if orient in ("FS", "S"):
                py = height - py
            if orient not in ("N", "FN", "FS", "S"):
                wrong.append(f"{pin} on a rotated macro ({orient})")
                continue
            px, py = x + px, y + py
            net = net_of.get((name, pin))
            if net is None:
                wrong.append(f"{pin} has no net")
                continue
            loads = [(c, p) for c, p in nets[net] if (c, p) != (name, pin)]
            if not loads:
                wrong.append(f"{pin} drives nothing")
            for comp, load_pin in loads:
                load_master, placed = components.get(comp, (None, None))
                if comp == "PIN" or not re.match(r"sg13g2_s?df", load_master or "") or load_pin != "D":
                    wrong.append(f"{pin} drives {comp} {load_pin} ({load_master})")
                    continue
                if placed is None:
                    wrong.append(f"{pin} drives {comp}, not placed")
                    continue
                # Pin centre to cell centre, which does not depend on the flop orientation
                cell_width, cell_height = sizes[load_master]
                distance = ((placed[1] + cell_width / 2 - px) ** 2 + (placed[2] + cell_height / 2 - py) ** 2) ** 0.5
                flops += 1
                worst = max(worst, (distance, f"{comp} from {pin}"))
                if distance > CAPTURE_REACH:
                    far.append((distance, f"{comp} {distance:.1f} um from {pin}"))
        wrong += [text for _, text in sorted(far, reverse=True)]
        result("capture", not wrong and flops > 0,
               f"{owner} in {os.path.basename(placed_design['path'])}: {len(pins)} A_DOUT nets, {flops} flops,"
               f" worst {worst[0]:.1f} um ({worst[1]}), {len(wrong)} faults" + ("; " + "; ".join(wrong[:4]) if wrong else ""))


def run_capture(placed, routed, sizes, pin_centres):
    if not placed and not routed:
        result("capture", False, "no placed or routed DEF")
    for layout in (placed, routed):
        if layout:
            check_capture(layout, sizes, pin_centres)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--routed", help="DEF after routing, for the capture check")
    parser.add_argument("--config", help="flow settings (config.mk)")
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "lef"))
    args = parser.parse_args()
    checks = args.checks.split(",")
    for check in checks:
        if check not in CHECKS:
            sys.exit(f"unknown check {check}")

    lefs = [os.path.join(args.platform, "sg13g2_stdcell.lef")] + \
           [os.path.join(args.platform, f"{m}.lef") for m in sorted(set(MACROS.values()))]
    try:
        sizes, directions = read_lef(lefs)
        pin_centres = read_pin_centres(lefs[1:], "A_DOUT")
        design = read_def(args.floorplan)
        placed = read_def(args.placed) if args.placed else None
        config = read_config(args.config) if args.config else None
        routed = read_def(args.routed) if args.routed and "capture" in checks else None
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)

    runs = {
        "outline": lambda: check_outline(design),
        "utilization": lambda: check_utilization(design, sizes),
        "keepout": lambda: check_keepout(design, placed, sizes),
        "pins": lambda: check_pins(placed or design),
        "macros": lambda: check_macros(placed or design, sizes),
        "halos": lambda: check_halos(placed or design, placed, sizes),
        "scan": lambda: check_scan(placed, directions) if placed else result("scan", False, "no placed DEF"),
        "layers": lambda: check_layers(config, placed or design) if config else result("layers", False, "no config"),
        "capture": lambda: run_capture(placed, routed, sizes, pin_centres),
    }
    for check in checks:
        try:
            runs[check]()
        except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            result(check, False, f"could not run: {error!r}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(set(failures))} of {len(checks)} checks failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
