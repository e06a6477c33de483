import os
import re
import struct
import subprocess
import sys
import zlib

import pya

# SETTINGS
# The LEF list comes from the flow's own settings, read by tclsh. The DEF and
# the picture come as -rd def_file=... and -rd image_file=...
flow_dir = os.path.dirname(os.path.abspath(__file__))
query = f"""source {flow_dir}/settings.tcl
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] "\\n"]
"""
lefs = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split()

# KLayout exits with 0 on sys.exit with a message, so a failure prints its
# message and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

units = [
    ("u_input.", "input", 0x4e79a7),
    ("u_signature.", "signature", 0x76b7b2),
    ("u_registers.", "registers", 0xb07aa1),
    ("u_scheduler.", "scheduler", 0xf28e2b),
    ("u_clocking.", "clocking", 0xe15759),
    ("g_encoders.u_encoder_0.", "encoder 0", 0x59a14f),
    ("g_encoders.u_encoder_1.", "encoder 1", 0xedc948),
    ("u_rate.", "rate", 0x9c755f),
]
added_color = 0xc9c9c9
macro_color = 0x303030
trunk_color = 0x000000
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# CELL SIZES
sizes = {}
blocks = set()
for lef in lefs:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)

# DEF
# Components with their place, nets with their pins. Wiring is read later
# for the trunk nets only.
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\( (\S+) (\S+) \)")
cells = {}
net_pins = {}
pin_nets = {}
section = None
collecting = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(*[value / units_per_micron for value in numbers[:4]])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / units_per_micron, int(y) / units_per_micron, orient)
        elif section == "nets":
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                net_pins[net] = []
                text = text[2 + len(net):]
                collecting = True
            if collecting:
                head = re.split(r"(?:^|\s)\+|;", text, maxsplit=1)[0]
                for instance, pin in connection.findall(head):
                    net_pins[net].append((instance, pin))
                    pin_nets[(instance, pin)] = net
                collecting = head == text

# TRUNK
# From the clk_core port through the gate on it (the root gate), then through
# buffers down to the next gates, which are the region gates.
def master_of(instance):
    return cells[instance][0] if instance in cells else ""

port_net = pin_nets.get(("PIN", "clk_core"))
if port_net is None:
    fail("no net on the clk_core port")
trunk_nets = [port_net]
root_gates = [inst for inst, pin in net_pins[port_net] if master_of(inst).startswith("ICG") and pin == "CLK"]
if len(root_gates) != 1:
    fail(f"expected one gate on clk_core, found {root_gates}")
region_gates = []
frontier = [pin_nets[(root_gates[0], "GCLK")]]
while frontier:
    net = frontier.pop()
    trunk_nets.append(net)
    for instance, pin in net_pins[net]:
        master = master_of(instance)
        if master.startswith("ICG") and pin == "CLK":
            region_gates.append(instance)
        elif master.startswith("BUF") and pin == "A" and (instance, "Y") in pin_nets:
            frontier.append(pin_nets[(instance, "Y")])
if not region_gates:
    fail("no region gate behind the root gate")

point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
wires = []
wanted = set(trunk_nets)
with open(def_file) as handle:
    section = None
    inside = False
    for line in handle:
        if line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END NETS"):
            break
        if section != "nets":
            continue
        text = line.strip()
        if text.startswith("- "):
            inside = text.split()[1] in wanted
        if not inside or "RECT" in text or not ("ROUTED" in text or text.startswith("NEW")):
            continue
        coordinates = []
        for x, y in point.findall(text):
            last = coordinates[-1] if coordinates else (None, None)
            coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(coordinates) == 2:
            wires.append([pya.DPoint(x / units_per_micron, y / units_per_micron) for x, y in coordinates])
if not wires:
    fail("the trunk nets have no wiring")

# PICTURE LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
properties = []

def layer(number, fill, frame=None, width=1, solid=True):
    index = layout.layer(number, 0)
    properties.append((index, fill, frame if frame is not None else fill, width, solid))
    return index

unit_layers = [layer(10 + number, color) for number, (_, _, color) in enumerate(units)]
added_layer = layer(30, added_color)
outline_layer = layer(1, 0xffffff, 0x808080, 1, False)
macro_layer = layer(40, 0xffffff, macro_color, 2)
trunk_layer = layer(50, trunk_color)
gate_layer = layer(51, trunk_color, 0xffffff, 1)
memory_gate_layer = layer(52, 0xd00000, 0xffffff, 1)
spare_layer = layer(53, 0xff00ff, 0x800080, 1)
ground_layer = layer(55, 0xffffff, 0xffffff)
text_layer = layer(60, 0x000000)
text_size = 4.5

def footprint(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)

def label(text, center, size, vertical=False):
    item = pya.DText(text, pya.DTrans(pya.DTrans.R90 if vertical else pya.DTrans.R0, center.to_v()))
    item.size = size
    item.halign = pya.HAlign.HAlignCenter
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(item)

top.shapes(outline_layer).insert(die)
counts = [0] * len(units)
macros = []
spare_clusters = {}
spare_name = re.compile(r"^spare_(\w+?_\d\d)_")
for name, (master, x, y, orient) in cells.items():
    if physical.match(master):
        continue
    box = footprint(master, x, y, orient)
    if master in blocks:
        macros.append((name, box))
        continue
    spare = spare_name.match(name)
    if spare:
        cluster = spare.group(1)
        spare_clusters[cluster] = spare_clusters[cluster] + box if cluster in spare_clusters else box
        continue
    for number, (prefix, _, _) in enumerate(units):
        if name.startswith(prefix):
            top.shapes(unit_layers[number]).insert(box)
            counts[number] += 1
            break
    else:
        top.shapes(added_layer).insert(box)
missing = [units[number][1] for number, count in enumerate(counts) if count == 0]
if missing:
    fail(f"no cells of {', '.join(missing)}")

# Macros are labelled with their unit and memory, turned along their long
# side; a narrow one gets its memory's name alone
def text_length(text, size):
    return 0.8 * size * len(text)

for name, box in macros:
    parts = [part for part in name.split(".") if part not in ("u_macro", "g_encoders")]
    unit = next((title for prefix, title, _ in units if name.startswith(prefix)), parts[0])
    memory = parts[-1].removeprefix("u_").replace("_", " ")
    top.shapes(macro_layer).insert(box)
    vertical = box.height() > box.width()
    short, long = sorted((box.width(), box.height()))
    size = min(4.0, short / 3.2, 0.9 * long / text_length(max(unit, memory, key=len), 1.0))
    if size >= 3.5:
        offset = pya.DVector(size * 0.75, 0) if vertical else pya.DVector(0, -size * 0.75)
        label(unit, box.center() - offset, size, vertical)
        label(memory, box.center() + offset, size, vertical)
    else:
        label(memory, box.center(), min(4.0, short / 1.8, 0.9 * long / text_length(memory, 1.0)), vertical)

# Each gate's label goes to the first side of it that is clear of macros
# and wires, on a white ground
for points in wires:
    top.shapes(trunk_layer).insert(pya.DPath(points, 1.0))
wire_boxes = [pya.DBox(points[0], points[1]).enlarged(0.5, 0.5) for points in wires]
obstacles = [box for _, box in macros] + wire_boxes
for gate in root_gates + region_gates:
    master, x, y, orient = cells[gate]
    center = footprint(master, x, y, orient).center()
    top.shapes(gate_layer).insert(pya.DBox(center.x - 2.5, center.y - 2.5, center.x + 2.5, center.y + 2.5))
    title = "root gate" if gate in root_gates else gate.split(".")[1].removeprefix("u_gate_").replace("_", " ")
    half_width = 0.5 * text_length(title, text_size) + 1.0
    half_height = 0.5 * text_size + 1.0
    def cost(side):
        box = pya.DBox(center + side, center + side).enlarged(half_width, half_height)
        if not (die.contains(box.p1) and die.contains(box.p2)):
            return float("inf")
        return sum((box & other).area() for other in obstacles if box.overlaps(other)) + 0.1 * side.length()
    sides = [pya.DVector(dx * (4 + half_width), dy * (4 + half_height)) * reach
             for reach in (1, 1.5, 2) for dx, dy in ((0, 1), (0, -1), (1, 0), (-1, 0), (1, 1), (-1, 1), (1, -1), (-1, -1))]
    side = min(sides, key=cost)
    ground = pya.DBox(center + side, center + side).enlarged(half_width, half_height)
    top.shapes(ground_layer).insert(ground)
    obstacles.append(ground)
    label(title, center + side, text_size)

# Memory clock gates, each beside its memory's clock pin
memory_gates = [name for name, (master, _, _, _) in cells.items()
                if master.startswith("ICG") and name.endswith("clock_gate.u_icg")]
for gate in memory_gates:
    master, x, y, orient = cells[gate]
    center = footprint(master, x, y, orient).center()
    top.shapes(memory_gate_layer).insert(pya.DBox(center.x - 1.5, center.y - 1.5, center.x + 1.5, center.y + 1.5))

# Spare clusters, each drawn as the box round its cells
if not spare_clusters:
    fail("no spare cells in the layout")
for box in spare_clusters.values():
    top.shapes(spare_layer).insert(box.enlarged(1.0, 1.0))

# LEGEND
left = die.right + 8
row = die.top - 6
entries = [(unit_layers[number], title) for number, (_, title, _) in enumerate(units)]
entries += [(added_layer, "buffers of the layout"), (macro_layer, "memory macro"), (gate_layer, "clock gate"),
            (memory_gate_layer, "memory clock gate"), (spare_layer, "spare cluster"), (trunk_layer, "clk_core trunk")]
for index, title in entries:
    if index == trunk_layer:
        top.shapes(index).insert(pya.DPath([pya.DPoint(left, row), pya.DPoint(left + 8, row)], 1.0))
    else:
        top.shapes(index).insert(pya.DBox(left, row - 2.5, left + 8, row + 2.5))
    item = pya.DText(title, pya.DTrans(pya.DVector(left + 11, row)))
    item.size = text_size
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(item)
    row -= 10

# RENDER
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-font", "2"), ("apply-text-trans", "true"), ("text-color", "#000000"),
                   ("default-text-size", "4"), ("bitmap-oversampling", "1")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, width, solid in properties:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = pya.DBox(die.left - 4, die.bottom - 4, die.right + 100, die.top + 4)
pixels_per_micron = 3.0
view.save_image_with_options(image_file, int(area.width() * pixels_per_micron), int(area.height() * pixels_per_micron),
                             0, 1, 0, area, False)
# The picture says where it comes from in a text chunk ahead of its end
with open(image_file, "rb") as handle:
    picture = handle.read()
text = b"Comment\0Generated by make layout-image (flow/layout_image.py) from the final DEF"
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
end = picture.rindex(b"IEND") - 4
with open(image_file, "wb") as handle:
    handle.write(picture[:end] + chunk + picture[end:])

print(f"{len(cells)} components, {sum(counts)} unit cells, {len(macros)} macros, {len(spare_clusters)} spare clusters, "
      f"{len(trunk_nets)} trunk nets with {len(wires)} wires, gates {', '.join(root_gates + region_gates)}")
print(f"wrote {image_file}")
