import os
import re
import struct
import subprocess
import sys
import zlib

import pya

# SETTINGS
# -rd def_file=... -rd nets_file=... -rd used_file=... -rd image_file=...
# -rd window=x1,y1,x2,y2 (um)
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

for name in ("def_file", "nets_file", "used_file", "image_file", "window"):
    if name not in globals():
        fail(f"give -rd {name}=...")
x_low, y_low, x_high, y_high = (float(value) for value in window.split(","))
touched = set(open(nets_file).read().split())
used = {line.split("#")[0].strip() for line in open(used_file)} - {""}
if not touched or not used:
    fail("no touched nets or no used spares")

layer_colors = {"M1": 0x9a9a9a, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd, "M6": 0x8c564b}

# CELL SIZES
# The LEF list comes from the flow's own settings, read by tclsh
flow_dir = os.path.dirname(os.path.abspath(__file__))
query = f"""source {flow_dir}/settings.tcl
puts [join [concat $cell_lefs $macro_lefs] "\\n"]
"""
sizes = {}
for lef in subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split():
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    fail("no cell sizes in the LEFs")
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
units_per_micron = 1000
cells = []
wires = []
with open(def_file) as handle:
    section = None
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
            continue
        elif line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("NETS"):
            section = "nets"
            continue
        elif line.startswith("END NETS"):
            break
        if section == "components":
            match = component.match(line)
            if match:
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                cells.append((name, master, x / units_per_micron, y / units_per_micron))
        elif section == "nets":
            text = line.strip()
            if text.startswith("- "):
                inside = text.split()[1] in touched
            if not inside or "RECT" in text or not ("ROUTED" in text or text.startswith("NEW")):
                continue
            words = text.split()
            layer_name = words[2] if words[0] == "+" else words[1]
            coordinates = []
            for x, y in point.findall(text):
                last = coordinates[-1] if coordinates else (None, None)
                coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(coordinates) == 2 and layer_name in layer_colors:
                wires.append((layer_name, [pya.DPoint(x / units_per_micron, y / units_per_micron) for x, y in coordinates]))
if not cells or not wires:
    fail("no components or no wiring of the touched nets in the DEF")

# PICTURE
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
properties = []

def layer(number, fill, frame=None, solid=True):
    index = layout.layer(number, 0)
    properties.append((index, fill, frame if frame is not None else fill, solid))
    return index

cell_layer = layer(1, 0xeeeeee, 0xc8c8c8)
spare_layer = layer(2, 0xfff2cc, 0xd6b656)
used_layer = layer(3, 0xff9896, 0xd62728)
wire_layers = {name: layer(10 + number, color, color) for number, (name, color) in enumerate(layer_colors.items())}
text_layer = layer(30, 0x000000)

for name, master, x, y in cells:
    if not (x_low - 2 <= x <= x_high and y_low - 2 <= y <= y_high):
        continue
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    box = pya.DBox(x, y, x + width, y + height)
    target = used_layer if name in used else spare_layer if name.startswith("spare_") else cell_layer
    top.shapes(target).insert(box)
for layer_name, points in wires:
    top.shapes(wire_layers[layer_name]).insert(pya.DPath(points, 0.08))

# Legend on the right of the window
left = x_high + 2
row = y_high - 2
for index, title in [(used_layer, "used spare"), (spare_layer, "free spare"), (cell_layer, "other cell")] + \
        [(wire_layers[name], f"{name}, touched net") for name in ("M2", "M3", "M4", "M5")]:
    top.shapes(index).insert(pya.DBox(left, row - 0.5, left + 2, row + 0.5))
    item = pya.DText(title, pya.DTrans(pya.DVector(left + 2.6, row)))
    item.size = 1.2
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(item)
    row -= 2.5

# RENDER
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("text-color", "#000000"), ("bitmap-oversampling", "1")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, solid in properties:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = pya.DBox(x_low, y_low, x_high + 24, y_high)
pixels_per_micron = 8.0
view.save_image_with_options(image_file, int(area.width() * pixels_per_micron), int(area.height() * pixels_per_micron),
                             0, 1, 0, area, False)
with open(image_file, "rb") as handle:
    picture = handle.read()
text = b"Comment\0Generated by make eco2-image (flow/eco2_image.py) from release 2.2's final DEF"
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
end = picture.rindex(b"IEND") - 4
with open(image_file, "wb") as handle:
    handle.write(picture[:end] + chunk + picture[end:])
print(f"{len(wires)} wire segments of {len(touched)} touched nets, {len(used)} used spares, wrote {image_file}")
