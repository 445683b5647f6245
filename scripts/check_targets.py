#!/usr/bin/env python3
# Run as: scripts/check_targets.py --level llc_slice [--odb FILE.odb] [--slvt-limit 32]

import argparse
import os
import re
import sys

# Only OpenROAD's own interpreter has odb, so a plain Python starts it.
try:
    import odb
except ImportError:
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    except OSError as error:
        sys.exit("check_targets: cannot start openroad: %s" % error)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
ASPECT_RATIO = 2.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 25.0
KEEPOUT_X_FRACTION = 0.30
KEEPOUT_LAYERS = ["M%d" % number for number in range(1, 8)]
KEEPOUT_TOLERANCE_UM = 0.5
CHANNEL_UM = 12.0
SLVT_PERCENT = 32.0
BANK_CHAINS = 56
BANKS = 8
SYNC_FIRST_STAGE = re.compile(r"u_sync\.stage_1\b")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PIN_SIDES = [("req_", "north"), ("rsp_", "north"), ("mem_", "south")]


class Report:
    def __init__(self):
        self.misses = []

    def result(self, item, passed, figure):
        print("%-4s %-26s %s" % ("PASS" if passed else "FAIL", item, figure))
        if not passed:
            self.misses.append("%s: %s" % (item, figure))

    def aside(self, item, text):
        print("%-4s %-26s %s" % ("--", item, text))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def union_area(boxes):
    # Exact area of a union of rectangles, over compressed x and y.
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


# UTILIZATION
# Standard cells (taps and ties included, fillers and decaps not) and
# macros over the core, as the plan sizes the partition and as the flow
# reports it. The share of the free rows is printed beside it.
def check_utilization(block, settings, report):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * unit
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * unit
    blocked = []
    cells = 0.0
    macro_area = 0.0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            macros += 1
            macro_area += microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())
            blocked.append((max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                            min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax())))
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if core_area <= 0:
        report.result("utilization", False, "no core area")
        return
    utilization = 100.0 * (cells + macro_area) / core_area
    report.result("utilization", abs(utilization - floorplan.UTILIZATION) <= floorplan.UTILIZATION_TOLERANCE,
                  "%.1f%% = (%.0f um2 of cells + %.0f um2 of %d macros) / %.0f um2 core (target %.0f%% +- %.0f)"
                  % (utilization, cells, macro_area, macros, core_area,
                     floorplan.UTILIZATION, floorplan.UTILIZATION_TOLERANCE))
    free_area = core_area - union_area(blocked) / unit / unit
    report.aside("cells over free core", "%.1f%% of %.0f um2 outside the macros and their %.1f x %.1f um halos"
                 % (100.0 * cells / free_area if free_area > 0 else 0.0, free_area, halo_x / unit, halo_y / unit))


# OUTLINE
def check_outline(block, report):
    die = block.getDieArea()
    ratio = die.dx() / die.dy() if die.dy() else 0.0
    report.result("outline aspect ratio", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                  "%.3f:1 for %.3f x %.3f um (target %.1f:1 +- %.2f)"
                  % (ratio, microns(block, die.dx()), microns(block, die.dy()), ASPECT_RATIO, ASPECT_TOLERANCE))


# KEEP-OUT
def check_keepout(block, report):
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    centre_x = die.xMin() + KEEPOUT_X_FRACTION * die.dx()
    centre_y = die.yMin() + die.dy() / 2
    squares = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if abs(box.getDX() - KEEPOUT_UM * unit) <= KEEPOUT_TOLERANCE_UM * unit \
                and abs(box.getDY() - KEEPOUT_UM * unit) <= KEEPOUT_TOLERANCE_UM * unit:
            squares.append(box)
    if not squares:
        report.result("keep-out position", False, "no %.0f um square placement blockage" % KEEPOUT_UM)
        report.result("keep-out layers", False, "no keep-out to check")
        return
    box = min(squares, key=lambda item: abs((item.xMin() + item.xMax()) / 2 - centre_x)
              + abs((item.yMin() + item.yMax()) / 2 - centre_y))
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    offset = max(abs(x - centre_x), abs(y - centre_y)) / unit
    report.result("keep-out position", offset <= KEEPOUT_TOLERANCE_UM,
                  "%.2f x %.2f um centred at %.1f%% of the width and %.1f%% of the height,"
                  " %.2f um from the target centre"
                  % (microns(block, box.getDX()), microns(block, box.getDY()), 100.0 * (x - die.xMin()) / die.dx(),
                     100.0 * (y - die.yMin()) / die.dy(), offset))
    blocked = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        layer = shape.getTechLayer()
        if layer is not None and shape.xMin() <= box.xMin() and shape.yMin() <= box.yMin() \
                and shape.xMax() >= box.xMax() and shape.yMax() >= box.yMax():
            blocked.add(layer.getName())
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    report.result("keep-out layers", not missing, "blocked on %s%s"
                  % (", ".join(sorted(blocked)) or "no layer", "; open on " + ", ".join(missing) if missing else ""))


# CHANNELS
# Plain channels lie between banks side by side in a row. The spine
# between the two rows holds the hub's logic and is not one of them.
def check_channels(block, report):
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "llc_bank"),
                   key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    if len(banks) != BANKS:
        report.result("channels", False, "%d bank instances, %d expected" % (len(banks), BANKS))
        return
    gaps = []
    for bank in banks:
        box = bank.getBBox()
        right = [other.getBBox().xMin() - box.xMax() for other in banks
                 if other is not bank and other.getBBox().xMin() >= box.xMax()
                 and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        if right:
            gaps.append((microns(block, min(right)), bank.getName()))
    if not gaps:
        report.result("channels", False, "no banks side by side")
        return
    widest, name = max(gaps)
    report.result("channels", widest <= CHANNEL_UM,
                  "%d channels, widest %.2f um east of %s, narrowest %.2f um (at most %.0f um)"
                  % (len(gaps), widest, name, min(gaps)[0], CHANNEL_UM))


# PIN SIDES
def check_pin_sides(block, report):
    counts = {prefix: [0, []] for prefix, _ in PIN_SIDES}
    for bterm in block.getBTerms():
        name = bterm.getName()
        prefix, side = next(((prefix, side) for prefix, side in PIN_SIDES if name.startswith(prefix)), (None, None))
        if prefix is None:
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        edges = {floorplan.edge_of(block, box) for box in boxes}
        if boxes and edges == {side}:
            counts[prefix][0] += 1
        else:
            counts[prefix][1].append("%s on %s" % (name, ", ".join(sorted(edge or "no edge" for edge in edges))
                                                   if boxes else "no pin"))
    for prefix, side in PIN_SIDES:
        placed, wrong = counts[prefix]
        report.result("pins %s*" % prefix, placed > 0 and not wrong,
                      "%d on the %s edge, %d elsewhere %s" % (placed, side, len(wrong), " ".join(wrong[:4])))


# THRESHOLD VOLTAGE
# Every standard cell counts but taps, fillers and decaps. Macros and the
# bank instances are left out, since the bank is counted at its own level.
def check_slvt(block, limit, report):
    counted = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or NOT_COUNTED.match(name):
            continue
        counted += 1
        if name.endswith("_SL"):
            slvt += 1
    if counted == 0:
        report.result("SLVT share", False, "no standard cells")
        return
    share = 100.0 * slvt / counted
    report.result("SLVT share", share <= limit, "%.1f%% = %d SLVT of %d cells (at most %.0f%%)"
                  % (share, slvt, counted, limit))


# SCAN CHAINS
def scan_next(net):
    # SI pins, block scan pins and scan ports reached through buffers and inverters.
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if floorplan.SCAN_MASTERS.match(master) and pin == "SI":
                found.append(("flop", inst, pin))
            elif inst.getMaster().isBlock() and pin.startswith("scan_"):
                found.append(("block", inst, pin))
            elif floorplan.BUFFER_MASTERS.match(master):
                stack.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_"):
                found.append(("port", bterm, bterm.getName()))
    return found


def walk_chain(block, bterm):
    flops = []
    net = bterm.getNet()
    while True:
        loads = scan_next(net)
        if len(loads) != 1:
            return flops, None, "reaches %d scan loads after %d flops" % (len(loads), len(flops))
        kind, item, pin = loads[0]
        if kind == "port":
            return flops, pin, None
        if kind == "block":
            return flops, None, "enters %s/%s" % (item.getName(), pin)
        if item in flops:
            return flops, None, "loops at %s" % item.getName()
        flops.append(item)
        net = item.findITerm("QN").getNet()


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def check_chains(block, level, report):
    inputs = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())),
                    key=lambda bterm: index_of(bterm.getName()))
    if not inputs:
        report.result("scan chains", False, "no scan_in ports")
        return
    faults = []
    lengths = []
    synchronizer_ends = []
    for bterm in inputs:
        flops, end, fault = walk_chain(block, bterm)
        lengths.append(len(flops))
        if fault:
            faults.append("%s %s" % (bterm.getName(), fault))
        elif end != bterm.getName().replace("scan_in", "scan_out"):
            faults.append("%s ends on %s" % (bterm.getName(), end))
        if not flops:
            faults.append("%s holds no flop" % bterm.getName())
        for flop in flops[:1] + flops[-1:]:
            if SYNC_FIRST_STAGE.search(flop.getName()):
                synchronizer_ends.append("%s %s" % (bterm.getName(), flop.getName()))
    report.result("scan chain length", max(lengths) <= floorplan.CHAIN_LENGTH,
                  "%d chains, longest %d flops (at most %d)" % (len(lengths), max(lengths), floorplan.CHAIN_LENGTH))
    report.result("scan chain ends", not faults,
                  "%d chains from scan_in[i] to scan_out[i] inside the level, %d not%s"
                  % (len(inputs) - len(faults), len(faults), ": " + "; ".join(faults[:3]) if faults else ""))
    synchronizers = [inst.getName() for inst in block.getInsts() if SYNC_FIRST_STAGE.search(inst.getName())]
    if level == "llc_slice" and not synchronizers:
        report.result("synchronizer chain ends", False, "no synchronizer first stage found (u_sync.stage_1)")
    else:
        report.result("synchronizer chain ends", not synchronizer_ends,
                      "%d synchronizer first stages, %d at a chain end %s"
                      % (len(synchronizers), len(synchronizer_ends), " ".join(synchronizer_ends[:2])))


# Bank chains run from scan_bank_in[56b+c] to the bank's scan_in[c], and
# from its scan_out[c] to scan_bank_out[56b+c], with no flop of the top.
def check_bank_chains(block, report):
    banks = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "llc_bank"}
    faults = []
    joined = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not re.match(r"scan_bank_in\[\d+\]$", name):
            continue
        index = index_of(name)
        bank = banks.get("u_bank_%d" % (index // BANK_CHAINS))
        chain = index % BANK_CHAINS
        loads = scan_next(bterm.getNet())
        if bank is None or [(kind, item, pin) for kind, item, pin in loads] != [("block", bank, "scan_in[%d]" % chain)]:
            faults.append("%s reaches %s" % (name, " ".join(
                "%s/%s" % (item.getName(), pin) for _, item, pin in loads) or "nothing"))
            continue
        output = bank.findITerm("scan_out[%d]" % chain)
        loads = scan_next(output.getNet()) if output is not None else []
        want = "scan_bank_out[%d]" % index
        if [(kind, pin) for kind, _, pin in loads] != [("port", want)]:
            faults.append("%s/scan_out[%d] reaches %s" % (bank.getName(), chain, " ".join(
                pin for _, _, pin in loads) or "nothing"))
            continue
        joined += 1
    report.result("bank scan chains", joined == BANKS * BANK_CHAINS and not faults,
                  "%d of %d bank chains run port to bank and back %s"
                  % (joined, BANKS * BANK_CHAINS, "; ".join(faults[:3])))


def main():
    parser = argparse.ArgumentParser(description="Targets of a routed level that signoff does not judge")
    parser.add_argument("--level", required=True, choices=("llc_bank", "llc_slice"))
    parser.add_argument("--odb", help="default build/LEVEL/results/asap7/LEVEL/base/6_final.odb")
    parser.add_argument("--config", help="default flow/LEVEL/config.mk")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_PERCENT)
    args = parser.parse_args()
    level = args.level
    variant = "base"
    path = args.odb or os.path.join(PROJECT, "build", level, "results", "asap7", level, variant, "6_final.odb")
    config = args.config or os.path.join(PROJECT, "flow", level, "config.mk")
    for item in (path, config):
        if not os.path.isfile(item):
            print("check_targets: %s FAILED, no file %s" % (level, item))
            sys.exit(2)
    settings = floorplan.read_settings(config)

    database = odb.dbDatabase.create()
    try:
        database = odb.read_db(database, path)
    except Exception as error:
        print("check_targets: %s FAILED, cannot read %s: %s" % (level, path, error))
        sys.exit(2)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        print("check_targets: %s FAILED, %s holds no design" % (level, path))
        sys.exit(2)
    block = database.getChip().getBlock()
    if block.getName() != level:
        print("check_targets: %s FAILED, %s holds %s" % (level, path, block.getName()))
        sys.exit(2)

    print("check_targets: %s from %s" % (level, path))
    report = Report()
    if level == "llc_bank":
        check_utilization(block, settings, report)
    else:
        check_outline(block, report)
        check_keepout(block, report)
        check_channels(block, report)
        check_pin_sides(block, report)
    check_slvt(block, args.slvt_limit, report)
    check_chains(block, level, report)
    if level == "llc_slice":
        check_bank_chains(block, report)

    # Judged by signoff itself, so not repeated here.
    report.aside("routing layers", "signoff routing check, [routing] top_layer in the level's limits")
    if level == "llc_slice":
        report.aside("hit latency", "signoff goals check, bench_hit_latency_cycles at most 12")

    if report.misses:
        print("check_targets: %s FAILED, %d misses" % (level, len(report.misses)))
        for miss in report.misses:
            print("  miss  " + miss)
        sys.exit(1)
    print("check_targets: %s passed" % level)


if __name__ == "__main__":
    main()
