#!/usr/bin/env python3
# ============================================================================
# check_model.py : Integration views of rsp against the layout they come from
# ============================================================================
"""Checks the views that chip integration receives. Each check runs when its inputs are given.

Timing (--corner NAME, with --lib, --spef, --sdc, --ports and --netlist): the Liberty model's setup, hold and
clock-to-output against flat OpenSTA timing of the final netlist with its SPEF. Both sides are timed under the
constraints the model was written from, with a zero delay at each port against its clock, so that the slacks at a
port differ by the difference of its arcs. Within --tolerance ns they pass. It is done twice: with the sign-off
derates (5% early and late; on the model side they fall on its delay arcs, as the chip's would) and without any.
write_timing_model leaves derates out of the arcs, so the first shows the on-chip variation the model misses and
the second whether it is otherwise exact. With --ocv report the first gives INFO lines instead of FAIL.

Abstract (--lef with --gds): the LEF read back in OpenROAD against the GDS read in KLayout: outline, pin names,
pin layers and places, and no GDS shape on Metal1 to TopMetal1 where the LEF leaves the block open.

SRAMs (--srams with --gds): every SRAM cell in the GDS holds its layout (device layers), not an empty abstract.

Hand-off SDC (--handoff MODE_CORNER=SDC with --db and --db-spef): the port slacks of the routed database under the
hand-off SDC against those under flow/rsp.sdc, as sign-off reads it, within 1 ps.

Netlist (--netlist with --netlist-ref): the same instances and cells as the flow's netlist.

Prints PASS and FAIL lines and exits 1 on any FAIL or on anything it could not read.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "ihp-sg13g2"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# name: (standard cells, SRAM view, nom_voltage, nom_temperature)
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C", 1.08, 125.0),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C", 1.32, -40.0),
}

# GDS layer numbers of the kit (sg13g2.map): drawing 0, pin 2, label 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
BOUNDARY = (189, 4)

# The sign-off derates (5% early and late) and none. write_timing_model leaves derates out of its arcs.
DERATES = ("signoff", "none")
DEVICE_LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0)}

failed = False


def verdict(ok, what):
    global failed
    print(("PASS " if ok else "FAIL ") + what)
    failed |= not ok


def run(command, log, env=None):
    """Run a tool, its output to log. Returns True when it finished."""
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, **(env or {})}).returncode
    text = Path(log).read_text(errors="replace")
    if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        tail = "; ".join(text.strip().splitlines()[-3:])
        print(f"FAIL could not run {Path(command[-1]).name} ({log}): {tail}")
        return False
    return True


# ============================================================================
# Timing
# ============================================================================

def port_list(text):
    return [a or b for a, b in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def relations(sdc):
    """{port: (kind, clock)} from the set_input_delay and set_output_delay lines of a hand-off SDC."""
    found = {}
    for kind, clock, ports in re.findall(r"^set_(input|output)_delay\s.*?-clock (\S+) .*\[get_ports \{(.*)\}\]\s*$",
                                         Path(sdc).read_text(), re.M):
        for port in port_list(ports):
            found[port] = (kind, clock)
    return found


def header_ports(netlist):
    """[(direction, range, name)] of the top module of a flat netlist, and the module's name."""
    head = []
    with open(netlist) as text:
        for line in text:
            if re.match(r"\s*(wire|sg13g2_|RM_|assign)", line):
                break
            head.append(line)
    head = "".join(head)
    module = re.search(r"^\s*module\s+(\S+)", head, re.M)
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", head, re.M)
    return (module[1] if module else ""), ports


def wrapper(netlist, path):
    """A top module with the block's ports around one instance of the model cell rsp."""
    module, ports = header_ports(netlist)
    if module != "rsp" or not ports:
        return False
    lines = [f"module rsp_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {way} {bits + ' ' if bits else ''}{name};" for way, bits, name in ports]
    lines.append("  rsp core (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return True


def lib_corner(lib):
    text = Path(lib).read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.eE+]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.eE+]+)", text)
    cell = re.search(r"\bcell\s*\(\s*\"?rsp\"?\s*\)", Path(lib).read_text(errors="replace"))
    return (float(voltage[1]) if voltage else None, float(temperature[1]) if temperature else None, bool(cell))


def model_clocks(lib):
    """{pin: {related clocks}} of the model's arcs."""
    found = {}
    pin = None
    for line in Path(lib).read_text(errors="replace").splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match[1]
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match and pin:
            found.setdefault(pin, set()).add(match[1])
    return found


def read_slacks(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        name, kind, clock, *values = line.split("\t")
        found[name] = (kind, clock, [None if value == "none" else float(value) for value in values])
    return found


def check_timing(args, corner, files, work):
    lib, spef, sdc, ports_sdc = files
    stdcell, macro_view, voltage, temperature = CORNERS[corner]
    missing = [str(path) for path in (lib, spef, sdc, ports_sdc, args.netlist) if not Path(path).is_file()]
    if missing:
        verdict(False, f"timing {corner}: cannot read {', '.join(missing)}")
        return None

    got_voltage, got_temperature, has_cell = lib_corner(lib)
    verdict(has_cell and got_voltage == voltage and got_temperature == temperature,
            f"model {corner} corner: {Path(lib).name} is cell rsp at {got_voltage} V, {got_temperature} C "
            f"(expected {voltage} V, {temperature} C)")

    related = relations(ports_sdc)
    if not related:
        verdict(False, f"timing {corner}: no port delay in {ports_sdc}")
        return None
    module, ports = header_ports(args.netlist)
    directions = {}
    for way, bits, name in ports:
        if bits:
            high, low = map(int, bits[1:-1].split(":"))
            directions.update({f"{name}[{i}]": way for i in range(min(high, low), max(high, low) + 1)})
        else:
            directions[name] = way
    # scan_en is left free in the model's constraints and has no port delay in the functional SDC: it counts from
    # clk, as in the flow's constraints. test_mode is held at 0 and has no arc.
    for name, way in directions.items():
        if name not in related and name not in ("clk", "hclk", "test_mode"):
            related[name] = (way, "clk")
    # Ports that no instance pin or assignment names reach nothing (unread inputs) and have no arc
    text = Path(args.netlist).read_text()
    body = re.sub(r"^\s*(input|output|inout|wire)\b.*$", "", text[text.index(";", text.index("module")):], flags=re.M)
    named = set(re.findall(r"(?<=[(\s,{=])\\?([A-Za-z_][\w$]*(?:\[\d+\])?)(?=\s*[),};=])", body))
    for name in sorted(set(related) - named):
        if not any(name.startswith(prefix) for prefix in ("clk", "hclk")):
            print(f"INFO timing {corner}: {name} is connected to nothing in the netlist, not compared")
            del related[name]
    # An input with arcs to the other clock as well is compared within its own clock's path group
    clocks = model_clocks(lib)
    table = work / f"ports_{corner}.txt"
    table.write_text("".join(f"{name} {kind} {clock}{' group' if clocks.get(name, {clock}) - {clock} else ''}\n"
                             for name, (kind, clock) in sorted(related.items())))
    wrapped = work / "wrapper.v"
    if not wrapper(args.netlist, wrapped):
        verdict(False, f"timing {corner}: no module rsp with ports in {args.netlist}")
        return None

    libs = [str(KIT / "lib" / f"{stdcell}.lib")] + [str(Path(args.macro_libs) / f"{m}_{macro_view}.lib") for m in MACROS]
    jobs = {
        "flat": {"RSP_SIDE": "flat", "RSP_LIBS": " ".join(libs), "RSP_NETLIST": str(args.netlist), "RSP_SPEF": str(spef)},
        # The standard cells, for any cell the constraints name
        "model": {"RSP_SIDE": "model", "RSP_LIBS": f"{libs[0]} {lib}", "RSP_NETLIST": str(wrapped)},
    }
    return related, bounded(sdc), {(side, derates): {**env, "RSP_SDC": str(sdc), "RSP_PORTS": str(table), "RSP_DERATES": derates,
                                               "RSP_OUT": str(work / f"{side}_{corner}_{derates}.tsv")}
                                   for side, env in jobs.items() for derates in DERATES}


def bounded(sdc):
    """Inputs whose setup the constraints replace by a set_max_delay -ignore_clock_latency bound from the port."""
    found = set()
    for line in Path(sdc).read_text().splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            match = re.search(r"-from \[get_ports \{?([^\]}]*)\}?\]", line)
            if match:
                found.update(port_list(match[1]))
    return found


def compare_timing(corner, derates, related, skipped, work, tolerance, ocv="fail"):
    flat = read_slacks(work / f"flat_{corner}_{derates}.tsv")
    model = read_slacks(work / f"model_{corner}_{derates}.tsv")
    label = f"{corner}, {'sign-off derates' if derates == 'signoff' else 'no derates'}"
    # (kind, min/max) -> what the slack difference measures
    names = {("input", 0): "setup", ("input", 1): "hold", ("output", 0): "clock-to-output max", ("output", 1): "clock-to-output min"}
    worst = {name: (0.0, "-") for name in names.values()}
    counted = {name: 0 for name in names.values()}
    problems = []
    for port, (kind, clock) in sorted(related.items()):
        if port not in flat or port not in model:
            problems.append(f"{port}: not found in the {'flat netlist' if port not in flat else 'model'}")
            continue
        for index, edge in enumerate(("rise", "fall", "rise", "fall")):
            what = names[(kind, index // 2)]
            a, b = flat[port][2][index], model[port][2][index]
            if a is None and b is None or what == "setup" and port in skipped and (a is None or b is None):
                continue
            if a is None or b is None:
                problems.append(f"{port} {what} {edge} against {clock}: {'no arc in the model' if b is None else 'unconstrained in the flat netlist'}")
                continue
            # Model value less flat value. With a zero port delay, setup = period - setup slack, hold = - hold slack,
            # clock-to-output max = period - setup slack and clock-to-output min = hold slack.
            difference = {"setup": a - b, "hold": a - b, "clock-to-output max": a - b, "clock-to-output min": b - a}[what]
            if what == "setup" and port in skipped:
                # Flat timing bounds these ports by set_max_delay -ignore_clock_latency, which a model arc cannot hold
                print(f"INFO timing {label}: {port} {what} {edge} not compared, bounded by set_max_delay -ignore_clock_latency "
                      f"(model {difference:+.4f} ns from the bound)")
                continue
            counted[what] += 1
            if abs(difference) > abs(worst[what][0]):
                worst[what] = (difference, f"{port} {edge}")
            if abs(difference) > tolerance:
                problems.append(f"{port} {what} {edge} against {clock}: model {difference:+.4f} ns from flat timing")
    # With --ocv report, the differences under the sign-off derates are reported and do not fail
    judge = verdict if derates == "none" or ocv == "fail" else lambda ok, what: print(("PASS " if ok else "INFO ") + what)
    for problem in problems[:20]:
        judge(False, f"timing {label}: {problem}")
    if len(problems) > 20:
        judge(False, f"timing {label}: and {len(problems) - 20} more")
    for what, (difference, where) in worst.items():
        judge(abs(difference) <= tolerance and counted[what] > 0,
              f"timing {label}, {what}: {counted[what]} arcs, worst model - flat {difference:+.4f} ns at {where} (tolerance {tolerance} ns)")


# ============================================================================
# Hand-off SDC
# ============================================================================

def handoff_jobs(args, work):
    """{(mode, corner, which): environment} of the sessions that time the database under each constraint set."""
    jobs = {}
    spefs = dict(entry.split("=", 1) for entry in args.db_spef if "=" in entry)
    for entry in args.handoff:
        key, _, sdc = entry.partition("=")
        mode, _, corner = key.partition("_")
        if corner not in CORNERS or mode not in ("func", "shift") or not Path(sdc).is_file() or corner not in spefs \
                or not args.db or not Path(args.db).is_file() or not Path(spefs[corner]).is_file():
            verdict(False, f"hand-off sdc {key}: cannot read {sdc}, the database or the {corner} SPEF")
            continue
        stdcell, macro_view, _, _ = CORNERS[corner]
        libs = [str(KIT / "lib" / f"{stdcell}.lib")] + [str(Path(args.macro_libs) / f"{m}_{macro_view}.lib") for m in MACROS]
        for which, path in (("handoff", Path(sdc).resolve()), ("signoff", ROOT / "flow" / "rsp.sdc")):
            jobs[(mode, corner, which)] = {"RSP_LIBS": " ".join(libs), "RSP_DB": str(Path(args.db).resolve()),
                                           "RSP_SPEF": str(Path(spefs[corner]).resolve()), "RSP_MODE": mode, "RSP_SDC": str(path),
                                           "RSP_OUT": str(work / f"sdc_{mode}_{corner}_{which}.tsv")}
    return jobs


def compare_handoff(mode, corner, work):
    def read(which):
        return {fields[0]: fields[2:] for fields in (line.split("\t") for line in Path(work / f"sdc_{mode}_{corner}_{which}.tsv").read_text().splitlines())}
    ours, theirs = read("handoff"), read("signoff")
    worst, where, problems = 0.0, "-", []
    for port in sorted(ours.keys() | theirs.keys()):
        for index, what in enumerate(("setup rise", "setup fall", "hold rise", "hold fall")):
            a = theirs.get(port, ["none"] * 4)[index]
            b = ours.get(port, ["none"] * 4)[index]
            if a == "none" and b == "none":
                continue
            if "none" in (a, b):
                problems.append(f"{port} {what}: {'unconstrained' if b == 'none' else 'constrained'} in the hand-off SDC only")
                continue
            if abs(float(b) - float(a)) > abs(worst):
                worst, where = float(b) - float(a), f"{port} {what}"
    for problem in problems[:10]:
        verdict(False, f"hand-off sdc {mode} {corner}: {problem}")
    verdict(not problems and abs(worst) <= 0.001,
            f"hand-off sdc {mode} {corner}: port slacks against flow/rsp.sdc, worst {worst:+.4f} ns at {where} "
            f"({len(theirs)} ports, tolerance 0.001 ns)")


# ============================================================================
# Netlist
# ============================================================================

def instances(netlist):
    """{instance: cell} of a flat Verilog netlist, names without escapes."""
    found = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(netlist).read_text(), re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            found[name.lstrip("\\").replace("\\/", "/")] = cell
    return found


def check_netlist(netlist, reference):
    for path in (netlist, reference):
        if not Path(path).is_file():
            verdict(False, f"netlist: cannot read {path}")
            return
    ours, theirs = instances(netlist), instances(reference)
    # The flow's netlist leaves out the antenna diodes, which are devices of the layout and load their nets
    diodes = [name for name in ours.keys() - theirs.keys() if "antenna" in ours[name]]
    differ = sorted(name for name in ours.keys() | theirs.keys() if ours.get(name) != theirs.get(name) and name not in diodes)
    verdict(bool(ours) and not differ,
            f"netlist: {Path(netlist).name} has {len(ours)} instances, {Path(reference).name} {len(theirs)}: "
            f"{len(diodes)} antenna diodes more, {len(differ)} other differences"
            + (f" (first {', '.join(differ[:3])})" if differ else ""))


# ============================================================================
# GDS
# ============================================================================

def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    return db, layout, tops[0]


def check_srams(gds):
    try:
        db, layout, top = read_gds(gds)
    except Exception as error:
        verdict(False, f"srams: cannot read {gds}: {error}")
        return
    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13_"):
            used[name] = used.get(name, 0) + 1
    verdict(bool(used), f"srams: {sum(used.values())} SRAM instances in {Path(gds).name}")
    for name, count in sorted(used.items()):
        cell = layout.cell(name)
        shapes = {}
        for layer, (number, datatype) in DEVICE_LAYERS.items():
            index = layout.find_layer(number, datatype)
            total = 0
            if index is not None:
                shapes_iter = cell.begin_shapes_rec(index)
                while not shapes_iter.at_end() and total < 1000:
                    total += 1
                    shapes_iter.next()
            shapes[layer] = total
        verdict(all(shapes[layer] >= 1000 for layer in shapes),
                f"srams: {name} ({count} placed) has its layout: " + ", ".join(f"{layer} {'1000+' if n >= 1000 else n} shapes" for layer, n in shapes.items()))


# ============================================================================
# Abstract against the GDS
# ============================================================================

def check_abstract(args, work):
    for path in (args.lef, args.gds, args.tech_lef):
        if not Path(path).is_file():
            verdict(False, f"abstract: cannot read {path}")
            return
    dump = work / "lef.tsv"
    if not run(["openroad", "-exit", "-no_init", str(ROOT / "scripts" / "check_model_lef.tcl")], work / "lef.log",
               {"RSP_TECH_LEF": str(args.tech_lef), "RSP_LEF": str(args.lef), "RSP_OUT": str(dump)}):
        global failed
        failed = True
        return
    size, pins, obstructions = None, {}, {}
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "SIZE":
            size = tuple(map(float, fields[1:5]))
        elif fields[0] == "PIN":
            name, use, way, layer = fields[1:5]
            pins.setdefault(name, []).append((layer, *map(float, fields[5:9])))
        elif fields[0] == "OBS":
            obstructions.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
    if size is None:
        verdict(False, f"abstract: no macro size read back from {args.lef}")
        return

    try:
        db, layout, top = read_gds(args.gds)
    except Exception as error:
        verdict(False, f"abstract: cannot read {args.gds}: {error}")
        return
    dbu = layout.dbu
    boundary = layout.find_layer(*BOUNDARY)
    outline = top.dbbox_per_layer(boundary) if boundary is not None and not top.bbox_per_layer(boundary).empty() else top.dbbox()
    width, height = outline.width(), outline.height()
    verdict(abs(size[0] - width) < 0.002 and abs(size[1] - height) < 0.002 and size[2] == 0 and size[3] == 0
            and abs(outline.left) < 0.002 and abs(outline.bottom) < 0.002,
            f"abstract size: LEF {size[0]:.3f} x {size[1]:.3f} um, GDS {'prBoundary' if boundary is not None else 'extent'} "
            f"{width:.3f} x {height:.3f} um from ({outline.left:.3f}, {outline.bottom:.3f})")

    # Labels on the metal label layers: name -> [(layer, x, y)]
    labels = {}
    for layer, number in METALS.items():
        for datatype in (25, 2, 0):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = top.shapes(index)
            for shape in shapes.each(db.Shapes.STexts):
                text = shape.text
                labels.setdefault(text.string, []).append((layer, text.x * dbu, text.y * dbu))
    lef_names, gds_names = set(pins), set(labels)
    verdict(lef_names == gds_names,
            f"abstract pins: {len(lef_names)} in the LEF, {len(gds_names)} labelled in the GDS"
            + (f"; only in the LEF: {' '.join(sorted(lef_names - gds_names)[:8])}" if lef_names - gds_names else "")
            + (f"; only in the GDS: {' '.join(sorted(gds_names - lef_names)[:8])}" if gds_names - lef_names else ""))

    wrong = 0
    for name in sorted(lef_names & gds_names):
        for layer, x, y in labels[name]:
            shapes = [box for box in pins[name] if box[0] == layer]
            if not shapes:
                verdict(False, f"abstract pin {name}: layer {'/'.join(sorted({box[0] for box in pins[name]}))} in the LEF, {layer} in the GDS")
                wrong += 1
            elif not any(x0 - 0.001 <= x <= x1 + 0.001 and y0 - 0.001 <= y <= y1 + 0.001 for _, x0, y0, x1, y1 in shapes):
                verdict(False, f"abstract pin {name}: GDS label at ({x:.3f}, {y:.3f}) on {layer} lies in no LEF shape of the pin")
                wrong += 1
    layers = {}
    for name in lef_names & gds_names:
        for box in pins[name]:
            layers.setdefault(box[0], set()).add(name)
    verdict(wrong == 0, f"abstract pin layers and places: {len(lef_names & gds_names)} pins agree except {wrong} "
            f"({', '.join(f'{layer} {len(names)}' for layer, names in sorted(layers.items()))})")

    # Where the LEF leaves a metal open, the GDS must have nothing but the pins
    region_of = lambda boxes: db.Region([db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)) for x0, y0, x1, y1 in boxes])
    block = db.Region(db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu)))
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        open_area = block - region_of(obstructions.get(layer, []))
        pin_area = region_of([box[1:] for boxes in pins.values() for box in boxes if box[0] == layer])
        probe = open_area - pin_area
        found = db.Region()
        for datatype in (0, 2, 22):
            index = layout.find_layer(METALS[layer], datatype)
            if index is None:
                continue
            for box in probe.each():
                found += db.Region(top.begin_shapes_rec_overlapping(index, box.bbox()))
        stray = (found & probe).merged()
        area = open_area.area() * dbu * dbu
        verdict(stray.is_empty(),
                f"abstract {layer}: {area:.0f} um2 left open by the LEF" + (f", {(pin_area & open_area).area() * dbu * dbu:.0f} um2 of it pins" if not pin_area.is_empty() else "")
                + ("; the GDS has no other shape there" if stray.is_empty() else f"; the GDS has shapes there, first at {stray.bbox().to_dtype(dbu)}"))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--corner", action="append", default=[], choices=sorted(CORNERS), help="corner to time")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=Liberty model")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=SPEF of the flat netlist")
    parser.add_argument("--sdc", action="append", default=[], help="CORNER=constraints the model was written from")
    parser.add_argument("--ports", action="append", default=[], help="CORNER=hand-off SDC that gives each port its clock")
    parser.add_argument("--netlist", type=Path, help="final netlist")
    parser.add_argument("--netlist-ref", type=Path, help="the flow's final netlist, to hold --netlist to")
    parser.add_argument("--macro-libs", default=str(ROOT / "build" / "rsp" / "macro_libs"), help="folder of the SRAM Liberty views")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns, for setup, hold and clock-to-output")
    parser.add_argument("--ocv", choices=("fail", "report"), default="fail",
                        help="whether a model that misses the block's on-chip variation (the sign-off derates) fails or is reported")
    parser.add_argument("--lef", type=Path, help="abstract LEF")
    parser.add_argument("--gds", type=Path, help="GDS of the block")
    parser.add_argument("--tech-lef", type=Path, default=KIT / "lef" / "sg13g2_tech.lef")
    parser.add_argument("--srams", action="store_true", help="check the SRAM layouts in --gds")
    parser.add_argument("--handoff", action="append", default=[], help="MODE_CORNER=hand-off SDC to hold to flow/rsp.sdc")
    parser.add_argument("--db", type=Path, help="routed database (flat, as the views write it)")
    parser.add_argument("--db-spef", action="append", default=[], help="CORNER=SPEF with | as divider, for --db")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    if args.srams:
        check_srams(args.gds)
    if args.netlist_ref:
        check_netlist(args.netlist, args.netlist_ref)

    sessions = []
    for corner in args.corner:
        files = []
        for option in ("lib", "spef", "sdc", "ports"):
            given = dict(entry.split("=", 1) for entry in getattr(args, option) if "=" in entry)
            files.append(Path(given.get(corner, "")) if corner in given else Path("/nonexistent") / f"{option}-{corner}")
        if args.netlist is None:
            verdict(False, f"timing {corner}: no --netlist")
            continue
        prepared = check_timing(args, corner, files, args.work)
        if prepared:
            sessions.append((corner, *prepared))

    if args.lef or (args.gds and not args.srams):
        if not (args.lef and args.gds):
            verdict(False, "abstract: needs both --lef and --gds")
        else:
            check_abstract(args, args.work)

    handoff = handoff_jobs(args, args.work)
    if sessions or handoff:
        script = str(ROOT / "scripts" / "check_model_sta.tcl")
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            runs = {(corner, *key): pool.submit(run, ["sta", "-no_init", "-exit", script],
                                                args.work / f"{key[0]}_{corner}_{key[1]}.log", env)
                    for corner, related, skipped, jobs in sessions for key, env in jobs.items()}
            sdc_runs = {key: pool.submit(run, ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts" / "check_model_sdc.tcl")],
                                         args.work / f"sdc_{'_'.join(key)}.log", env)
                        for key, env in handoff.items()}
        for mode, corner in sorted({key[:2] for key in handoff}):
            if all(sdc_runs[(mode, corner, which)].result() for which in ("handoff", "signoff")):
                compare_handoff(mode, corner, args.work)
            else:
                verdict(False, f"hand-off sdc {mode} {corner}: a timing session stopped")
        for corner, related, skipped, jobs in sessions:
            for derates in DERATES:
                if all(runs[(corner, side, derates)].result() for side in ("flat", "model")):
                    compare_timing(corner, derates, related, skipped, args.work, args.tolerance, args.ocv)
                else:
                    verdict(False, f"timing {corner}: a timing session stopped")

    print("check_model: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
