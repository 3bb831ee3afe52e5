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
# or, for a whole layout, the same without boxes.
import glob
import os
import sys

import pya


# The viewer takes SystemExit as a clean end, so a failure exits by hand
def fail(message):
    print(f"drc windows: FAIL {message}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)

COLUMNS, ROWS = 23, 15
DIE = (229.068, 144.99)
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
