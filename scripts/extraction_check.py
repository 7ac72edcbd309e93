#!/usr/bin/env python3
# ============================================================================
# extraction_check.py : Global-route estimate against the final extraction
# ============================================================================

import argparse
import os
import re
import statistics
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ROOT, CheckError

CORNERS = ("fast", "slow")
LONG_NET_FF = 20.0
FIT_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
FIT_MIN_UM = 50.0


# ============================================================================
# Sessions
# ============================================================================

def run_session(database, corner, spef, out, macro_libs, threads):
    environment = dict(os.environ, RSP_DB=database, RSP_CORNER=corner, RSP_OUT=out, RSP_SPEF=spef,
                       RSP_MACRO_LIBS=macro_libs)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads),
               os.path.join(ROOT, "scripts", "extraction_check.tcl")]
    with open(out + ".log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=3600).returncode
    text = open(out + ".log", errors="replace").read()
    if status != 0 or f"DONE extraction check {corner}" not in text:
        reason = next((line for line in text.splitlines() if line.startswith(("FAIL", "Error", "[ERROR"))), "no reason")
        raise CheckError(f"openroad stopped on {os.path.basename(out)} (exit {status}): {reason}")
    return next(line for line in text.splitlines() if line.startswith("corner "))


# ============================================================================
# Inputs
# ============================================================================

def read_pins(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise CheckError(f"{path} line {number}: unparsed line {line.strip()[:80]}")
    if not slacks:
        raise CheckError(f"{path} holds no pin")
    return slacks


def read_nets(path):
    kinds = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[2].isdigit():
            raise CheckError(f"{path} line {number}: unparsed line {line.strip()[:80]}")
        kinds[fields[0].replace("\\", "")] = (fields[1], int(fields[2]))
    return kinds


def spef_net_caps(path):
    """Total capacitance in fF of every net, with the file's own unit and name map applied."""
    scale = None
    names = {}
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                found = re.match(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)\s*$", line)
                if not found:
                    raise CheckError(f"{path}: unparsed unit {line.strip()}")
                scale = float(found.group(1)) * (1000.0 if found.group(2) == "PF" else 1.0)
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    raise CheckError(f"{path}: unparsed net header {line.strip()[:80]}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = float(fields[2]) * scale
            elif line.startswith("*") and not caps:
                found = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if found:
                    names[found.group(1)] = found.group(2)
    if not caps:
        raise CheckError(f"{path} holds no net")
    return caps


def routed_lengths(path):
    """Routed length in um of every signal net on each layer, from the NETS section of a DEF."""
    lengths = {}
    scale = None
    name = None
    signal = False
    segments = []

    def close():
        if name is not None and signal:
            per_layer = dict.fromkeys(FIT_LAYERS, 0.0)
            for layer, points in segments:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if layer in per_layer:
                        per_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
            lengths[name] = per_layer

    with open(path) as design:
        in_nets = False
        for line in design:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                close()
                break
            elif in_nets and text.startswith("- "):
                close()
                name = text.split()[1].replace("\\", "")
                signal = False
                segments = []
            if in_nets and name is not None:
                if "+ USE SIGNAL" in text:
                    signal = True
                routed = re.match(r"^(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*)$", text)
                if routed and "RECT" not in routed.group(2):
                    points = []
                    x = y = None
                    for found in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", routed.group(2)):
                        x = x if found.group(1) == "*" else int(found.group(1))
                        y = y if found.group(2) == "*" else int(found.group(2))
                        points.append((x, y))
                    segments.append((routed.group(1), points))
    if scale is None or not lengths:
        raise CheckError(f"no routed signal nets in {path}")
    return lengths


def layer_fit(lengths, caps):
    """Capacitance per um of each layer, in fF, by least squares over the nets of some length."""
    nets = [net for net in lengths if net in caps and sum(lengths[net].values()) >= FIT_MIN_UM]
    matrix = numpy.array([[lengths[net][layer] for layer in FIT_LAYERS] for net in nets])
    values = numpy.array([caps[net] for net in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    fitted = matrix @ solution
    ratios = [value / model for value, model in zip(values, fitted) if model > 0]
    return dict(zip(FIT_LAYERS, solution)), len(nets), spread(ratios)


def hook_values():
    text = open(os.path.join(ROOT, "flow", "grt_repair.tcl")).read()
    found = re.search(r"foreach \{corner layer resistance capacitance\} \{([^}]*)\}", text)
    if not found:
        raise CheckError("no layer values found in flow/grt_repair.tcl")
    values = {}
    for line in found.group(1).strip().splitlines():
        corner, layer, _, capacitance = line.split()
        values[(corner, layer)] = float(capacitance) * 1000
    return values


def spread(values):
    ordered = sorted(values)
    tenths = statistics.quantiles(ordered, n=10)
    return statistics.median(ordered), tenths[0], tenths[-1], ordered[0], ordered[-1]


def hold_uncertainty():
    text = open(os.path.join(ROOT, "flow", "config.mk")).read()
    found = re.search(r"^export RSP_SRAM_HOLD_UNCERTAINTY\s*=\s*([\d.]+)\s*$", text, re.M)
    if not found:
        raise CheckError("RSP_SRAM_HOLD_UNCERTAINTY not found in flow/config.mk")
    return float(found.group(1))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grt", required=True, help="database after global routing (5_1_grt.odb)")
    parser.add_argument("--final", required=True, help="routed database that the SPEF files belong to")
    parser.add_argument("--spef", nargs=2, required=True, metavar=("FAST", "SLOW"))
    parser.add_argument("--def", dest="layout", help="DEF of the final database, to fit the layer values again")
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        for path in [args.grt, args.final, args.macro_libs] + args.spef + ([args.layout] if args.layout else []):
            if not os.path.exists(path):
                raise CheckError(f"{path} not found")
        uncertainty = hold_uncertainty()
        spefs = dict(zip(CORNERS, (os.path.abspath(path) for path in args.spef)))

        # Sessions
        for corner in CORNERS:
            for view, database, spef in (("grt", args.grt, ""), ("final", args.final, spefs[corner])):
                print(run_session(os.path.abspath(database), corner, spef, os.path.join(work, f"{view}_{corner}"),
                                  os.path.abspath(args.macro_libs), args.threads))

        # Hold at the SRAM inputs
        for corner in CORNERS:
            estimate = read_pins(os.path.join(work, f"grt_{corner}.pins.tsv"))
            extracted = read_pins(os.path.join(work, f"final_{corner}.pins.tsv"))
            common = sorted(set(estimate) & set(extracted))
            if len(common) < 0.99 * len(estimate):
                raise CheckError(f"{corner}: only {len(common)} of {len(estimate)} SRAM pins in both views")
            changes = {pin: extracted[pin] - estimate[pin] for pin in common}
            median, low, high, worst, best = spread(changes.values())
            worst_pin = min(changes, key=changes.get)
            over = sum(1 for change in changes.values() if change < -uncertainty)
            print(f"hold {corner}: {len(common)} SRAM input pins, extracted less estimate median {median:+.3f} ns, "
                  f"10% {low:+.3f}, 90% {high:+.3f}, range {worst:+.3f} to {best:+.3f} ns")
            print(f"hold {corner}: largest loss {worst:+.3f} ns at {worst_pin} ({estimate[worst_pin]:.3f} to "
                  f"{extracted[worst_pin]:.3f} ns), {over} pins lose more than {uncertainty:.2f} ns")
            tightest = min(common, key=extracted.get)
            print(f"hold {corner}: worst extracted {extracted[tightest]:.3f} ns at {tightest} "
                  f"(estimate {estimate[tightest]:.3f} ns), worst estimate {min(estimate.values()):.3f} ns")

        # Net capacitance
        kinds = read_nets(os.path.join(work, "grt_fast.nets.tsv"))
        for corner in CORNERS:
            estimate = spef_net_caps(os.path.join(work, f"grt_{corner}.spef"))
            extracted = spef_net_caps(spefs[corner])
            common = [net for net in estimate if net in extracted and kinds.get(net, ("", 0))[0] == "SIGNAL"
                      and kinds[net][1] >= 2 and estimate[net] > 0 and extracted[net] > 0]
            if len(common) < 1000:
                raise CheckError(f"{corner}: only {len(common)} signal nets in both parasitics")
            ratios = [extracted[net] / estimate[net] for net in common]
            long_ratios = [extracted[net] / estimate[net] for net in common
                           if extracted[net] + estimate[net] >= 2 * LONG_NET_FF]
            total = sum(extracted[net] for net in common) / sum(estimate[net] for net in common)
            for label, values in (("all", ratios), (f"from {LONG_NET_FF:.0f} fF mean", long_ratios)):
                median, low, high, least, most = spread(values)
                print(f"cap {corner}: {label} {len(values)} signal nets, extracted over estimate median {median:.3f}, "
                      f"10% {low:.3f}, 90% {high:.3f}, range {least:.2f} to {most:.2f}")
            print(f"cap {corner}: sum over all {total:.3f}")

        # Layer values fitted again on the routed lengths
        if args.layout:
            lengths = routed_lengths(args.layout)
            hook = hook_values()
            for corner in CORNERS:
                values, count, (median, low, high, _, _) = layer_fit(lengths, spef_net_caps(spefs[corner]))
                listed = ", ".join(f"{layer} {values[layer]:.3f}"
                                   + (f" (hook {hook[(corner, layer)]:.3f})" if (corner, layer) in hook else "")
                                   for layer in FIT_LAYERS)
                print(f"fit {corner}: fF/um over {count} nets from {FIT_MIN_UM:.0f} um, {listed}")
                print(f"fit {corner}: extracted over fitted median {median:.3f}, 10% {low:.3f}, 90% {high:.3f}")
    except (CheckError, OSError, StopIteration, subprocess.TimeoutExpired) as error:
        print(f"FAIL extraction check: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
