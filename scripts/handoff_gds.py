import os
import re
import sys

import klayout.db as db

handoff = os.environ["HANDOFF"]
failures = 0


def row(view, check, result, verdict):
    global failures
    line = f"{view:<22} {check:<26} {result:<58} {verdict}".rstrip()
    print(line)
    if "ROWS" in os.environ:
        with open(os.environ["ROWS"], "a") as stream:
            stream.write(line + "\n")
    if verdict == "FAIL":
        failures += 1


def read(level):
    path = f"{handoff}/{level}/{level}.gds"
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        row(f"{level}.gds", "read", str(error).splitlines()[0], "FAIL")
        sys.exit(1)
    return layout


def outline(level):
    with open(f"{handoff}/{level}/{level}.lef") as stream:
        text = stream.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    overlap = re.search(r"LAYER OVERLAP ;\n((?:\s+RECT .*\n)+)", text)
    arms = []
    if overlap:
        arms = [tuple(map(float, line.split()[1:5])) for line in overlap.group(1).strip().splitlines()]
    return float(size.group(1)), float(size.group(2)), arms


def shape_counts(layout, cell):
    return {
        (info.layer, info.datatype): cell.shapes(index).size()
        for index, info in zip(layout.layer_indexes(), layout.layer_infos())
        if cell.shapes(index).size()
    }


# TILE
tile = read("sch_tile")
width, height, _ = outline("sch_tile")
top_cell = tile.top_cell()
box = top_cell.dbbox()
row("sch_tile.gds", "top cell", f"{top_cell.name}, {box.width():.3f} x {box.height():.3f} um",
    "PASS" if top_cell.name == "sch_tile" and abs(box.width() - width) < 1e-3
    and abs(box.height() - height) < 1e-3 else "FAIL")
tile_shapes = shape_counts(tile, top_cell)

# TOP
top = read("sch_top")
width, height, arms = outline("sch_top")
top_cell = top.top_cell()
box = top_cell.dbbox()
row("sch_top.gds", "top cell", f"{top_cell.name}, {box.width():.3f} x {box.height():.3f} um",
    "PASS" if top_cell.name == "sch_top" and abs(box.width() - width) < 1e-3
    and abs(box.height() - height) < 1e-3 else "FAIL")

# The tile's layout must be in the top's GDS as the tile's own GDS holds it.
placed = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
inner = top.cell("sch_tile")
same = inner is not None and shape_counts(top, inner) == tile_shapes
row("sch_top.gds", "tile layout",
    f"{placed.get('sch_tile', 0)} placements of sch_tile, "
    f"{sum(tile_shapes.values())} shapes, {'equal to' if same else 'differing from'} sch_tile.gds",
    "PASS" if same and placed.get("sch_tile") == 8 else "FAIL")

# The kit's fakeram has no layout, so the SRAMs stay empty cells.
for memory in ("fakeram_256x64", "fakeram7_256x32"):
    cell = top.cell(memory)
    empty = cell is not None and cell.is_empty()
    row("sch_top.gds", f"{memory}", f"{placed.get(memory, 0)} placements of an empty cell (abstract only)",
        "PASS" if empty and placed.get(memory) == 2 else "FAIL")

# Nothing may be drawn in the notch. The stream holds two markers there: the die area box
# (235/0) over the whole bounding box, and the notch's placement blockage on a layer of its own.
upper = [arm for arm in arms if abs(arm[3] - height) < 1e-3]
lower = [arm for arm in arms if abs(arm[1]) < 1e-3]
if len(upper) != 1 or len(lower) != 1:
    row("sch_top.gds", "notch", "no L outline in sch_top.lef", "FAIL")
else:
    notch = db.DBox(upper[0][2], lower[0][3], width, height)
    drawn = 0
    markers = []
    for index, info in zip(top.layer_indexes(), top.layer_infos()):
        shapes = top_cell.begin_shapes_rec_touching(index, notch.enlarged(-0.001, -0.001))
        while not shapes.at_end():
            found = shapes.shape().dbbox().transformed(shapes.dtrans())
            if (info.layer, info.datatype) == (235, 0) and found == top_cell.dbbox():
                markers.append("die area 235/0")
            elif found == notch:
                markers.append(f"blockage {info.layer}/{info.datatype}")
            else:
                drawn += 1
            shapes.next()
    row("sch_top.gds", "notch", f"{drawn} drawn shapes from ({notch.left:.3f}, {notch.bottom:.3f}), "
        f"markers: {', '.join(markers) or 'none'}", "PASS" if drawn == 0 else "FAIL")

sys.exit(1 if failures else 0)
