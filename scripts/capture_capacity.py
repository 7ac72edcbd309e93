#!/usr/bin/env python3
# ============================================================================
# capture_capacity.py : How many capture flops fit within reach of A_DOUT
# ============================================================================

# For each SRAM view, the A_DOUT pin centres come from the kit's LEF. A flop counts when
# its centre lies within the reach of some pin and the flop stays outside the halo. Rows
# start at the halo, as if the rows were snapped there, so the figure is an upper bound:
# it ignores row snapping, every other cell and the routing to the pins on the same edge.

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

ROW_HEIGHT = 3.78


def capacity(xs, halo, reach, width):
    total = 0
    row = 0
    while True:
        y = halo + ROW_HEIGHT / 2 + row * ROW_HEIGHT
        if y > reach:
            return total
        half = math.sqrt(reach ** 2 - y ** 2)
        merged = []
        for low, high in sorted((x - half, x + half) for x in xs):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        total += sum(int((high - low) // width) + 1 for low, high in merged)
        row += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--halo", type=float, default=check_floorplan.HALO)
    parser.add_argument("--reach", type=float, default=check_floorplan.CAPTURE_REACH)
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "lef"))
    args = parser.parse_args()
    masters = sorted(set(check_floorplan.MACROS.values()))
    lefs = [os.path.join(args.platform, "sg13g2_stdcell.lef")] + [os.path.join(args.platform, f"{m}.lef") for m in masters]
    try:
        sizes, _ = check_floorplan.read_lef(lefs)
        pins = check_floorplan.read_pin_centres(lefs[1:], "A_DOUT")
    except OSError as error:
        sys.exit(f"FAIL capture capacity: {error}")
    if args.flop not in sizes:
        sys.exit(f"FAIL capture capacity: no {args.flop} in {lefs[0]}")
    width = sizes[args.flop][0]
    for master in masters:
        xs = [x for x, _ in pins.get(master, {}).values()]
        if not xs:
            sys.exit(f"FAIL capture capacity: no A_DOUT pins in the LEF of {master}")
        fit = capacity(xs, args.halo, args.reach, width)
        print(f"{master}: {len(xs)} A_DOUT pins, at most {fit} flops of {width} um within {args.reach:.0f} um"
              f" outside a {args.halo:.0f} um halo; one a bit needs {len(xs)}, two {2 * len(xs)}, four {4 * len(xs)}")


if __name__ == "__main__":
    main()
