# GDS of the routed design: the DEF with the kit's cell layouts merged in
#
# klayout -zz -rd def=DEF -rd out=GDS -rd platform=DIR -rd lefs="..." -rd gds="..." -r flow/stream.py

import re

import pya


def fail(message):
    # KLayout takes sys.exit with a text as success, so a failure raises
    raise RuntimeError(f"stream: {message}")


platform_dir = platform  # noqa: F821 (given by -rd)
def_path = globals()["def"]
out_path = out  # noqa: F821
lef_paths = lefs.split()  # noqa: F821
gds_paths = gds.split()  # noqa: F821

# SRAM macros have no layout in the kit and stay black boxes
black_boxes = re.compile(r"^fakeram")

# Layer map and DEF reader settings of the platform's technology, with the
# LEF paths made absolute, because the technology counts them from the DEF's folder
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{len(top_cells)} top cells in {def_path}")
design = top_cells[0]

# Cell views from the LEF give way to the kit's layouts; the via cells that
# the DEF reader makes stay
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_paths:
    layout.read(path)

missing = []
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not black_boxes.match(cell.name) and not cell.name.startswith("VIA_"):
        missing.append(cell.name)
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")

# Port shapes are written on the pin datatype; the DRC deck and the trace of
# the metal read the drawing datatype, so the ports are drawn there too
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        pin_layer = layout.layer(info)
        drawing = layout.layer(pya.LayerInfo(info.layer, 0))
        design.shapes(drawing).insert(design.shapes(pin_layer))

# Only the design and what it uses goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design.name).copy_tree(design)
result.write(out_path)
print(f"stream: wrote {out_path}, {sum(1 for _ in result.each_cell())} cells")
