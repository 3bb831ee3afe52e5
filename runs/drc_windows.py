# Windows of sign-off DRC draws against the windows that hold a changed shape,
# or against every window of the die when no box file is given.
# The deck cuts the die into 23 x 15 windows. A window's file holds every
# shape that touches the window, whole, so its place is found from the
# grid's straps, which cross every window: the M9 straps that it holds span
# its width and the M8 straps its height, a strap's width beyond each side.
# Run with the
# layout viewer:
#   klayout -zz -rd boxes=build/eco/flow/reports/gds_layers_boxes.txt \
#     -rd runs="build/signoff/drc_seed1 build/signoff/drc_seed2" -r runs/drc_windows.py
# or, for a whole layout, the same without boxes. With the layout's DEF and
# the macros' LEFs as well, each window left unchecked is told as wholly over
# a macro, partly over one, or clear of them:
#     -rd layout_def=build/flow/6_final.def -rd macro_lefs="A.lef B.lef"
# and for the compact derivative -rd die=162.972x162.81 as well.
import glob
import os
import re
import sys

import pya


# The viewer takes SystemExit as a clean end, so a failure exits by hand
def fail(message):
    print(f"drc windows: FAIL {message}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)

# Base C's die unless -rd die=WIDTHxHEIGHT names another (in um); the deck's
# windows are about 10 um, so base C has 23 x 15 and the compact derivative's
# die (-rd die=162.972x162.81) 17 x 17, as its notes count them
DIE = (229.068, 144.99)
if globals().get("die"):
    try:
        DIE = tuple(float(value) for value in globals()["die"].split("x"))
    except ValueError:
        fail(f"die {globals()['die']} is not WIDTHxHEIGHT")
    if len(DIE) != 2:
        fail(f"die {globals()['die']} is not WIDTHxHEIGHT")
COLUMNS, ROWS = (int(-(-size // 10)) for size in DIE)
width, height = DIE[0] / COLUMNS, DIE[1] / ROWS


def cells_of(left, bottom, right, top):
    cells = set()
    for column in range(max(0, int(left // width)), min(COLUMNS - 1, int(right // width)) + 1):
        for row in range(max(0, int(bottom // height)), min(ROWS - 1, int(top // height)) + 1):
            cells.add((column, row))
    return cells


changed = set()
box_file = globals().get("boxes")
if box_file:
    for line in open(box_file):
        fields = line.split()
        if line.startswith("#") or len(fields) != 5:
            continue
        changed |= cells_of(*(float(value) for value in fields[1:]))
    print(f"windows holding a changed shape: {len(changed)} of {COLUMNS * ROWS}")
else:
    changed = {(column, row) for column in range(COLUMNS) for row in range(ROWS)}
    print(f"every window of the die: {len(changed)}")


def drawn(folder):
    found = set()
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        fail(f"no windows in {folder}")
    for path in files:
        layout = pya.Layout()
        layout.read(path)
        top = layout.top_cell()
        extent = []
        for key in ((90, 0), (80, 0)):
            index = layout.find_layer(pya.LayerInfo(*key))
            region = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
            if region.is_empty():
                fail(f"{path} holds no strap on layer {key[0]}")
            extent.append(region.bbox().to_dtype(layout.dbu))
        centre = pya.DPoint(extent[0].center().x, extent[1].center().y)
        found.add((int(centre.x // width), int(centre.y // height)))
    return found


checked = set()
seen = set()
for folder in runs.split():
    windows = drawn(folder)
    seen |= windows
    checked |= windows & changed
    if box_file:
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(windows)} windows, {len(windows & changed)} with changes; "
              f"cumulative {len(seen)} windows, {len(checked)} of {len(changed)} with changes")
    else:
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(windows)} windows; cumulative {len(seen)} of {len(changed)}")
left = sorted(changed - checked)
print("windows not yet checked: " + (" ".join(f"{c},{r}" for c, r in left) if left else "none"))


# Macros of the layout, from their LEF sizes and DEF places
layout_def = globals().get("layout_def")
if layout_def:
    sizes = {}
    for path in globals().get("macro_lefs", "").split():
        text = open(path).read()
        for name, w, h in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(w), float(h))
    if not sizes:
        fail("no macro with a SIZE in macro_lefs")
    units = None
    macros = []
    for line in open(layout_def):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match and match.group(2) in sizes:
            if units is None:
                fail(f"{layout_def} places a component before its UNITS line")
            w, h = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            macros.append((x, y, x + w, y + h))
    if not macros:
        fail(f"{layout_def} places none of the macros {' '.join(sorted(sizes))}")
    classes = {"wholly over a macro": [], "partly over a macro": [], "clear of the macros": []}
    for c, r in sorted(changed):
        x0, y0, x1, y1 = c * width, r * height, (c + 1) * width, (r + 1) * height
        covered = sum(max(0.0, min(x1, mx1) - max(x0, mx0)) * max(0.0, min(y1, my1) - max(y0, my0))
                      for mx0, my0, mx1, my1 in macros) / (width * height)
        key = "wholly over a macro" if covered > 0.999 else "partly over a macro" if covered > 0 else "clear of the macros"
        classes[key].append((c, r))
    print(f"{len(macros)} macros placed")
    for key, windows in classes.items():
        unchecked = [f"{c},{r}" for c, r in windows if (c, r) in left]
        print(f"windows {key}: {len(windows)}, checked {len(windows) - len(unchecked)}, unchecked: "
              + (" ".join(unchecked) if unchecked else "none"))
