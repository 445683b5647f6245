#!/usr/bin/env python3
# Run as: scripts/check_floorplan.py --level llc_bank --odb FILE.odb [--config flow/llc_bank/config.mk]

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
        sys.exit("check_floorplan: cannot start openroad: %s" % error)

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_LENGTH = 300
HOLD_ROOM = 10.0             # clear um in front of SRAM pins, for hold buffers
FACING_GAP = 30.0            # widest channel that still counts as a facing pair

# TARGETS BY LEVEL
# Pin sides by port prefix, first match wins. The slice's keep-out is 25 um
# square, mid-height, centred at 30% of the width, blocked on M1 to M7.
TARGETS = {
    "llc_bank": {
        "pins": [("scan_in", {"north"}), ("scan_out", {"north"}), ("", {"south"})],
        "chains": 56,
        "top_layer": "M6",
        "supply_layer": "M6",
        "keepout": None,
        "far_row": ("fakeram_256x128", "fakeram_256x64"),
        "utilization": True,
    },
    "llc_slice": {
        "pins": [("req_", {"north"}), ("rsp_", {"north"}), ("mem_", {"south"}),
                 ("scan_bank", {"north", "south"}),
                 ("scan_in", {"west", "east"}), ("scan_out", {"west", "east"}),
                 ("", {"north", "south", "west", "east"})],
        "chains": 36,
        "top_layer": "M7",
        "supply_layer": "M7",
        "keepout": {"size": 25.0, "x_fraction": 0.30, "layers": ["M%d" % n for n in range(1, 8)]},
        "far_row": (),
        "utilization": False,
    },
}

BUFFER_MASTERS = re.compile(r"^(BUF|HB\dx|INV)")
SCAN_MASTERS = re.compile(r"^SDF")
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL)")
SRAM_PREFIXES = ("fakeram", "fakeregfile")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, item, passed, detail):
        print("%-4s %-22s %s" % ("ok" if passed else "FAIL", item, detail))
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, box):
    die = block.getDieArea()
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else None


# UTILIZATION
# The target is the routed partition's. A placed database lacks the tree,
# the repair and the hold buffers, so its standard cells are counted with
# the growth that the flow's floorplan plans for them (LLC_CELL_GROWTH).
# Macros and taps are counted as they stand.
def check_utilization(block, target, settings, report):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    fixed = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if inst.getPlacementStatus() == "NONE":
            unplaced += 1
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            fixed += area
        else:
            cells += area
    utilization = 100.0 * (cells + fixed) / core_area
    report.result("placed", unplaced == 0, "%d instances unplaced" % unplaced)
    if not target["utilization"]:
        print("note utilization           %.1f%% of %.0f um2, no target at this level" % (utilization, core_area))
        return
    growth_text = settings.get("LLC_CELL_GROWTH")
    try:
        growth = float(growth_text)
    except (TypeError, ValueError):
        report.result("utilization", False, "no readable LLC_CELL_GROWTH in the flow's settings (%r)" % growth_text)
        return
    planned = 100.0 * (cells * growth + fixed) / core_area
    report.result("utilization", abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "%.1f%% of %.0f um2 with the cells grown by %.2f (%.1f%% as placed; target %.0f%% +- %.0f)"
                  % (planned, core_area, growth, utilization, UTILIZATION, UTILIZATION_TOLERANCE))


# KEEP-OUT
def check_keepout(block, target, report):
    keepout = target["keepout"]
    if keepout is None:
        print("--   keepout                the keep-out belongs to the slice, not to this level")
        return
    die = block.getDieArea()
    size = keepout["size"] * block.getDbUnitsPerMicron()
    centre_x = die.xMin() + keepout["x_fraction"] * die.dx()
    centre_y = die.yMin() + die.dy() / 2
    want = (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)

    def covers(box):
        return (box.xMin() <= want[0] + 1 and box.yMin() <= want[1] + 1
                and box.xMax() >= want[2] - 1 and box.yMax() >= want[3] - 1)

    placement = any(covers(blockage.getBBox()) for blockage in block.getBlockages())
    report.result("keepout placement", placement, "placement blockage over the keep-out")
    blocked = {obstruction.getBBox().getTechLayer().getName()
               for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None and covers(obstruction.getBBox())}
    missing = [layer for layer in keepout["layers"] if layer not in blocked]
    report.result("keepout layers", not missing,
                  "blocked on %s" % (", ".join(sorted(blocked)) or "nothing")
                  + ("; open on %s" % ", ".join(missing) if missing else ""))


# PINS
def check_pins(block, target, report):
    wrong = []
    unplaced = []
    high = []
    top_level = block.getTech().findLayer(target["top_layer"]).getRoutingLevel()
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
                    continue
                if layer.getRoutingLevel() > top_level:
                    high.append(name)
                sides = next(allowed for prefix, allowed in target["pins"] if name.startswith(prefix))
                if edge_of(block, box) not in sides:
                    wrong.append("%s on %s" % (name, edge_of(block, box) or "no edge"))
    report.result("pins placed", not unplaced, "%d unplaced %s" % (len(unplaced), " ".join(unplaced[:5])))
    report.result("pin sides", not wrong, "%d off their side %s" % (len(wrong), " ".join(wrong[:5])))
    report.result("pin layers", not high, "%d above %s" % (len(high), target["top_layer"]))
    report.result("supply pins", supply_layers == {target["supply_layer"]},
                  "supply pins on %s" % (", ".join(sorted(supply_layers)) or "nothing"))


# MACROS
def pin_edge(inst):
    # The SRAMs have every signal pin on the left edge of the master.
    box = inst.getBBox()
    return "west" if inst.getOrient() in ("R0", "MX") else "east", box


def check_macros(block, target, report):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report.result("macros", False, "no macros found")
        return
    core = block.getCoreArea()
    room = HOLD_ROOM * block.getDbUnitsPerMicron()
    widest = FACING_GAP * block.getDbUnitsPerMicron()
    rotated, cramped, unpaired, off_edge = [], [], [], []
    for inst in macros:
        name = inst.getName()
        if not inst.getMaster().getName().startswith(SRAM_PREFIXES):
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                cramped.append(name + " not fixed")
            if inst.getOrient() not in ("R0", "MY", "MX", "R180"):
                rotated.append("%s %s" % (name, inst.getOrient()))
            continue
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            cramped.append(name + " not fixed")
        if inst.getOrient() not in ("R0", "MY", "MX", "R180"):
            rotated.append("%s %s" % (name, inst.getOrient()))
            continue
        side, box = pin_edge(inst)
        front = box.xMin() if side == "west" else box.xMax()
        facing = None
        for other in macros:
            if other is inst:
                continue
            other_box = other.getBBox()
            if other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            other_side, _ = pin_edge(other)
            gap = box.xMin() - other_box.xMax() if side == "west" else other_box.xMin() - box.xMax()
            if gap < 0:
                continue
            if gap < room:
                cramped.append("%s %.1f um to %s" % (name, microns(block, gap), other.getName()))
            if gap <= widest and other_side != side:
                facing = other
        if side == "west" and front - core.xMin() < room and front != core.xMin():
            cramped.append(name + " pins against the core edge")
        if side == "east" and core.xMax() - front < room and front != core.xMax():
            cramped.append(name + " pins against the core edge")
        master = inst.getMaster().getName()
        if master in target["far_row"]:
            if facing is None:
                unpaired.append(name)
            if box.yMax() != core.yMax():
                off_edge.append(name)
    report.result("macro orientation", not rotated, "%d rotated %s" % (len(rotated), " ".join(rotated[:4])))
    report.result("macro pin room", not cramped, "%d without %.0f um %s"
                  % (len(cramped), HOLD_ROOM, "; ".join(cramped[:4])))
    if target["far_row"]:
        report.result("macro pairs", not unpaired, "%d data or check macros face no partner %s"
                      % (len(unpaired), " ".join(unpaired[:4])))
        report.result("macro far edge", not off_edge, "%d data or check macros off the far edge %s"
                      % (len(off_edge), " ".join(off_edge[:4])))


# MACRO LEGALITY
def check_macro_legality(block, report):
    die = block.getDieArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    faults = []
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        x, y = inst.getOrigin()
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            faults.append(inst.getName() + " outside the die")
        if grid > 0 and (x % grid or y % grid):
            faults.append(inst.getName() + " off the manufacturing grid")
        for other in macros[index + 1:]:
            other_box = other.getBBox()
            if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
                faults.append("%s overlaps %s" % (inst.getName(), other.getName()))
    report.result("macro legality", bool(macros) and not faults,
                  "%d macros, %d faults %s" % (len(macros), len(faults), "; ".join(faults[:4])))


# SUPPLIES
def check_supplies(block, report):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                open_pins.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    report.result("supply pins", not open_pins,
                  "%d supply pins on no supply net %s" % (len(open_pins), " ".join(open_pins[:4])))


# SCAN CHAINS
def scan_loads(net, seen):
    # SI pins and ports reached from a net through buffers and inverters only.
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if SCAN_MASTERS.match(master.getName()) and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif master.isBlock() and "scan" in iterm.getMTerm().getName():
            found.append(("block", inst))
        elif BUFFER_MASTERS.match(master.getName()) and inst.getId() not in seen:
            seen.add(inst.getId())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_loads(output.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    return found


def check_chains(block, target, report):
    scan_flops = {inst.getId(): inst for inst in block.getInsts()
                  if SCAN_MASTERS.match(inst.getMaster().getName())}
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOPS.match(inst.getMaster().getName())]
    report.result("scan flops", not plain and scan_flops,
                  "%d scan flops, %d flops without scan %s" % (len(scan_flops), len(plain), " ".join(plain[:3])))

    inputs = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    report.result("scan ports", len(inputs) == target["chains"],
                  "%d scan inputs for %d chains" % (len(inputs), target["chains"]))

    on_chain = set()
    lengths = []
    broken = []
    for bterm in inputs:
        name = bterm.getName()
        net = bterm.getNet()
        length = 0
        while True:
            loads = scan_loads(net, set()) if net is not None else []
            if len(loads) != 1:
                broken.append("%s after %d flops reaches %d scan loads" % (name, length, len(loads)))
                break
            kind, item = loads[0]
            if kind == "port":
                if item.getName() != name.replace("scan_in", "scan_out"):
                    broken.append("%s ends on %s" % (name, item.getName()))
                break
            if kind == "block":
                broken.append("%s crosses into %s" % (name, item.getName()))
                break
            if item.getId() in on_chain:
                broken.append("%s loops at %s" % (name, item.getName()))
                break
            on_chain.add(item.getId())
            length += 1
            net = item.findITerm("QN").getNet()
        lengths.append(length)
    report.result("scan chains", not broken, "%d broken %s" % (len(broken), "; ".join(broken[:3])))
    longest = max(lengths) if lengths else 0
    report.result("scan chain length", bool(lengths) and 0 < min(lengths) and longest <= CHAIN_LENGTH,
                  "longest %d flops, shortest %d (at most %d)"
                  % (longest, min(lengths) if lengths else 0, CHAIN_LENGTH))
    missed = len(scan_flops) - len(on_chain & set(scan_flops))
    report.result("scan coverage", missed == 0, "%d scan flops on no chain" % missed)


# ROUTING LAYERS
def check_layers(block, target, settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    report.result("max routing layer", top == target["top_layer"],
                  "flow MAX_ROUTING_LAYER %s (target %s)" % (top, target["top_layer"]))
    recorded = block.getMaxRoutingLayer()
    if recorded > 0:
        layer = block.getTech().findRoutingLayer(recorded).getName()
        report.result("database routing layer", layer == target["top_layer"], "database top layer %s" % layer)
    top_level = block.getTech().findLayer(target["top_layer"]).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high.add(layer.getName())
    report.result("supply layers", not high, "supply wires on %s" % (", ".join(sorted(high)) or "no layer")
                  + " above %s" % target["top_layer"])


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", help="the level's ORFS config.mk, by default flow/LEVEL/config.mk")
    args = parser.parse_args()
    design, path = args.level, args.odb
    config = args.config or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                         design, "config.mk")
    if design not in TARGETS:
        sys.exit("check_floorplan: no targets for %s" % design)
    target = TARGETS[design]
    for item in (path, config):
        if not os.path.isfile(item):
            sys.exit("check_floorplan: no file %s" % item)
    settings = read_settings(config)

    database = odb.dbDatabase.create()
    try:
        database = odb.read_db(database, path)
    except Exception as error:
        sys.exit("check_floorplan: cannot read %s: %s" % (path, error))
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit("check_floorplan: %s holds no design" % path)
    block = database.getChip().getBlock()
    if block.getName() != design:
        sys.exit("check_floorplan: %s holds %s, not %s" % (path, block.getName(), design))

    report = Report()
    check_utilization(block, target, settings, report)
    check_keepout(block, target, report)
    check_pins(block, target, report)
    check_macros(block, target, report)
    check_macro_legality(block, report)
    check_supplies(block, report)
    check_chains(block, target, report)
    check_layers(block, target, settings, report)

    if report.failures:
        print("check_floorplan: %s FAILED, %d items" % (design, report.failures))
        sys.exit(1)
    print("check_floorplan: %s passed" % design)


if __name__ == "__main__":
    main()
