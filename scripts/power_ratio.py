#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : Idle-to-load standard-cell power ratio
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import KIT, ROOT, CheckError, Netlist, liberty_models

RATIO_LIMIT = 0.15
ANNOTATED_MIN = 0.99
RUNS = ("workload", "idle")
CORNER = "typ_1p20V_25C"
SCOPE = ["TOP", "rsp_tb", "dut"]
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")
CLOCK_PERIOD_NS = 8.5106
BENCH = [os.path.join(ROOT, "tb", name) for name in ("rsp_tb_pkg.sv", "rsp_tb_macro_monitor.sv")] \
    + sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv"))) + [os.path.join(ROOT, "tb", "rsp_tb.sv")]


def run(command, timeout, log_path):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{os.path.basename(command[0])} did not finish within {timeout} s, see {log_path}")
    return status, open(log_path, errors="replace").read()


def in_parallel(function, items):
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(items)) as pool:
        return dict(zip(items, pool.map(function, items)))


# ============================================================================
# Gate-level bench
# ============================================================================

def build_bench(netlist, work, threads):
    models, _ = liberty_models(work)
    build = os.path.join(work, "bench")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "rsp_tb", "--Mdir", build,
               "-j", str(threads), "--build-jobs", str(threads), os.path.join(ROOT, "scripts", "power_main.cpp")]
    status, log = run(command + BENCH + [netlist] + models, 3600, os.path.join(work, "build.log"))
    if status != 0:
        errors = [line for line in log.splitlines() if line.startswith("%Error")]
        raise CheckError(f"verilator could not build the netlist bench: {(errors or [log.strip()[-300:]])[0]}")
    return os.path.join(build, "Vrsp_tb")


def simulate(binary, work, test, window=None):
    """One netlist run to the bench's verdict. Given a window, the run also writes its SAIF."""
    command = [binary, f"+test={test}"]
    dump = os.path.join(work, f"{test}.saif")
    if window:
        if os.path.exists(dump):
            os.remove(dump)
        command += [f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}", f"+saif={dump}"]
    log_path = os.path.join(work, f"{test}.log" if window else f"{test}_window.log")
    status, log = run(command, 1800, log_path)
    if status != 0 or not re.search(r"^BENCH PASS$", log, re.M):
        lines = log.strip().splitlines() or ["no output"]
        reason = next((line for line in lines if line.startswith(("BENCH FAIL", "POWER", "%Error"))), lines[-1])
        raise CheckError(f"netlist run {test} did not pass (exit {status}): {reason}")

    found = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\d+)$", log, re.M))
    if len(found) != 2:
        raise CheckError(f"netlist run {test} printed no power window")
    printed = (int(found["power_from_ns"]), int(found["power_to_ns"]))
    if window and printed != window:
        raise CheckError(f"netlist run {test} moved its window from {window} to {printed} ns")
    if window and (not os.path.isfile(dump) or not re.search(r"^POWER window to ", log, re.M)):
        raise CheckError(f"netlist run {test} wrote no SAIF over its window")
    return printed


# ============================================================================
# Activity
# ============================================================================

SAIF_NET = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\)$")
SAIF_HEADER = re.compile(r"^(\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(DIVIDER .*\)|//.*)$")
SAIF_UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def read_saif(path, scope):
    """Length of the dump in ns, and the time high (ns) and toggle count of every net in the scope and its
    direct children, keyed by (child instance or "", net)."""
    duration_ns = None
    unit_ns = None
    names = []
    blocks = []
    activities = {}
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line or SAIF_HEADER.match(line):
                continue
            net = SAIF_NET.match(line)
            if line.startswith("(TIMESCALE"):
                found = re.match(r"^\(TIMESCALE\s+(1|10|100)\s*(fs|ps|ns|us)\s*\)$", line)
                if not found:
                    raise CheckError(f"{path} line {number}: unparsed timescale {line}")
                unit_ns = int(found.group(1)) * SAIF_UNITS_NS[found.group(2)]
            elif line.startswith("(DURATION"):
                found = re.match(r"^\(DURATION\s+(\d+)\s*\)$", line)
                if not found or unit_ns is None:
                    raise CheckError(f"{path} line {number}: unparsed duration {line}")
                duration_ns = int(found.group(1)) * unit_ns
            elif line.startswith("(INSTANCE "):
                names.append(line.split()[-1])
                blocks.append("INSTANCE")
            elif line == "(NET":
                blocks.append("NET")
            elif line == ")":
                if blocks and blocks.pop() == "INSTANCE":
                    names.pop()
            elif net and blocks and blocks[-1] == "NET":
                states = dict((key, int(value)) for key, value in re.findall(r"\((\w+)\s+(\d+)\)", net.group(2)))
                if "T1" not in states or "TC" not in states:
                    raise CheckError(f"{path} line {number}: no T1 or TC in {line}")
                if names[:len(scope)] == scope and len(names) <= len(scope) + 1:
                    instance = "/".join(names[len(scope):])
                    bit = net.group(1).replace("\\[", "[").replace("\\]", "]")
                    activities[(instance, bit)] = (states["T1"] * unit_ns, states["TC"])
            else:
                raise CheckError(f"{path} line {number}: unparsed line {line[:100]}")
    if not duration_ns:
        raise CheckError(f"{path} gives no duration")
    if blocks:
        raise CheckError(f"{path} ends inside an open block")
    if not activities:
        raise CheckError(f"{path} holds no nets under {'/'.join(scope)}")
    return duration_ns, activities


def activity_script(saif, netlist, path):
    """Tcl that sets the SAIF's activity on every connected cell pin and input port that it covers."""
    duration_ns, activities = read_saif(saif, SCOPE)
    groups = {}
    counts = {"pins": 0, "ports": 0, "missing": 0}

    def add(kind, name, key):
        if re.search(r"[\s{}\\]", name):
            raise CheckError(f"name {name} cannot be passed to sta")
        high_ns, toggles = activities[key]
        rates = (kind, f"{toggles / duration_ns:.6g}", f"{min(high_ns / duration_ns, 1.0):.6g}")
        groups.setdefault(rates, []).append(name)

    # Cell pins, bus pins bit by bit
    for instance, (_, pins) in netlist.instances.items():
        for pin in pins:
            bits = [pin] if (instance, pin) in activities else []
            while (instance, f"{pin}[{len(bits)}]") in activities:
                bits.append(f"{pin}[{len(bits)}]")
            if not bits:
                counts["missing"] += 1
            for bit in bits:
                add("pins", f"{instance}/{bit}", (instance, bit))
                counts["pins"] += 1

    # Input ports
    for port, (direction, width) in netlist.ports.items():
        if direction != "input":
            continue
        for bit in ([f"{port}[{i}]" for i in range(width)] if width else [port]):
            if ("", bit) in activities:
                add("input_ports", bit, ("", bit))
                counts["ports"] += 1

    # OpenSTA's read_saif takes no '/' inside a name, and the flat netlist names most instances that way
    # (covariance/_123_). The activity is therefore set pin by pin, with density in transitions per ns.
    with open(path, "w") as tcl:
        tcl.write(f"# {saif}, {duration_ns:.0f} ns\n")
        tcl.write("proc annotate {kind names density duty} {\n"
                  "    set objects [get_[lindex [split $kind _] end] -quiet $names]\n"
                  "    if {[llength $objects] != [llength $names]} {\n"
                  "        error \"activity: [llength $objects] of [llength $names] $kind found\"\n"
                  "    }\n"
                  "    set_power_activity -$kind $objects -density $density -duty $duty\n"
                  "}\n")
        for (kind, density, duty), names in sorted(groups.items()):
            for start in range(0, len(names), 1000):
                listed = " ".join("{" + name + "}" for name in names[start:start + 1000])
                tcl.write(f"annotate {kind} {{{listed}}} {density} {duty}\n")
    return duration_ns, counts


# ============================================================================
# Power
# ============================================================================

def standard_cell_power(netlist, spef, activity, macros, work, name, threads):
    lines = [f"read_liberty {KIT}/lib/sg13g2_stdcell_{CORNER}.lib"]
    lines += [f"read_liberty {KIT}/lib/{macro}_{CORNER}.lib" for macro in macros]
    lines += [f"read_verilog {netlist}", "link_design rsp", "set ::env(RSP_MODE) func"]
    if spef:
        lines += ["set ::clock_tree_built 1", f"read_sdc {ROOT}/flow/rsp.sdc", f"read_spef {spef}"]
    else:
        lines.append(f"read_sdc {ROOT}/flow/rsp.sdc")
    lines += [f"source {activity}", "puts \"ANNOTATION begin\"", "report_activity_annotation",
              "puts \"ANNOTATION end\"", "report_power -digits 6"]
    script = os.path.join(work, f"power_{name}.tcl")
    with open(script, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    log_path = os.path.join(work, f"power_{name}.log")
    status, log = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script], 1800, log_path)
    errors = re.findall(r"^Error.*$", log, re.M)
    if status != 0 or errors:
        raise CheckError(f"sta stopped on {name} (exit {status}, see {log_path}): {(errors or ['no message'])[0]}")

    # Parasitics
    # write_verilog leaves out the antenna diodes that the SPEF still names, so only those warnings are expected
    spef_warnings = re.findall(r"^Warning 16\d\d: .*\.spef line \d+, (.*)$", log, re.M)
    foreign = [warning for warning in spef_warnings if "ANTENNA_" not in warning]
    if foreign:
        raise CheckError(f"SPEF does not match the netlist: {foreign[0]} ({len(foreign)} such warnings)")

    # Annotation
    if "ANNOTATION end" not in log:
        raise CheckError(f"no annotation report in {log_path}")
    origins = {}
    for line in log.split("ANNOTATION begin", 1)[1].split("ANNOTATION end", 1)[0].strip().splitlines():
        found = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if not found:
            raise CheckError(f"unparsed line in the annotation report of {name}: {line}")
        origins[found.group(1)] = int(found.group(2))
    if "unannotated" not in origins:
        raise CheckError(f"annotation report of {name} has no unannotated count")

    # Power groups
    table = re.search(r"^Group\s+Internal.*?^-+\n(.*?)^-+\n(Total.*?)\n", log, re.M | re.S)
    if not table:
        raise CheckError(f"no power table in {log_path}")
    rows = {}
    for line in (table.group(1) + table.group(2)).splitlines():
        found = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?$", line.strip())
        try:
            rows[found.group(1)] = [float(found.group(i)) for i in range(2, 6)]
        except (AttributeError, ValueError):
            raise CheckError(f"unparsed line in the power report of {name}: {line}")
    if sorted(rows) != sorted(GROUPS):
        raise CheckError(f"power report of {name} has the groups {', '.join(rows)}")
    return rows, origins


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rsp", "checks", "power"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--saif", nargs=2, metavar=("WORKLOAD", "IDLE"), help="read this activity, simulate nothing")
    parser.add_argument("--plant-fault", action="store_true", help="use the workload's activity for idle too")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    netlist_path = os.path.abspath(args.netlist)
    spef = os.path.abspath(args.spef) if args.spef else ""
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    try:
        # Inputs
        for tool in ("verilator", "yosys", "sta"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        if not os.path.isfile(netlist_path):
            raise CheckError(f"netlist {netlist_path} not found")
        if spef and not os.path.isfile(spef):
            raise CheckError(f"parasitics {spef} not found")
        netlist = Netlist(netlist_path, "rsp")
        macros = sorted({cell for cell, _ in netlist.instances.values() if cell.startswith("RM_IHPSG13")})
        for library in [f"sg13g2_stdcell_{CORNER}"] + [f"{macro}_{CORNER}" for macro in macros]:
            if not os.path.isfile(f"{KIT}/lib/{library}.lib"):
                raise CheckError(f"Liberty {KIT}/lib/{library}.lib not found")

        # Window and activity of each run
        if args.saif:
            dumps = dict(zip(RUNS, (os.path.abspath(path) for path in args.saif)))
            for dump in dumps.values():
                if not os.path.isfile(dump):
                    raise CheckError(f"SAIF {dump} not found")
        else:
            binary = build_bench(netlist_path, work, args.threads)
            print(f"bench built in {time.time() - started:.0f} s")
            windows = in_parallel(lambda test: simulate(binary, work, test), RUNS)
            for test in RUNS:
                start, end = windows[test]
                print(f"window {test:8s} {start} to {end} ns ({(end - start) / CLOCK_PERIOD_NS:.0f} clk cycles)")
            in_parallel(lambda test: simulate(binary, work, test, windows[test]), RUNS)
            dumps = {test: os.path.join(work, f"{test}.saif") for test in RUNS}
            print(f"both runs passed again with their SAIF dumps, {time.time() - started:.0f} s")
        if args.plant_fault:
            dumps["idle"] = dumps["workload"]
            print("fault planted: idle power read from the workload's activity")

        activities = {}
        for test in RUNS:
            activities[test] = os.path.join(work, f"{test}_activity.tcl")
            duration_ns, counts = activity_script(dumps[test], netlist, activities[test])
            print(f"activity {test:8s} {duration_ns / 1000:.1f} us, {counts['pins']} cell pins and {counts['ports']} "
                  f"input ports, {counts['missing']} connected pins not in the SAIF")

        # Power of each run
        results = in_parallel(lambda test: standard_cell_power(netlist_path, spef, activities[test], macros, work,
                                                               test, max(1, args.threads // 2)), RUNS)
        power = {}
        for test in RUNS:
            rows, origins = results[test]
            pins = sum(origins.values())
            annotated = pins - origins["unannotated"]
            print(f"{test:8s} annotated {annotated} of {pins} pins ({100 * annotated / pins:.1f}%, "
                  f"limit {100 * ANNOTATED_MIN:.0f}%)")
            if annotated < ANNOTATED_MIN * pins:
                raise CheckError(f"the {test} activity annotates {100 * annotated / pins:.1f}% of the pins, "
                                 f"below {100 * ANNOTATED_MIN:.0f}%")
            power[test] = sum(rows[group][3] for group in CELL_GROUPS)
            parts = ", ".join(f"{group.lower()} {1000 * rows[group][3]:.3f}" for group in CELL_GROUPS)
            leakage = sum(rows[group][2] for group in CELL_GROUPS)
            print(f"{test:8s} standard cells {1000 * power[test]:7.3f} mW ({parts}, of it leakage "
                  f"{1000 * leakage:.3f}), macros {1000 * rows['Macro'][3]:.3f} mW left out")
    except (CheckError, OSError) as error:
        print(f"FAIL power ratio: {error}")
        return 1

    if power["workload"] <= 0:
        print("FAIL power ratio: no workload power")
        return 1
    ratio = power["idle"] / power["workload"]
    parasitics = f"with {os.path.basename(spef)}" if spef else "without parasitics"
    verdict = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    print(f"{verdict} power ratio: idle/workload {100 * ratio:.1f}% (limit {100 * RATIO_LIMIT:.0f}%), {CORNER}, "
          f"{os.path.basename(netlist_path)} {parasitics}, {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
