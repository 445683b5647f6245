# Run as: klayout -zz -r scripts/picture_slice.py -rd def=FILE.def -rd lefs="A.lef B.lef" -rd out=FILE.png
import re

import pya

WIDTH = 800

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

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("llc_slice")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ("outline", "bank", "cell", "flop", "clock", "keepout", "pin"), start=100)}

with open(globals()["def"]) as design:
    text = design.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1000 / units
die = [int(int(value) * scale) for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
top.shapes(layers["outline"]).insert(pya.Box(*die))

# INSTANCES
# Banks are blue, scan flops dark grey, other cells light grey and the
# clock mux green. Taps and fill are left out.
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master not in sizes or master.startswith(("TAP", "FILL", "DECAP")):
        continue
    width, height = sizes[master]
    if master == "llc_bank":
        layer = "bank"
    elif "u_clock_mux" in name:
        layer = "clock"
    elif master.startswith(("SDF", "DFF")):
        layer = "flop"
    else:
        layer = "cell"
    left, bottom = int(int(x) * scale), int(int(y) * scale)
    top.shapes(layers[layer]).insert(pya.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000)))

# KEEP-OUT
# The keep-out is the one hard placement blockage. Soft blockages over the
# channels and margins are not drawn.
blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
for block in re.split(r"\n\s*- ", blockages)[1:]:
    if block.startswith("PLACEMENT") and "SOFT" not in block:
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            top.shapes(layers["keepout"]).insert(pya.Box(*(int(int(value) * scale) for value in box)))

# PINS
pin_section = text[text.index("\nPINS"):text.index("END PINS")]
for block in re.split(r"\n\s*- ", pin_section)[1:]:
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
    if placed:
        x, y = (int(int(value) * scale) for value in placed.groups())
        top.shapes(layers["pin"]).insert(pya.Box(x - 600, y - 600, x + 600, y + 600))

# STYLE
view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = {
    "outline": (0x000000, 0xffffff, 1),
    "bank": (0x2050a0, 0xb8cce8, 0),
    "cell": (0xa0a0a0, 0xc8c8c8, 0),
    "flop": (0x404040, 0x606060, 0),
    "clock": (0x00a000, 0x00c000, 0),
    "keepout": (0xd00000, 0xf0a0a0, 0),
    "pin": (0xd00000, 0xd00000, 0),
}
numbers = {index: name for name, index in
           ((name, number) for number, name in enumerate(styles, start=100))}
for layer in view.each_layer():
    frame, fill, dither = styles[numbers[layer.source_layer]]
    layer.frame_color = frame
    layer.fill_color = fill
    layer.dither_pattern = dither
    layer.width = 1

box = top.dbbox()
frame = box.enlarged(box.width() * 0.01, box.width() * 0.01)
height = int(WIDTH * frame.height() / frame.width())
view.save_image_with_options(out, WIDTH, height, 0, 0, 0, frame, False)
print("picture_slice: wrote %s (%d x %d)" % (out, WIDTH, height))
