# ============================================================================
# fill.py: metal, Activ and GatPoly fill inside the seal ring
# ============================================================================

import time

import pya

# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------

# Layer numbers of the drawing, pin and fill purposes, and the fill passes of
# each layer: the keep-out from drawn shapes and earlier fill, the fill shape
# and its pitch, all in um, and whether the pattern lies on one grid or is
# aligned to each free polygon of its own (local). Metal1 and the top metals
# keep the kit's own fill script's wide keep-outs. On Metal2 to Metal4,
# squares of 3 um on one grid fill the open areas, and squares of 2 um and
# 1 um, each aligned to its free polygon, the gaps between wires, 0.43 um
# from drawn metal and from other fill (rules MFil.c and M2Fil.b ask 0.42;
# the filler is 1 um wide at least and 5 um at most). Local alignment can
# put two squares of one polygon closer than that, so a local pass drops
# every square that is. On the GDS of run route-s2, squares of 1 um on one
# grid, 0.5 um from drawn metal, left the core's 800 um windows at 18.7%
# Metal2 against 25% (MFil.h); four grids of 1 um and 2 um squares gave 22.1%
# to 23.1%, and local alignment 26.1% at the least window. Metal5 keeps the
# grid fill, which gave it 54.3% of the die: the dense fill read 59.3%
# against the maximum of 60%. The extraction reads the database, not the
# fill, so the timing figures leave fill coupling out.
DENSE_PASSES = [(0.43, 3.0, 3.0, 3.6, 3.6, False), (0.43, 2.0, 2.0, 2.43, 2.43, True),
                (0.43, 1.0, 1.0, 1.43, 1.43, True)]
GRID_PASSES = [(0.6, 3.0, 3.0, 3.6, 3.6, False), (0.5, 1.0, 1.0, 1.5, 1.5, False)]
METAL_FILL = [
    # name       layer  passes: keep-out, width, height, pitch_x, pitch_y, local
    ("Metal1",       8, [(1.5, 2.0, 2.0, 3.2, 3.2, False)]),
    ("Metal2",      10, DENSE_PASSES),
    ("Metal3",      30, DENSE_PASSES),
    ("Metal4",      50, DENSE_PASSES),
    ("Metal5",      67, GRID_PASSES),
    ("TopMetal1",  126, [(3.0, 5.0, 10.0, 8.1, 13.1, False)]),
    ("TopMetal2",  134, [(3.0, 5.0, 10.0, 8.1, 13.1, False)]),
]

DRAWING     = 0
PIN         = 2
FILLER      = 22
NOFILL      = 23
SLIT        = 24
TRANS       = (26, 0)
EDGESEAL    = (39, 0)
NOMETFILLER = (160, 0)
ACTIV       = 1
GATPOLY     = 5

# The SRAMs get no fill on any layer over them
MACRO_PREFIX = "RM_IHPSG13_"

# One front-end tile holds an Activ bar and a GatPoly bar beside it. The
# rules set no space between the two kinds of fill, only an end cap where
# GatPoly fill crosses Activ fill, and here it never does. The core's rows
# are full of cells and fill cells, so the tiles lie almost only between
# the core and the pads, and that ring has to lift GatPoly above its
# global minimum of 15%: with the cells and fill cells at 11.7% of the die,
# a tile of 34% Activ and 37% GatPoly gives about 17% GatPoly and 38%
# Activ (minimum 35%).
FRONT_KEEPOUT = 1.1
FRONT_PITCH   = (5.0, 4.4)
FRONT_ACTIV   = (0.0, 0.0, 2.2, 3.4)
FRONT_GATPOLY = (2.4, 0.0, 4.8, 3.4)

TILE = 400.0

# The die is filled in vertical stripes, one process each, which a last step
# joins (FILL_PARTS in the Makefile). The count is fixed so that the fill
# does not depend on the machine. Fill stays this far inside each stripe,
# so that squares of two stripes keep the fill's spacing.
STRIPE_EDGE = 0.25

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

started = time.time()

# A stripe's process writes its lines to a log of its own
if "log" in globals():
    import sys
    sys.stdout = open(log, "w", buffering=1)

# Merge mode: the sealed layout and the stripes' fill cells, each stripe's
# fill placed once in the top cell
if "parts_list" in globals():
    layout = pya.Layout()
    layout.read(input)
    top = layout.cell(topcell)
    for path in parts_list.split():
        before = set(cell.cell_index() for cell in layout.each_cell())
        layout.read(path)
        for cell in layout.top_cells():
            if cell.cell_index() not in before and cell.name.startswith("fill_stripe_"):
                top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output, options)
    print("fill: merged %d stripes into %s in %.0f s" % (len(parts_list.split()), output, time.time() - started))
    raise SystemExit(0)

layout = pya.Layout()
layout.read(input)
top = layout.cell(topcell)
dbu = layout.dbu
part = int(part)
parts = int(parts)


def units(microns):
    return int(round(microns / dbu))


def box(x1, y1, x2, y2):
    return pya.Box(units(x1), units(y1), units(x2), units(y2))


# Cells placed by the database: every child of the top cell but the via
# cells that the DEF reader makes and the seal ring
placed = {}
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_") and not cell.name.startswith("sealring"):
        placed.setdefault(cell.cell_index(), []).append(instance)

outlines = pya.Region()
macros = pya.Region()
for cell_index, instances in placed.items():
    for instance in instances:
        outlines.insert(instance.bbox())
        if layout.cell(cell_index).name.startswith(MACRO_PREFIX):
            macros.insert(instance.bbox())
outlines.merge()
macros.merge()

seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGESEAL)))
if seal.is_empty():
    raise RuntimeError("no seal ring in %s: the fill stays inside it" % top.name)
inside = seal.merged().holes()

# This process's stripe of the die, and the cell that takes its fill
die = top.bbox()
stripe_left = die.left + die.width() * part // parts
stripe_right = die.left + die.width() * (part + 1) // parts
stripe = pya.Box(stripe_left, die.bottom, stripe_right, die.top)
search = stripe.enlarged(units(10.0), 0)
inside = inside & pya.Region(stripe.enlarged(-units(STRIPE_EDGE), 0))
fill_top = layout.create_cell("fill_stripe_%d" % part)
print("fill: stripe %d of %d, x %.1f to %.1f um, %d placed cells, inside the seal ring %.0f um2" %
      (part, parts, stripe_left * dbu, stripe_right * dbu,
       sum(len(i) for i in placed.values()), inside.area() * dbu * dbu))


# The database's own shapes on a layer (wires, vias, pins and the grid),
# with the cells' shapes taken as each placed cell's box on that layer
def drawn(number, purposes):
    region = pya.Region()
    for purpose in purposes:
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, search)
        shapes.unselect_cells(list(placed.keys()))
        region.insert(shapes)
        for cell_index, instances in placed.items():
            if layout.cell(cell_index).bbox(index).empty():
                continue
            for instance in instances:
                if instance.bbox().overlaps(search):
                    region.insert(instance.bbox(index))
    return region.merged()


def fill_cell(name, shapes):
    cell = layout.create_cell("%s_s%d" % (name, part))
    for number, rectangle in shapes:
        cell.shapes(layout.layer(number, FILLER)).insert(box(*rectangle))
    return cell


def fill(area, cell, shape, pitch_x, pitch_y):
    """Place the fill cell on one grid over the area, tile by tile. Returns the shape count."""
    extent = area.bbox()
    step = units(TILE)
    for x in range(extent.left, extent.right, step):
        for y in range(extent.bottom, extent.top, step):
            part_area = area & pya.Region(pya.Box(x, y, x + step, y + step))
            if not part_area.is_empty():
                fill_top.fill_region(part_area, cell.cell_index(), box(*shape),
                                     pya.Vector(units(pitch_x), 0), pya.Vector(0, units(pitch_y)),
                                     pya.Point(0, 0))
    return sum(instance.cell_inst.size() for instance in fill_top.each_inst()
               if instance.cell_index == cell.cell_index())


def fill_local(area, number, shape, pitch_x, pitch_y, spacing):
    """Squares aligned to each free polygon, tile by tile, and what they leave
    filled again twice; every square closer than the spacing to another, or
    touching one, is dropped. The squares go into the stripe's cell as
    shapes. Returns the count kept and the count dropped."""
    scratch = layout.create_cell("fill_scratch")
    fill_box = box(*shape)
    rows = pya.Vector(units(pitch_x), 0)
    columns = pya.Vector(0, units(pitch_y))
    margin = pya.Vector(units(pitch_x) - fill_box.width(), units(pitch_y) - fill_box.height())
    square = layout.create_cell("fill_square")
    square.shapes(layout.layer(number, FILLER)).insert(fill_box)
    extent = area.bbox()
    step = units(TILE)
    for x in range(extent.left, extent.right, step):
        for y in range(extent.bottom, extent.top, step):
            part_area = area & pya.Region(pya.Box(x, y, x + step, y + step))
            for _ in range(3):
                if part_area.is_empty():
                    break
                remaining = pya.Region()
                scratch.fill_region(part_area, square.cell_index(), fill_box, rows, columns, None,
                                    remaining, margin, None)
                part_area = remaining
    squares = pya.Region()
    squares.insert(scratch.begin_shapes_rec(layout.layer(number, FILLER)))
    # Squares that touch or overlap merge into one polygon and are dropped
    # with it; of the single squares, those too close to another go too
    area_of_one = fill_box.area()
    singles = squares.merged().with_area(area_of_one, area_of_one + 1, False).rectangles()
    markers = singles.space_check(units(spacing)).polygons()
    kept = singles.not_interacting(markers)
    fill_top.shapes(layout.layer(number, FILLER)).insert(kept)
    scratch.delete()
    square.delete()
    return kept.count(), squares.count() - kept.count()


# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

trans = pya.Region(top.begin_shapes_rec(layout.layer(*TRANS)))
no_metal = pya.Region(top.begin_shapes_rec(layout.layer(*NOMETFILLER))) + macros
for name, number, passes in METAL_FILL:
    drawn_metal = drawn(number, [DRAWING, PIN, NOFILL, SLIT])
    for index, (keepout, width, height, pitch_x, pitch_y, local) in enumerate(passes):
        blocked = (drawn_metal
                   + pya.Region(top.begin_shapes_rec_overlapping(layout.layer(number, FILLER), search))
                   + pya.Region(fill_top.begin_shapes_rec(layout.layer(number, FILLER))))
        blocked.size(units(keepout))
        area = inside - blocked - no_metal - trans.sized(units(4.9 if number > 100 else 1.0))
        shape = (0.0, 0.0, width, height)
        if local:
            count, dropped = fill_local(area, number, shape, pitch_x, pitch_y, keepout)
            print("fill: %-9s %8d shapes of %.1f x %.1f um, each aligned to its polygon (%d dropped), %.0f s" %
                  (name, count, width, height, dropped, time.time() - started))
        else:
            cell = fill_cell("fill_%s_%d" % (name, index), [(number, shape)])
            count = fill(area, cell, shape, pitch_x, pitch_y)
            print("fill: %-9s %8d shapes of %.1f x %.1f um, %.0f s" %
                  (name, count, width, height, time.time() - started))

# ----------------------------------------------------------------------------
# Activ and GatPoly fill
# ----------------------------------------------------------------------------

# Front-end fill stays off every placed cell, so it changes no device, and
# clear of the drawn Activ, GatPoly and wells that the top cell holds
front = outlines + drawn(ACTIV, [DRAWING, NOFILL]) + drawn(GATPOLY, [DRAWING, NOFILL])
front.size(units(FRONT_KEEPOUT))
area = inside - front - trans.sized(units(1.1))
cell = fill_cell("fill_front", [(ACTIV, FRONT_ACTIV), (GATPOLY, FRONT_GATPOLY)])
count = fill(area, cell, (FRONT_ACTIV[0], FRONT_ACTIV[1], FRONT_GATPOLY[2], FRONT_GATPOLY[3]), *FRONT_PITCH)
print("fill: Activ and GatPoly %d tiles, %.0f s" % (count, time.time() - started))

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.select_cell(fill_top.cell_index())
layout.write(output, options)
print("fill: wrote stripe %d to %s in %.0f s" % (part, output, time.time() - started))
