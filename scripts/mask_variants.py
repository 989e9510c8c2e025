# Changed copies of a macro GDS for the mask comparison's own tests
import os
import shutil

import klayout.db as db

METAL2 = (10, 0)
METAL2_FILL = (10, 22)
METAL2_TEXT = (10, 25)
VIA2 = (29, 0)
METAL3 = (30, 0)
METAL4 = (50, 0)
BOUNDARY = (189, 4)
SITE = 0.48
ROW_HEIGHT = 3.78
SMALL_CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_buf_1", "sg13g2_dfrbp_1",
               "sg13g2_mux2_1", "sg13g2_tielo", "sg13g2_fill_2", "sg13g2_decap_4"]
SMALL_ROWS = 4
SMALL_WIDTH = 40.32

top_name = globals().get("top", "oshun_cpd")
out_dir = globals()["out"]
os.makedirs(out_dir, exist_ok=True)


def units(layout, microns):
    return int(round(microns / layout.dbu))


def box(layout, left, bottom, right, top):
    return db.Box(units(layout, left), units(layout, bottom), units(layout, right), units(layout, top))


def small_placement(path):
    """Rows of the kit's cells under a top cell, with a few wires, fill and a pin."""
    layout = db.Layout()
    layout.read(path)
    top = layout.create_cell(top_name)
    number = 0
    for row in range(SMALL_ROWS):
        x = 0.0
        while True:
            cell = layout.cell(SMALL_CELLS[number % len(SMALL_CELLS)])
            width = cell.dbbox_per_layer(layout.layer(*BOUNDARY)).width()
            if x + width > SMALL_WIDTH:
                break
            if row % 2:
                transform = db.Trans(db.Trans.M0, units(layout, x), units(layout, (row + 1) * ROW_HEIGHT))
            else:
                transform = db.Trans(db.Trans.R0, units(layout, x), units(layout, row * ROW_HEIGHT))
            instance = top.insert(db.CellInstArray(cell.cell_index(), transform))
            instance.set_property(1, f"cell_{row}_{number}")
            number += 1
            x += width
    height = SMALL_ROWS * ROW_HEIGHT
    top.shapes(layout.layer(*BOUNDARY)).insert(box(layout, 0, 0, SMALL_WIDTH, height))
    for x in (3.0, 13.0, 23.0):
        top.shapes(layout.layer(*METAL2)).insert(box(layout, x, 0.5, x + 0.2, height - 0.5))
        top.shapes(layout.layer(*VIA2)).insert(box(layout, x + 0.005, 7.5, x + 0.195, 7.69))
    top.shapes(layout.layer(*METAL3)).insert(box(layout, 1.0, 7.4, SMALL_WIDTH - 1.0, 7.79))
    top.shapes(layout.layer(*METAL4)).insert(box(layout, 30.0, 0.5, 31.0, height - 0.5))
    top.shapes(layout.layer(*METAL2_FILL)).insert(box(layout, 33.0, 2.0, 35.0, 4.0))
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.Text("residual", db.Trans(units(layout, 3.1), units(layout, 1.0))))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    return layout


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def free_box(layout, top, key, width, length):
    """A vertical wire near the die centre that touches no shape of its layer."""
    index = layout.layer(*key)
    centre = top.bbox().center()
    step = units(layout, 0.05)
    for row in range(200):
        for column in range(800):
            dx = (column // 2 + 1) * step * (1 if column % 2 else -1)
            dy = (row // 2) * units(layout, length + 0.5) * (1 if row % 2 else -1)
            left = centre.x + dx
            bottom = centre.y + dy
            wire = db.Box(left, bottom, left + units(layout, width), bottom + units(layout, length))
            if db.RecursiveShapeIterator(layout, top, index, wire, True).at_end():
                return wire
    raise RuntimeError(f"no free place for a wire on {key[0]}/{key[1]}")


def add_wire(layout, key):
    top = layout.cell(top_name)
    wire = free_box(layout, top, key, 0.2, 2.0)
    top.shapes(layout.layer(*key)).insert(wire)
    return f"{key[0]}/{key[1]} wire {wire.to_dtype(layout.dbu)}"


def move_cell(layout):
    """Moves the first logic cell by name one site to the east."""
    top = layout.cell(top_name)
    named = []
    for instance in top.each_inst():
        name = instance.property(1)
        cell = instance.cell.name
        if name is not None and not any(word in cell for word in ("fill", "decap", "tap", "antenna")):
            named.append((str(name), instance))
    name, instance = min(named, key=lambda entry: entry[0])
    before = instance.dcplx_trans
    instance.transform(db.Trans(units(layout, SITE), 0))
    return f"{name} {instance.cell.name} from {before} to {instance.dcplx_trans}"


# The variants are made from a copy, which stays the reference even when the
# source is rebuilt meanwhile.
base = os.path.join(out_dir, "base.gds")
if globals().get("library"):
    small_placement(globals()["library"]).write(base)
else:
    shutil.copyfile(globals()["source"], base)

variants = [
    ("same", lambda layout: "unchanged"),
    ("metal2_wire", lambda layout: add_wire(layout, METAL2)),
    ("cell_moved", move_cell),
    ("metal4_shape", lambda layout: add_wire(layout, METAL4)),
]
for name, change in variants:
    layout = load(base)
    what = change(layout)
    layout.write(os.path.join(out_dir, f"{name}.gds"))
    print(f"variant {name}: {what}", flush=True)
