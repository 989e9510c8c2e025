# Density fill to the kit's rules, drawn as plain shapes into the top cell
import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def merged(number, datatype, within=None):
    """Shapes of a layer, those of the top cell alone, or all that touch an area."""
    index = layout.layer(number, datatype)
    if within is None:
        shapes = top.shapes(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, top, index, within, True)
    result = db.Region(shapes)
    result.merge()
    return result


# Outline, macros and cells
# The die is the DEF's outline (189/4 in the top cell itself). Fill keeps
# clear of the die edge, where the chip's wires meet the pins. Metal1 to
# Metal4 stay out of the SRAMs, which are drawn to their own rules, and
# Activ stays out of every cell.
die = merged(189, 4)
die_area = die.area()
die_box = die.bbox()
inside = die.sized(-units(2.0))
macros = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    if not name.startswith("VIA_"):
        cells.insert(instance.bbox())
cells.merge()


def grid(size, pitch):
    """Squares of the given size on a grid over the die."""
    columns = db.Region()
    rows = db.Region()
    x = die_box.left
    while x < die_box.right:
        columns.insert(db.Box(x, die_box.bottom, x + units(size), die_box.top))
        x += units(pitch)
    y = die_box.bottom
    while y < die_box.top:
        rows.insert(db.Box(die_box.left, y, die_box.right, y + units(size)))
        y += units(pitch)
    return columns & rows


# Fill per layer
# The free area, clear of the drawn shapes, is cut by a grid of squares, and
# pieces narrower than the least width go. Open areas take the squares' share
# of the area, below the kit's upper limits (60 % of the die, 75 % of any
# window), and narrow gaps between wires still take their strips. Metal fill
# is 1 um to 5 um wide with 0.42 um between pieces (MxFil.a1, a2 and b), and
# TopMetal1 fill at least 5 um and at most 10 um (TM1Fil.a, a1).
# Activ fill keeps 1.1 um from Cont and GatPoly and 1 um from NWell.
metal_grid = grid(1.6, 2.1)
fills = [
    ("Activ", (1, 0), [(1, 0, 0.5), (6, 0, 1.2), (5, 0, 1.2), (31, 0, 1.1), (26, 0, 1.1)], cells, grid(3.4, 4.4), 1.0),
    ("Metal1", (8, 0), [(8, 0, 0.5)], macros, metal_grid, 1.0),
    ("Metal2", (10, 0), [(10, 0, 0.5)], macros, metal_grid, 1.0),
    ("Metal3", (30, 0), [(30, 0, 0.5)], macros, metal_grid, 1.0),
    ("Metal4", (50, 0), [(50, 0, 0.5)], macros, metal_grid, 1.0),
    ("Metal5", (67, 0), [(67, 0, 0.5)], None, metal_grid, 1.0),
    ("TopMetal1", (126, 0), [(126, 0, 3.2)], None, grid(6.0, 9.0), 5.0),
]
fill_datatype = 22
filler_space = 0.45
shift = {"Metal1": 1.05, "Metal2": 1.05, "Metal3": 1.05, "Metal4": 1.05, "Metal5": 1.05}
manufacturing_grid = 0.005

# A metal-only change redraws the fill of the layers that it may change
# (-rd layers=...) and takes every other layer's fill unchanged from the
# layout it changes (-rd fill_from=...).
redrawn = [name for name, *rest in fills]
if "layers" in globals() and layers:
    redrawn = layers.split(",")
    unknown = set(redrawn) - {name for name, *rest in fills}
    if unknown:
        raise RuntimeError(f"no fill rule for {sorted(unknown)}")
    previous = db.Layout()
    previous.read(fill_from)
    for name, (number, datatype), *rest in fills:
        if name in redrawn:
            continue
        source_shapes = previous.top_cell().shapes(previous.layer(number, fill_datatype))
        top.shapes(layout.layer(number, fill_datatype)).insert(source_shapes)
        print(f"density {name:9s} fill taken from {fill_from} ({source_shapes.size()} shapes)", flush=True)

# Only the shapes near the area that may take fill are read, which keeps the
# SRAMs' and the cells' own layouts out of the work where they are excluded.
for name, (number, datatype), keepouts, excluded, pattern, least_width in fills:
    if name not in redrawn:
        continue
    free = inside.dup()
    if excluded is not None:
        free -= excluded.sized(units(1.0))
    drawn = merged(number, datatype, db.Region(die_box))
    for keep_number, keep_datatype, clearance in keepouts:
        if (keep_number, keep_datatype) == (number, datatype):
            keep = drawn
        else:
            keep = merged(keep_number, keep_datatype, free.sized(units(clearance) + 1))
        free -= keep.sized(units(clearance))
    # The sizing keeps right-angled corners square. Cut corners put fill
    # vertices off the kit's 5 nm grid, which its offgrid table counts.
    # One database unit less than half the least width keeps pieces of exactly
    # the least width, which TopMetal1 needs.
    half = units(least_width / 2) - 1
    added = ((free & pattern).sized(-half).sized(half) & free).rectilinear()

    # A second grid, shifted by half a pitch, fills what the first left between
    # the wires, at the filler spacing from the first grid's pieces. TopMetal1
    # fill needs 3 um between pieces (TM1Fil.b), which its grid already keeps.
    if name in shift:
        rest = free - added.sized(units(filler_space))
        shifted = pattern.moved(units(shift[name]), units(shift[name]))
        added += ((rest & shifted).sized(-half).sized(half) & rest).rectilinear()

    # An L-shaped piece can still be narrower than the least width across its
    # inner corner, so pieces that fail the width check go whole.
    narrow = added.width_check(units(least_width)).polygons()
    added -= added.interacting(narrow)
    off_grid = added.grid_check(units(manufacturing_grid), units(manufacturing_grid)).count()
    if off_grid:
        raise RuntimeError(f"{name} fill has {off_grid} vertices off the {manufacturing_grid} um grid")
    top.shapes(layout.layer(number, fill_datatype)).insert(added)
    print(f"density {name:9s} {100 * drawn.area() / die_area:5.1f} % drawn, "
          f"{100 * (drawn.area() + added.area()) / die_area:5.1f} % with fill ({added.count()} shapes)", flush=True)

layout.write(out)
