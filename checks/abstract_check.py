#!/usr/bin/env python3
# The hand-off abstract against the GDS and the pin order: size, pin names, layers, edges and
# the obstructions' windows around the pins
#
# Usage: python3 checks/abstract_check.py [HANDOFF_DIR]   (PLATFORM_DIR set as for the flow)

import os
import re
import sys
from pathlib import Path

import klayout.db as db

handoff = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/handoff")
platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
lef_path = handoff / "calambac_dict.lef"
gds_path = handoff / "calambac_dict.gds"
pins_path = handoff / "calambac_dict_pins.txt"

SIGNAL_LAYERS = {"M5"}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 10)]

failures = []


def fail(message):
    failures.append(message)
    print(f"abstract check: FAIL {message}")


def finish():
    if failures:
        print(f"abstract check: FAIL, {len(failures)} failures")
        sys.exit(1)


settings_path = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
tech_match = re.search(r"^set tech_lef \$platform_dir/(\S+)$", settings_path.read_text(), re.M)
if tech_match is None:
    fail("the flow settings set no tech_lef under the platform")
    finish()
tech_path = platform / tech_match.group(1)

for path in (lef_path, gds_path, pins_path, tech_path, platform / "KLayout" / "asap7.lyt"):
    if not path.is_file():
        fail(f"no file {path}")
finish()

# Spacing of each metal to wide metal, from its SPACING rules and the largest
# entry of its parallel run length table
spacing = {}
tech_text = tech_path.read_text()
for name in BLOCKED_LAYERS:
    block = re.search(rf"^\s*LAYER {name}\s*\n(.*?)^\s*END {name}\b", tech_text, re.M | re.S)
    if block is None:
        fail(f"the technology LEF has no layer {name}")
        continue
    words = re.sub(r'"[^"]*"|#[^\n]*', " ", block.group(1)).replace(";", " ; ").split()
    values = []
    for index, word in enumerate(words):
        if word == "SPACING" and re.fullmatch(r"[\d.]+", words[index + 1]):
            values.append(float(words[index + 1]))
        elif word == "SPACINGTABLE":
            if words[index + 1] != "PARALLELRUNLENGTH":
                fail(f"{name} has a spacing table of kind {words[index + 1]}, which this check does not read")
                continue
            end = words.index(";", index)
            rows = " ".join(words[index + 2:end]).split("WIDTH")
            lengths = len(rows[0].split())
            for row in rows[1:]:
                entries = row.split()
                if len(entries) != lengths + 1:
                    fail(f"{name} has a spacing table row 'WIDTH {row.strip()}' for {lengths} run lengths")
                values.extend(float(entry) for entry in entries[1:])
    if not values:
        fail(f"the technology LEF gives {name} no spacing")
    else:
        spacing[name] = max(values)
finish()

# Layer numbers from the kit's stream map
layer_map = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", (platform / "KLayout" / "asap7.lyt").read_text()):
    layer_map[name] = (int(number), int(datatype))
for name in BLOCKED_LAYERS + ["DIEAREA"] + [f"{layer}.LABEL" for layer in SIGNAL_LAYERS | SUPPLY_LAYERS]:
    if name not in layer_map:
        fail(f"the kit's stream map has no layer {name}")
finish()

# Abstract
macro = None
size = None
pins = {}
obstructions = {}
section = None
current = None
current_name = None
layer = None
for number, raw in enumerate(lef_path.read_text().splitlines(), 1):
    line = raw.split("#")[0].strip()
    if not line:
        continue
    words = line.rstrip(";").split()
    key = words[0]
    if key == "MACRO":
        macro = words[1]
    elif key == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif key == "PIN":
        current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        current_name = words[1]
        section = "pin"
    elif key == "OBS":
        section = "obs"
    elif key == "END" and section == "pin" and words[1:] == [current_name]:
        section = None
    elif key == "END" and section == "obs" and len(words) == 1:
        section = None
    elif key == "DIRECTION" and section == "pin":
        current["direction"] = words[1].lower()
    elif key == "USE" and section == "pin":
        current["use"] = words[1]
    elif key == "LAYER":
        layer = words[1]
    elif key == "RECT":
        box = tuple(float(value) for value in words[1:5])
        if section == "pin":
            current["shapes"].append((layer, box))
        elif section == "obs":
            obstructions.setdefault(layer, []).append(box)
        else:
            fail(f"calambac_dict.lef line {number}: a shape outside a pin or the obstructions")
    elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                 "PORT", "END", "SYMMETRY", "ORIGIN", "SITE", "SHAPE"):
        pass
    else:
        fail(f"calambac_dict.lef line {number}: unread statement '{line}'")
if macro != "calambac_dict" or size is None:
    fail(f"calambac_dict.lef has macro {macro} and size {size}")
finish()
width, height = size

# Pin order
order = {}
for line in pins_path.read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 6:
        fail(f"pin order: unread line '{line}'")
        continue
    edge, x, y, pin_layer, name, direction = fields
    order[name] = (edge, float(x), float(y), pin_layer, direction)

# Layout
layout = db.Layout()
layout.read(str(gds_path))
if len(layout.top_cells()) != 1:
    fail(f"the GDS has {len(layout.top_cells())} top cells")
    finish()
top = layout.top_cell()
dbu = layout.dbu


def layer_index(name):
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


def to_box(box):
    return db.Box(*(round(value / dbu) for value in box))


def covered(name, box):
    index = layer_index(name)
    if index is None:
        return False
    target = to_box(box)
    metal = db.Region(top.begin_shapes_rec_touching(index, target))
    return (db.Region(target) - metal).is_empty()


die_index = layer_index("DIEAREA")
die = db.Region(top.begin_shapes_rec(die_index)).bbox() if die_index is not None else db.Box()
if die.empty():
    fail("the GDS has no die area")
elif (die.left, die.bottom) != (0, 0) or abs(die.width() * dbu - width) > dbu or abs(die.height() * dbu - height) > dbu:
    fail(f"size {width} x {height} um, GDS die {die.to_dtype(dbu)}")

labels = {}
for name in SIGNAL_LAYERS | SUPPLY_LAYERS:
    index = layer_index(f"{name}.LABEL")
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, []).append((name, shape.text.x * dbu, shape.text.y * dbu))

# Signal pins
signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(signals ^ set(order)):
    fail(f"{name} is {'in the abstract only' if name in signals else 'in the pin order only'}")
for name in sorted(signals ^ {label for label in labels if label not in SUPPLIES}):
    fail(f"{name} is {'in the abstract but has no label in the GDS' if name in signals else 'labelled in the GDS only'}")
edges = {}
for name in sorted(signals & set(order)):
    pin = pins[name]
    edge, x, y, pin_layer, direction = order[name]
    if pin["direction"] != direction:
        fail(f"{name} is {pin['direction']} in the abstract and {direction} in the pin order")
    if len(pin["shapes"]) != 1:
        fail(f"{name} has {len(pin['shapes'])} shapes")
        continue
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    if layer != pin_layer or layer not in SIGNAL_LAYERS:
        fail(f"{name} is on {layer} in the abstract and on {pin_layer} in the pin order")
    if abs((x1 + x2) / 2 - x) > 0.001 or abs((y1 + y2) / 2 - y) > 0.001:
        fail(f"{name} lies at {(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f} and at {x}, {y} in the pin order")
    touches = {"north": y2 == height, "south": y1 == 0, "side": x1 == 0 or x2 == width}
    if not touches.get(edge, False):
        fail(f"{name} does not touch the {edge} edge")
    edges[edge] = edges.get(edge, 0) + 1
    if not covered(layer, (x1, y1, x2, y2)):
        fail(f"{name} has no {layer} metal under it in the GDS")
    if not any(label_layer == layer and x1 <= lx <= x2 and y1 <= ly <= y2 for label_layer, lx, ly in labels.get(name, [])):
        fail(f"{name}'s label in the GDS is not on its pin")

# Supply pins
for net, use in SUPPLIES.items():
    pin = pins.get(net)
    if pin is None or pin["use"] != use:
        fail(f"{net} is not a {use.lower()} pin of the abstract")
        continue
    layers = {}
    for layer, box in pin["shapes"]:
        if layer not in SUPPLY_LAYERS:
            fail(f"{net} has a shape on {layer}")
        elif not covered(layer, box):
            fail(f"{net} shape {box} on {layer} has no metal under it in the GDS")
        layers[layer] = layers.get(layer, 0) + 1
    if set(layers) != SUPPLY_LAYERS:
        fail(f"{net} has shapes on {sorted(layers)} only")
    print(f"abstract check: {net} {', '.join(f'{count} shapes on {layer}' for layer, count in sorted(layers.items()))}")
for layer in SUPPLY_LAYERS:
    power = db.Region([to_box(box) for shape_layer, box in pins.get("VDD", {"shapes": []})["shapes"] if shape_layer == layer])
    ground = db.Region([to_box(box) for shape_layer, box in pins.get("VSS", {"shapes": []})["shapes"] if shape_layer == layer])
    if not (power & ground).is_empty():
        fail(f"VDD and VSS shapes overlap on {layer}")

# Obstructions over the whole die on every metal, less a window around each
# pin shape of the layer: the shape grown by the layer's spacing to wide metal and
# clipped to the die
die_region = db.Region(to_box((0, 0, width, height)))
window_count = {}
for layer in BLOCKED_LAYERS:
    blocked = db.Region([to_box(box) for box in obstructions.get(layer, [])])
    grow = round(spacing[layer] / dbu)
    windows = db.Region()
    for name, pin in sorted(pins.items()):
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer:
                continue
            shape = db.Region(to_box(box))
            window = shape.sized(grow) & die_region
            windows += window
            window_count[layer] = window_count.get(layer, 0) + 1
            if not (shape & blocked).is_empty():
                fail(f"{name} on {layer} lies under an obstruction at {box}")
            elif not (window & blocked).is_empty():
                fail(f"{name} on {layer} has an obstruction closer than the spacing of {spacing[layer]} um at {box}")
    stray = die_region - blocked - windows
    if not stray.is_empty():
        fail(f"the obstructions leave part of {layer} open away from the pins, "
             f"{stray.area() * dbu * dbu:.4f} um2 within {stray.bbox().to_dtype(dbu)}")

finish()
print(f"abstract check: PASS, {width} x {height} um, {len(signals)} signal pins "
      f"({', '.join(f'{count} {edge}' for edge, count in sorted(edges.items()))}), "
      f"supply pins on {' and '.join(sorted(SUPPLY_LAYERS))}, obstructions on M1 to M9 open only around "
      f"{', '.join(f'{count} pin shapes on {layer}' for layer, count in sorted(window_count.items()))}")
