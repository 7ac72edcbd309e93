#!/usr/bin/env python3
# ============================================================================
# check_scan_budget.py : Scan port budgets against the interface
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORTS = ("scan_en", "scan_in", "scan_out")


def fail(message):
    print(f"FAIL scan budget: {message}")
    sys.exit(1)


# ============================================================================
# Interface table
# ============================================================================

def interface_budgets(path):
    """Budget, direction and mode of each scan port from the port table."""
    budgets = {}
    for line in open(path):
        match = re.match(r"``(\w+)``\s+(in|out)\s+\S+\s+.*?\s(\d+(?:\.\d+)?) ns (in|out), (\w+)", line)
        if match and match.group(1) in PORTS:
            budgets[match.group(1)] = (float(match.group(3)), match.group(4), match.group(5))
    for port in PORTS:
        if port not in budgets:
            fail(f"{path} gives no budget for {port}")
    return budgets


# ============================================================================
# Sign-off port entries
# ============================================================================

def signoff_budget(path, port, direction, mode):
    """Largest delay of the first port entry that matches the port and mode."""
    config = tomllib.load(open(path, "rb"))
    key = "input_ns" if direction == "in" else "output_ns"
    for entry in config.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]) or not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        if key not in entry:
            continue
        return float(entry[key][1])
    fail(f"{path} has no {key} entry for {port} in mode {mode}")


# ============================================================================
# Constraints as read
# ============================================================================

SESSION = """
read_liberty {liberty}
read_db {odb}
set ::env(RSP_MODE) {mode}
cd {root}
source {constraints}
write_sdc -no_timestamp {sdc}
puts "scan_en checks: [llength [find_timing_paths -from [get_ports scan_en] -path_delay min_max -group_path_count 1]]"
"""


def read_constraints(odb, constraints, mode, work):
    liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    sdc = os.path.join(work, f"{mode}.sdc")
    script = os.path.join(work, f"{mode}.tcl")
    with open(script, "w") as file:
        file.write(SESSION.format(liberty=liberty, odb=os.path.abspath(odb), mode=mode, root=ROOT,
                                  constraints=os.path.abspath(constraints), sdc=sdc))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=600)
    log = result.stdout + result.stderr
    open(os.path.join(work, f"{mode}.log"), "w").write(log)
    if result.returncode != 0 or not os.path.exists(sdc):
        fail(f"openroad stopped reading the {mode} constraints (exit {result.returncode}), see {work}/{mode}.log")
    match = re.search(r"^scan_en checks: (\d+)$", log, re.M)
    if not match:
        fail(f"no count of scan_en paths in {work}/{mode}.log")
    text = open(sdc).read().replace("\\\n", " ")
    return text, int(match.group(1))


def port_delays(text, port):
    """{(kind, clock, side): value} of every delay on the port or its bits."""
    delays = {}
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay\s+(\S+)\s+(.*)$", line)
        if not match:
            continue
        kind, value, rest = match.groups()
        ports = re.search(r"\[get_ports \{?(.*?)\}?\]\s*$", rest)
        clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", rest)
        if not ports or not clock:
            continue
        names = [name.replace("\\", "") for name in ports.group(1).split()]
        if not any(name == port or name.startswith(port + "[") for name in names):
            continue
        sides = [side for side in ("max", "min") if re.search(rf"(^|\s)-{side}(\s|$)", rest)] or ["max", "min"]
        for side in sides:
            delays[(kind, clock.group(1), side)] = float(value)
    return delays


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/rsp.toml"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow/rsp.sdc"))
    parser.add_argument("--work")
    args = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    for path in (args.odb, args.sdc, args.interface, args.config):
        if not os.path.exists(path):
            fail(f"{path} not found")
    work = args.work or tempfile.mkdtemp(prefix="scan_budget.")
    os.makedirs(work, exist_ok=True)

    budgets = interface_budgets(args.interface)
    modes = {mode for _, _, mode in budgets.values()}
    constraints = {mode: read_constraints(args.odb, args.sdc, mode, work) for mode in sorted(modes)}

    problems = []
    for port, (budget, direction, mode) in budgets.items():
        configured = signoff_budget(args.config, port, direction, mode)
        if configured != budget:
            problems.append(f"{port}: sign-off times {configured:g} ns in mode {mode}, the interface sets {budget:g} ns")
        text, scan_en_paths = constraints[mode]
        kind = "input" if direction == "in" else "output"
        delays = port_delays(text, port)
        clocks = sorted({clock for (found, clock, _) in delays if found == kind})
        if not clocks:
            problems.append(f"{port}: no {kind} delay in mode {mode}")
        for clock in clocks:
            for side, expected in (("max", budget), ("min", 0.0)):
                value = delays.get((kind, clock, side))
                if value is None or abs(value - expected) > 1e-6:
                    problems.append(f"{port}: {kind} delay -{side} on {clock} is {value} in mode {mode}, expected {expected:g}")
        if port == "scan_en":
            if re.search(r"set_case_analysis\s+\S+\s+.*\bscan_en\b", text):
                problems.append(f"scan_en is held constant by case analysis in mode {mode}")
            if set(clocks) != {"clk", "hclk"}:
                problems.append(f"scan_en is timed against {', '.join(clocks) or 'no clock'} in mode {mode}, expected clk and hclk")
            if scan_en_paths == 0:
                problems.append(f"scan_en reaches no timing check in mode {mode}")
        print(f"{port}: interface {budget:g} ns {direction}, sign-off {configured:g} ns, "
              f"SDC on {', '.join(clocks) or 'no clock'} in mode {mode}")

    for problem in problems:
        print(f"FAIL scan budget: {problem}")
    if problems:
        sys.exit(1)
    print("PASS scan budget: scan_en, scan_in and scan_out are timed at the interface's budget in the shift mode")


if __name__ == "__main__":
    main()
