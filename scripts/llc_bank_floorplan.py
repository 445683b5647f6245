#!/usr/bin/env python3

import argparse
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_INSET = 1.08            # die edge to core, room for the edge pins
TAP_DISTANCE = 25.0
TRACK = 0.048                # M4, where the SRAM pins lie

# The slice holds four columns of banks with three 10 um channels and 5 um
# edges across, and two rows of banks around a 100 um spine with 13 um edges
# up and down, in a 2.5:1 outline.
SLICE_ASPECT = 2.5
SLICE_EXTRA_WIDTH = 3 * 10.0 + 2 * 5.0
SLICE_EXTRA_HEIGHT = 100.0 + 2 * 13.0

SPINE_STRIP = 14.0           # pipeline and queue rows along the spine edge
BACK_GAP = 2.16              # between the backs of two macro pairs
TAG_CHANNEL = 40.0           # compare logic, and the far row's centre lines on their way south
COUNTER_GAP = 10.0           # counter logic between tag and counter macros


def snap(value, grid):
    return round(value / grid) * grid


def parse_macro(text):
    master, width, height, count = text.split(":")
    return master, float(width), float(height), int(count)


def bank_width(height):
    return (SLICE_ASPECT * (2 * height + SLICE_EXTRA_HEIGHT) - SLICE_EXTRA_WIDTH) / 4


def derive_outline(fixed_area, utilization):
    def core_area(height):
        width = bank_width(height)
        return width, (width - 2 * CORE_INSET) * (height - 2 * CORE_INSET)

    low, high = 20.0, 2000.0
    for _ in range(100):
        height = (low + high) / 2
        _, area = core_area(height)
        taps = tap_area_estimate(height)
        if (fixed_area + taps) / area > utilization:
            low = height
        else:
            high = height
    width, _ = core_area(high)
    # The core's north edge must lie on an M4 track, so that macros flush
    # with it keep their pins on track. From a core that starts 1.08 um up,
    # that takes a row count of 4 modulo 8.
    rows = round((high - 2 * CORE_INSET) / ROW_HEIGHT)
    rows += (4 - rows) % 8
    return snap(width, 8 * SITE_WIDTH), 2 * CORE_INSET + rows * ROW_HEIGHT


def tap_area_estimate(height):
    rows = (height - 2 * CORE_INSET) / ROW_HEIGHT
    # Taps every 25 um in alternate rows, and end caps on each row segment.
    return rows * (bank_width(height) / TAP_DISTANCE / 2 + 6) * 2 * SITE_WIDTH * ROW_HEIGHT


def main():
    parser = argparse.ArgumentParser(description="Bank outline and macro slots for the flow hooks")
    parser.add_argument("--cell-area", type=float, required=True, help="standard cells, um2")
    parser.add_argument("--flops", type=int, required=True)
    parser.add_argument("--scan-area", type=float, required=True,
                        help="added area of one scan flop over a plain one, um2")
    parser.add_argument("--growth", type=float, default=1.0,
                        help="expected cell area after placement repair over the scan netlist")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--macro", type=parse_macro, action="append", required=True,
                        help="MASTER:WIDTH:HEIGHT:COUNT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = {master: (width, height, count) for master, width, height, count in args.macro}
    expected = {"fakeram_256x128": 8, "fakeram_256x64": 2, "fakeram7_64x256": 2, "fakeregfile_64x64": 1}
    for master, count in expected.items():
        if master not in macros or macros[master][2] != count:
            sys.exit(f"error: expected {count} of {master}, found {macros.get(master, (0, 0, 0))[2]}")

    # OUTLINE
    macro_area = sum(width * height * count for width, height, count in macros.values())
    cell_area = (args.cell_area + args.flops * args.scan_area) * args.growth
    die_width, die_height = derive_outline(macro_area + cell_area, args.utilization)
    core = (CORE_INSET, CORE_INSET, die_width - CORE_INSET, die_height - CORE_INSET)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    taps = tap_area_estimate(die_height)
    utilization = (macro_area + cell_area + taps) / core_area

    # FAR EDGE ROW
    # Five mirrored pairs, pins facing a channel inside each pair. A pair
    # holds the same 128 bits of both groups (ranks k and k + 4), so that the
    # group select and the write data stay under their pair and no line has
    # to cross a macro on M6. The check pair sits in the middle.
    data_width, data_height, _ = macros["fakeram_256x128"]
    check_width, check_height, _ = macros["fakeram_256x64"]
    row_width = core[2] - core[0]
    channel = (row_width - 8 * data_width - 2 * check_width - 4 * BACK_GAP) / 5
    if channel < 12.0:
        sys.exit(f"error: {channel:.1f} um channels in the far edge row leave no room for hold buffers")
    pairs = [("fakeram_256x128", 0, 4), ("fakeram_256x128", 1, 5), ("fakeram_256x64", 0, 1),
             ("fakeram_256x128", 2, 6), ("fakeram_256x128", 3, 7)]
    slots = []
    x = core[0]
    for master, west, east in pairs:
        width, height, _ = macros[master]
        slots.append((master, west, x, core[3] - height, "MY"))
        slots.append((master, east, x + width + channel, core[3] - height, "R0"))
        x += 2 * width + channel + BACK_GAP

    # MID-BANK
    # Tag pair around the bank's centre line, pins facing the compare logic,
    # and the counter file to the east of it with its pins facing east.
    tag_width, tag_height, _ = macros["fakeram7_64x256"]
    counter_width, counter_height, _ = macros["fakeregfile_64x64"]
    free_bottom = core[1] + SPINE_STRIP
    free_top = core[3] - data_height
    if free_top - free_bottom < tag_height + 4.0:
        sys.exit(f"error: {free_top - free_bottom:.1f} um between the spine strip and the far row "
                 f"cannot hold the {tag_height} um tag macros")
    tag_y = snap((free_bottom + free_top - tag_height) / 2, TRACK)
    centre = (core[0] + core[2]) / 2
    tag_west = centre - TAG_CHANNEL / 2 - tag_width
    tag_east = centre + TAG_CHANNEL / 2
    slots.append(("fakeram7_64x256", 0, tag_west, tag_y, "MY"))
    slots.append(("fakeram7_64x256", 1, tag_east, tag_y, "R0"))
    slots.append(("fakeregfile_64x64", 0, tag_east + tag_width + COUNTER_GAP, tag_y, "MY"))

    # OUTPUT
    with open(args.out, "w") as out:
        out.write(f"set ::llc_floorplan(die) {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write("set ::llc_floorplan(core) {%.3f %.3f %.3f %.3f}\n" % core)
        out.write(f"set ::llc_floorplan(channel) {channel:.3f}\n")
        out.write("set ::llc_floorplan(slots) {\n")
        for master, index, slot_x, slot_y, orient in slots:
            out.write(f"  {{{master} {index} {slot_x:.3f} {slot_y:.3f} {orient}}}\n")
        out.write("}\n")

    print(f"macros {macro_area:.0f} um2, cells {cell_area:.0f} um2 "
          f"({args.cell_area:.0f} synthesized, {args.flops} flops to scan, growth {args.growth}), "
          f"taps about {taps:.0f} um2")
    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_area:.0f} um2, "
          f"utilization {100 * utilization:.1f}%, far row channels {channel:.2f} um")


if __name__ == "__main__":
    main()
