#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : Scan chain trace and shift simulation
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ROOT, CheckError, Netlist, liberty_models, sram_models

CHAIN_LIMIT = 700
SHIFT_PERIOD_NS = 50
CLOCK_PORTS = ("clk", "hclk")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlymux)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+")


# ============================================================================
# Netlist
# ============================================================================

def placed_netlist(database, work):
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write the netlist of {database}: {result.stdout[-400:]}")
    return netlist


def chain_loads(netlist, net):
    """Scan inputs and ports reached from a net through buffers."""
    found = []
    pending = [netlist.net(net)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                found.append(("port", pin))
                continue
            cell, pins = netlist.instances[instance]
            if pin == "SCD":
                found.append(("flop", instance))
            elif BUFFER.fullmatch(cell) and pin == "A":
                pending.append(netlist.net(pins["X"]))
    return found


def clock_domain(netlist, instance, cache):
    """Clock port behind a flop's CLK pin, through buffers, inverters and clock gates."""
    net = netlist.net(netlist.instances[instance][1]["CLK"])
    path = []
    while True:
        if net in cache:
            domain = cache[net]
            break
        if net in CLOCK_PORTS:
            domain = net
            break
        path.append(net)
        driver = netlist.driver.get(net)
        if driver is None:
            domain = f"undriven net {net}"
            break
        cell, pins = netlist.instances[driver[0]]
        if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            net = netlist.net(pins["A"])
        elif CLOCK_GATE.fullmatch(cell):
            net = netlist.net(pins["CLK"])
        else:
            domain = f"{cell} {driver[0]}"
            break
    for step in path:
        cache[step] = domain
    return domain


def trace_chains(netlist):
    count = netlist.ports.get("scan_in", (None, 0))[1]
    if count == 0 or netlist.ports.get("scan_out", (None, 0))[1] != count:
        raise CheckError("netlist has no scan_in and scan_out buses of equal width")
    problems = []
    chains = []
    cache = {}
    for index in range(count):
        flops = []
        net = f"scan_in[{index}]"
        while True:
            found = chain_loads(netlist, net)
            if len(found) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name in found) or "nothing"
                problems.append(f"chain {index}: after {len(flops)} flops the chain reaches {places}")
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends at {name}")
                break
            if name in flops or len(flops) > 100 * CHAIN_LIMIT:
                problems.append(f"chain {index}: loops at {name}")
                break
            flops.append(name)
            net = netlist.instances[name][1]["Q"]
        domains = sorted({clock_domain(netlist, flop, cache) for flop in flops})
        chains.append((flops, domains))

    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    chained = {flop for flops, _ in chains for flop in flops}
    return chains, sorted(scan_flops - chained), problems


# ============================================================================
# Shift simulation
# ============================================================================

def pattern(index, count):
    """0011 repeated, then a walking one placed by chain index so that crossed chains differ."""
    field = count + 8
    return "0011" * 16 + "0" * index + "1" + "0" * (field - index - 1)


def write_bench(path, netlist, lengths):
    count = len(lengths)
    patterns = [pattern(i, count) for i in range(count)]
    width = len(patterns[0])
    cycles = max(lengths) + width + 2
    inputs = [(name, w) for name, (kind, w) in netlist.ports.items() if kind == "input"]
    outputs = [(name, w) for name, (kind, w) in netlist.ports.items() if kind == "output"]

    lines = ["module scan_shift_tb;", ""]
    for name, w in inputs + outputs:
        lines.append(f"    logic {f'[{w - 1}:0] ' if w else ''}{name};")
    lines += ["", "    rsp dut ("]
    lines.append(",\n".join(f"        .{name} ({name})" for name, _ in inputs + outputs))
    lines += ["    );", ""]
    lines.append(f"    localparam int CHAINS = {count};")
    lines.append(f"    localparam int WIDTH = {width};")
    lines.append(f"    localparam int CYCLES = {cycles};")
    lines.append(f"    int length [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};")
    lines.append(f"    logic [WIDTH-1:0] stream [CHAINS] = '{{{', '.join(f'{width}' + chr(39) + 'b' + p[::-1] for p in patterns)}}};")
    lines.append("    int errors [CHAINS];")
    lines.append("    int compared [CHAINS];")
    lines.append("")
    lines.append("    initial begin")
    for name, w in inputs:
        value = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1"}.get(name, "'0")
        lines.append(f"        {name} = {value};")
    lines.append(f"""
        for (int k = 0; k <= CYCLES; k++) begin
            for (int i = 0; i < CHAINS; i++) begin
                if (k >= length[i] && k - length[i] < WIDTH) begin
                    compared[i]++;
                    if (scan_out[i] !== stream[i][k - length[i]]) begin
                        if (errors[i] < 4) $display("MISMATCH chain %0d bit %0d: scan_out %b, expected %b", i, k - length[i], scan_out[i], stream[i][k - length[i]]);
                        errors[i]++;
                    end
                end
                scan_in[i] = k < WIDTH ? stream[i][k] : 1'b0;
            end
            #{SHIFT_PERIOD_NS / 2};
            clk = 1'b1;
            hclk = 1'b1;
            #{SHIFT_PERIOD_NS / 2};
            clk = 1'b0;
            hclk = 1'b0;
        end
        for (int i = 0; i < CHAINS; i++) begin
            $display("CHAIN %0d compared %0d errors %0d", i, compared[i], errors[i]);
        end
        $finish;
    end
""")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def plant_fault(netlist, flop, work):
    """Copy of the netlist with one flop's scan enable tied low."""
    text = open(netlist.path).read()
    start = re.search(r"\s(\\)?" + re.escape(flop) + r"\s", text).end()
    enable = re.compile(r"\.SCE\(\s*(\\\S+|[^()]*?)\s*\)").search(text, start)
    path = os.path.join(work, "faulty.v")
    with open(path, "w") as faulty:
        faulty.write(text[:enable.start()] + ".SCE(1'b0)" + text[enable.end():])
    netlist.path = path
    print(f"fault planted: SCE of {flop} tied low")


def simulate(netlist, lengths, work, threads):
    models, _ = liberty_models(work)
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, netlist, lengths)
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               "scan_shift_tb", "--Mdir", build, "-j", str(threads), "--build-jobs", str(threads),
               "-O1", "+define+FUNCTIONAL", bench, netlist.path] + models + sram_models()
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    if result.returncode != 0:
        raise CheckError("verilator build failed: " + (result.stderr or result.stdout).strip()[-800:])
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb")], capture_output=True, text=True, timeout=3600)
    print(result.stdout.strip()[-4000:])
    if result.returncode != 0:
        raise CheckError(f"simulation ended with code {result.returncode}: {result.stderr.strip()[-400:]}")
    figures = {int(i): (int(c), int(e)) for i, c, e in
               re.findall(r"^CHAIN (\d+) compared (\d+) errors (\d+)$", result.stdout, re.M)}
    if len(figures) != len(lengths):
        raise CheckError(f"simulation reported {len(figures)} of {len(lengths)} chains")
    return figures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="flat netlist with stitched chains")
    parser.add_argument("--odb", help="database to write the netlist from, when no netlist is given")
    parser.add_argument("--work", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant-fault", action="store_true", help="tie one flop's SCE low to see the check fail")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="scan_shift_")
    os.makedirs(work, exist_ok=True)
    try:
        if args.netlist:
            path = args.netlist
        elif args.odb:
            if not os.path.isfile(args.odb):
                raise CheckError(f"database {args.odb} not found")
            path = placed_netlist(os.path.abspath(args.odb), work)
        else:
            raise CheckError("give --netlist or --odb")
        netlist = Netlist(path, "rsp")
        _, outputs = liberty_models(work)
        netlist.index(lambda cell: outputs.get(cell, {"A_DOUT"}))

        # Chains from the netlist
        chains, unchained, problems = trace_chains(netlist)
        failed = list(problems)
        for index, (flops, domains) in enumerate(chains):
            print(f"chain {index:2d}  {'/'.join(domains) or '-':5s}  {len(flops):4d} flops")
            if len(flops) > CHAIN_LIMIT:
                failed.append(f"chain {index}: {len(flops)} flops, above {CHAIN_LIMIT}")
            if len(domains) != 1 or domains[0] not in CLOCK_PORTS:
                failed.append(f"chain {index}: clocked from {', '.join(domains) or 'nothing'}")
        if unchained:
            failed.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
        if failed:
            for problem in failed:
                print(problem)
            longest = max((len(flops) for flops, _ in chains), default=0)
            print(f"FAIL scan chains: {len(failed)} faults, {len(chains)} chains, longest {longest} flops")
            return 1

        # Flush every chain
        lengths = [len(flops) for flops, _ in chains]
        if args.plant_fault:
            plant_fault(netlist, chains[0][0][lengths[0] // 2], work)
        figures = simulate(netlist, lengths, work, args.threads)
        bad = [i for i, (compared, errors) in figures.items() if errors or compared != len(pattern(i, len(lengths)))]
        total = sum(lengths)
        if bad:
            print(f"FAIL scan shift: chains {', '.join(map(str, bad))} corrupt the pattern "
                  f"({len(lengths)} chains, {total} flops, {os.path.basename(path)})")
            return 1
        print(f"PASS scan shift: {len(lengths)} chains, {total} flops, longest {max(lengths)} flops "
              f"(limit {CHAIN_LIMIT}), one clock each, pattern intact at {1000 // SHIFT_PERIOD_NS} MHz "
              f"({os.path.basename(path)})")
        return 0
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
