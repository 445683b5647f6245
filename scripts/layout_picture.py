# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE.def -rd lefs="A.lef B.lef" -rd out=FILE.png [-rd width=800]
import re

import pya

WIDTH = int(globals().get("width", 1600))

# SIZES FROM THE LEFS
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        master = None
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))

# PLACEMENT FROM THE DEF
# Instances are drawn as outlines only: macros blue, flops dark grey, other
# cells light grey. Signal pins are red marks on the edge.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
macros = layout.layer(100, 0)
cells = layout.layer(101, 0)
flops = layout.layer(102, 0)
pins = layout.layer(103, 0)
outline = layout.layer(104, 0)

with open(globals()["def"]) as design:
    text = design.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
scale = 1000 / units
top.shapes(outline).insert(pya.Box(*(int(value * scale) for value in die)))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master not in sizes or master.startswith(("TAP", "FILL", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith("fake"):
        layer = macros
    elif master.startswith(("SDF", "DFF")):
        layer = flops
    else:
        layer = cells
    left, bottom = int(int(x) * scale), int(int(y) * scale)
    top.shapes(layer).insert(pya.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000)))

pin_section = text[text.index("\nPINS"):text.index("END PINS")]
for block in re.split(r"\n\s*- ", pin_section)[1:]:
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
    if placed:
        x, y = (int(int(value) * scale) for value in placed.groups())
        top.shapes(pins).insert(pya.Box(x - 300, y - 300, x + 300, y + 300))

# STYLE
view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = {
    100: (0x2050a0, 0x80a8e0),
    101: (0xc8c8c8, 0xdcdcdc),
    102: (0x505050, 0x707070),
    103: (0xd00000, 0xd00000),
    104: (0x000000, 0xffffff),
}
for layer in view.each_layer():
    frame, fill = styles[layer.source_layer]
    layer.frame_color = frame
    layer.fill_color = fill
    layer.dither_pattern = 1 if layer.source_layer == 104 else 0
    layer.width = 1

box = top.dbbox()
frame = box.enlarged(box.width() * 0.01, box.width() * 0.01)
height = int(WIDTH * frame.height() / frame.width())
view.save_image_with_options(out, WIDTH, height, 0, 0, 0, frame, False)
print("layout_picture: wrote %s (%d x %d)" % (out, WIDTH, height))
