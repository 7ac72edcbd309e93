#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : Idle-to-load standard-cell power ratio
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import KIT, ROOT, CheckError, liberty_models

RATIO_LIMIT = 0.15
RUNS = ("workload", "idle")
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")
BENCH = ["tb/rsp_tb_pkg.sv", "tb/rsp_tb_macro_monitor.sv"] + sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv"))) \
    + ["tb/rsp_tb.sv"]


def run(command, timeout, **options):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT, **options)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# Power window
# ============================================================================

def rtl_windows(work, threads):
    """Window of each run from the RTL bench, whose cycles the netlist repeats."""
    build = os.path.join(work, "rtl")
    rtl = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))) + [os.path.join(ROOT, "scripts", "cell_models.v")]
    status, log = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
                       "rsp_tb", "--Mdir", build, "-j", str(threads), "--build-jobs", str(threads)] + rtl + BENCH, 3600)
    if status != 0:
        raise CheckError("verilator could not build the RTL bench: " + log.strip()[-600:])
    windows = {}
    for test in RUNS:
        status, log = run([os.path.join(build, "Vrsp_tb"), f"+test={test}"], 1800)
        found = {name: int(value) for name, value in re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\d+)$", log, re.M)}
        if len(found) != 2:
            raise CheckError(f"RTL run {test} printed no power window (exit {status}): {log.strip()[-300:]}")
        windows[test] = (found["power_from_ns"], found["power_to_ns"])
        print(f"window {test}: {windows[test][0]} to {windows[test][1]} ns")
    return windows


# ============================================================================
# Netlist activity
# ============================================================================

def netlist_activity(netlist, work, windows, threads):
    build = os.path.join(work, "netlist")
    models, _ = liberty_models(work)
    status, log = run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "--top-module", "rsp_tb", "--Mdir", build, "-j", str(threads), "--build-jobs",
                       str(threads), os.path.join(ROOT, "scripts", "power_main.cpp")] + BENCH + [netlist] + models, 7200)
    if status != 0:
        raise CheckError("verilator could not build the netlist bench: " + log.strip()[-600:])
    dumps = {}
    for test in RUNS:
        dumps[test] = os.path.join(work, f"{test}.saif")
        start, end = windows[test]
        status, log = run([os.path.join(build, "Vrsp_tb"), f"+test={test}", f"+power_from_ns={start}",
                           f"+power_to_ns={end}", f"+saif={dumps[test]}"], 7200)
        if status != 0 or not os.path.isfile(dumps[test]):
            raise CheckError(f"netlist run {test} failed (exit {status}): {log.strip()[-400:]}")
        print(f"activity {test}: {dumps[test]}")
    return dumps


# ============================================================================
# Power
# ============================================================================

def standard_cell_power(netlist, spef, saif, work, name):
    script = os.path.join(work, f"power_{name}.tcl")
    lines = [f"read_liberty {KIT}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    macro_libs = os.path.join(ROOT, "build", "rsp", "macro_libs")
    for macro in MACROS:
        lines.append(f"read_liberty {macro_libs}/{macro}_typ_1p20V_25C.lib")
    lines += [f"read_verilog {netlist}", "link_design rsp", "set ::env(RSP_MODE) func",
              f"read_sdc {ROOT}/flow/rsp.sdc"]
    if spef:
        lines += ["set_propagated_clock [all_clocks]", f"read_spef {spef}"]
    lines += [f"read_saif -scope TOP/rsp_tb/dut {saif}", "report_power", "exit"]
    with open(script, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    status, log = run(["sta", "-no_init", "-no_splash", "-threads", "1", script], 3600)
    with open(os.path.join(work, f"power_{name}.log"), "w") as saved:
        saved.write(log)
    rows = {}
    for group, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", log, re.M):
        rows[group] = float(total)
    if status != 0 or any(group not in rows for group in ("Sequential", "Combinational", "Clock", "Macro", "Total")):
        raise CheckError(f"report_power for {name} unreadable (exit {status}): {log.strip()[-400:]}")
    return rows["Sequential"] + rows["Combinational"] + rows["Clock"], rows, log


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=None)
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rsp", "checks", "power"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant-fault", action="store_true", help="use the workload's activity for idle too")
    args = parser.parse_args()

    final = os.path.join(ROOT, "build", "rsp", "results", "6_final.v")
    netlist = args.netlist or (final if os.path.isfile(final) else os.path.join(ROOT, "build", "rsp", "results", "1_2_yosys.v"))
    estimate = not args.spef
    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.isfile(netlist):
            raise CheckError(f"netlist {netlist} not found")
        if args.spef and not os.path.isfile(args.spef):
            raise CheckError(f"parasitics {args.spef} not found")
        windows = rtl_windows(args.work, args.threads)
        dumps = netlist_activity(os.path.abspath(netlist), args.work, windows, args.threads)
        if args.plant_fault:
            dumps["idle"] = dumps["workload"]
            print("fault planted: idle power read from the workload's activity")
        power = {}
        for test in RUNS:
            power[test], rows, _ = standard_cell_power(os.path.abspath(netlist), args.spef, dumps[test], args.work, test)
            print(f"{test:8s}  standard cells {1000 * power[test]:8.3f} mW  (sequential {1000 * rows['Sequential']:.3f}, "
                  f"combinational {1000 * rows['Combinational']:.3f}, clock {1000 * rows['Clock']:.3f}; "
                  f"macros {1000 * rows['Macro']:.3f} left out)")
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL power ratio: {error}")
        return 1

    if power["workload"] <= 0:
        print("FAIL power ratio: no workload power")
        return 1
    ratio = power["idle"] / power["workload"]
    label = " (estimate: synthesized netlist, no parasitics)" if estimate else ""
    verdict = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    print(f"{verdict} power ratio: idle/workload {100 * ratio:.1f}% (limit {100 * RATIO_LIMIT:.0f}%), typical corner, "
          f"{os.path.basename(netlist)}{label}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
