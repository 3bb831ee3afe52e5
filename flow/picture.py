# Picture of the routed block: cell density, labelled macros and the clock trunks
# (python3 flow/picture.py DEF PNG PIXELS LEF...; PICTURE_MARK may name cells
# to mark, as glob patterns)

import fnmatch
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def_path, png_path, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]

# Cell sizes from the LEFs
sizes = {}
for path in lef_paths:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None

# Components, connections and clock wires from the DEF
units = 1000.0
die = None
components = {}
clock_nets = {}
with open(def_path) as handle:
    text = handle.read()
match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if match:
    units = float(match.group(1))
match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not match:
    sys.exit("picture: no DIEAREA in " + def_path)
die = [int(value) / units for value in match.groups()]

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit("picture: no COMPONENTS in " + def_path)
for entry in section.group(1).split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if found:
        name, master, x, y, orient = found.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)

section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit("picture: no NETS in " + def_path)
for entry in section.group(1).split(";"):
    if "USE CLOCK" not in entry:
        continue
    head = entry.split("+", 1)[0]
    name = head.split()[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    wires = []
    for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)", entry):
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            wires.append((layer, start, end))
    clock_nets[name] = (pins, wires)

# Trunk nets: clock nets that reach no register or SRAM clock pin
trunks = []
for name, (pins, wires) in clock_nets.items():
    leaf = False
    for instance, pin in pins:
        master = components.get(instance, ("",))[0]
        if master.startswith(("SDF", "DFF", "fakeram")) and pin in ("CLK", "clk"):
            leaf = True
    if not leaf:
        trunks.append(name)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")


def box(x0, y0, x1, y1):
    return kdb.DBox(x0, y0, x1, y1)


# Cell density on a 2 um grid, in five steps
tile = 2.0
columns = int((die[2] - die[0]) / tile) + 1
rows = int((die[3] - die[1]) / tile) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
skipped = ("TAPCELL", "FILLER", "DECAP")
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        sys.exit("picture: no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        macros.append((name, x, y, x + width, y + height))
        continue
    if master.startswith(skipped):
        continue
    column = min(int((x + width / 2 - die[0]) / tile), columns - 1)
    row = min(int((y + height / 2 - die[1]) / tile), rows - 1)
    area[row][column] += width * height

density_layers = [layout.layer(100 + step, 0) for step in range(5)]
for row in range(rows):
    for column in range(columns):
        fill = area[row][column] / (tile * tile)
        if fill <= 0.0:
            continue
        step = min(int(fill * 5), 4)
        x0 = die[0] + column * tile
        y0 = die[1] + row * tile
        top.shapes(density_layers[step]).insert(box(x0, y0, x0 + tile, y0 + tile))

# Macros, labelled by buffer and bank, or index bank
macro_layer = layout.layer(200, 0)
label_layer = layout.layer(201, 0)
for name, x0, y0, x1, y1 in macros:
    top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
    work = re.match(r"u_work_buffer(\d)\.u_bank(\d)_(data|pos)", name)
    index = re.match(r"u_index_store\.u_bank(\d)", name)
    if work:
        lines = ["buf " + work.group(1), "bank " + work.group(2), work.group(3)]
    elif index:
        lines = ["index", "bank " + index.group(1)]
    else:
        lines = [name]
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    spacing = 4.0
    for number, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - number) * spacing
        text = kdb.DText(line, kdb.DTrans(centre_x, centre_y + offset))
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)

# Clock trunks on the grade's layers; anything else of theirs is thin and grey
trunk_layers = {"M6": layout.layer(300, 0), "M7": layout.layer(301, 0)}
other_layer = layout.layer(302, 0)
trunk_wire = 0.0
for name in trunks:
    for layer, start, end in clock_nets[name][1]:
        x0, y0 = start[0] / units, start[1] / units
        x1, y1 = end[0] / units, end[1] / units
        half = 0.35
        shape = box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        top.shapes(trunk_layers.get(layer, other_layer)).insert(shape)
        if layer in trunk_layers:
            trunk_wire += abs(x1 - x0) + abs(y1 - y0)

# Marked cells, drawn at least 1.5 um wide to be seen
mark_layer = layout.layer(500, 0)
patterns = os.environ.get("PICTURE_MARK", "").split()
marked = 0
for name, (master, x, y, orient) in components.items():
    if not patterns or master.startswith(skipped) or not any(fnmatch.fnmatchcase(name, p) for p in patterns):
        continue
    width, height = sizes[master]
    grow_x = max(0.0, (1.5 - width) / 2)
    grow_y = max(0.0, (1.5 - height) / 2)
    top.shapes(mark_layer).insert(box(x - grow_x, y - grow_y, x + width + grow_x, y + height + grow_y))
    marked += 1
if patterns and not marked:
    sys.exit("picture: no cell matches PICTURE_MARK")

outline_layer = layout.layer(400, 0)
top.shapes(outline_layer).insert(box(*die))

view = klay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "3.2")
view.set_config("text-color", "#ffffff")
view.set_config("apply-text-trans", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()


def show(layer_index, fill, frame, dither=0, width=1):
    properties = klay.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (layout.get_info(layer_index).layer, layout.get_info(layer_index).datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for step, colour in enumerate([0x1d2a44, 0x24466e, 0x2f6f91, 0x3f9aa3, 0x7fcfa8]):
    show(density_layers[step], colour, colour)
show(macro_layer, 0x3a3a3a, 0xd0d0d0, width=2)
show(other_layer, 0x808080, 0x808080)
show(trunk_layers["M6"], 0xffb000, 0xffb000)
show(trunk_layers["M7"], 0xff3860, 0xff3860)
show(mark_layer, 0xff40ff, 0xff40ff)
show(outline_layer, 0x000000, 0xe0e0e0, dither=1, width=2)
show(label_layer, 0xffffff, 0xffffff)

view.zoom_box(kdb.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = int(pixels * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(png_path, pixels, height)
print("picture: %s, %d components, %d macros, %d trunk nets, %.0f um of trunk on M6 and M7, %d cells marked"
      % (png_path, len(components), len(macros), len(trunks), trunk_wire, marked))
