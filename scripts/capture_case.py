#!/usr/bin/env python3
# ============================================================================
# capture_case.py : Cut DEF of the SRAM read capture nets
# ============================================================================

import argparse
import re
import sys

MACRO = re.compile(r"^\\?[a-z_0-9]+[./]macro$")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"capture_case: no {section} section")
    return [" ".join(part.split()) for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF (3_place.def)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", default="history2:20", help="SRAM and A_DOUT bit whose first flop is moved")
    parser.add_argument("--distance", type=float, default=200.0, help="move east along its row, um")
    parser.add_argument("--buffer", default="history3:7", help="SRAM and A_DOUT bit that gets a buffer")
    args = parser.parse_args()

    text = open(args.placed).read()
    header = re.search(r"^(VERSION.*?)^ROW ", text, re.S | re.M)
    if not header:
        sys.exit("capture_case: no header ahead of the rows")
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for line in statements(text, "COMPONENTS"):
        words = line.split()
        components[words[1]] = words

    # Nets of every A_DOUT pin, with the connections only
    nets = {}
    for line in statements(text, "NETS"):
        connections = line.split(" + ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        if any(MACRO.match(comp) and pin.startswith("A_DOUT") for comp, pin in pins):
            nets[connections.split()[1]] = pins
    if not nets:
        sys.exit("capture_case: no A_DOUT nets")
    keep = {name for name, words in components.items() if MACRO.match(name)}
    keep |= {comp for pins in nets.values() for comp, _ in pins if comp != "PIN"}

    # Far flop
    owner, bit = args.move.split(":")
    target = next(pins for pins in nets.values() if (f"{owner}/macro", f"A_DOUT[{bit}]") in pins)
    flop = next(comp for comp, pin in target if pin == "D")
    words = components[flop]
    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
    words[at + 2] = str(int(words[at + 2]) + round(args.distance * scale))

    # Buffer between pin and flops
    owner, bit = args.buffer.split(":")
    name = next(net for net, pins in nets.items() if (f"{owner}/macro", f"A_DOUT[{bit}]") in pins)
    driver = (f"{owner}/macro", f"A_DOUT[{bit}]")
    loads = [entry for entry in nets[name] if entry != driver]
    first = components[loads[0][0]]
    at = first.index("PLACED") if "PLACED" in first else first.index("FIXED")
    components["capture_bad_buffer"] = ["-", "capture_bad_buffer", "sg13g2_buf_1", "+", "PLACED",
                                        "(", first[at + 2], first[at + 3], ")", "N"]
    keep.add("capture_bad_buffer")
    nets[name] = [driver, ("capture_bad_buffer", "A")]
    nets[name + "_buffered"] = [("capture_bad_buffer", "X")] + loads

    with open(args.out, "w") as out:
        out.write(header.group(1))
        out.write(f"COMPONENTS {len(keep)} ;\n")
        for comp in sorted(keep):
            out.write("    " + " ".join(components[comp]) + " ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net in sorted(nets):
            out.write(f"    - {net} " + " ".join(f"( {c} {p} )" for c, p in nets[net]) + " + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"capture_case: {len(keep)} components, {len(nets)} nets, {flop} moved, buffer on {name}")


if __name__ == "__main__":
    main()
