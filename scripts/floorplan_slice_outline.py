#!/usr/bin/env python3
import math
import re
import sys

SIDE_MARGIN = 5.0  # west and east of the outer columns
ASPECT = 2.5
CORE_INSET = 1.08  # four rows
SITE_X = 0.054
ROW_Y = 0.27
MIN_SPINE = 90.0


def main():
    lef_path = sys.argv[1]
    channel = float(sys.argv[2])  # between bank columns
    edge_margin = float(sys.argv[3])  # north and south of the bank rows
    with open(lef_path) as lef:
        text = lef.read()
    macro = text[text.index("MACRO llc_bank"):]
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro)
    if match is None:
        sys.exit(f"{lef_path}: no SIZE for llc_bank")
    width, height = float(match.group(1)), float(match.group(2))

    # Four columns and their channels set the width, and the 2.5:1 outline
    # sets the height. The spine takes what the two bank rows leave.
    die_width = math.ceil((4 * width + 3 * channel + 2 * SIDE_MARGIN) / SITE_X) * SITE_X
    die_height = math.ceil(die_width / ASPECT / ROW_Y) * ROW_Y
    spine = die_height - 2 * height - 2 * edge_margin
    if spine < MIN_SPINE:
        sys.exit(f"banks of {width} x {height} um leave a spine of {spine:.1f} um")

    print(f"0 0 {die_width:.3f} {die_height:.3f} "
          f"{CORE_INSET:.3f} {CORE_INSET:.3f} {die_width - CORE_INSET:.3f} {die_height - CORE_INSET:.3f} "
          f"{spine:.2f}")


if __name__ == "__main__":
    main()
