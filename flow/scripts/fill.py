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
# and its pitch, all in um. Metal1 and the top metals keep the kit's own
# fill script's wide keep-outs. On Metal2 to Metal5 those left Metal2 at
# 24.2% of the die against the global minimum of 35% (M2.j), and 800 um
# windows of the core under 25% on Metal2 to Metal5 (MFil.h), in the
# sign-off run of route-s2: there, large squares fill the open areas and
# small ones the gaps between wires, 0.6 and 0.5 um from drawn metal (the
# rules ask 0.42; MFil.a allows up to 4 um, MFil.a1 from 1 um). The
# extraction reads the database, not the fill, so the timing figures leave
# fill coupling out.
METAL_FILL = [
    # name       layer  passes: keep-out, width, height, pitch_x, pitch_y
    ("Metal1",       8, [(1.5, 2.0, 2.0, 3.2, 3.2)]),
    ("Metal2",      10, [(0.6, 3.0, 3.0, 3.6, 3.6), (0.5, 1.0, 1.0, 1.5, 1.5)]),
    ("Metal3",      30, [(0.6, 3.0, 3.0, 3.6, 3.6), (0.5, 1.0, 1.0, 1.5, 1.5)]),
    ("Metal4",      50, [(0.6, 3.0, 3.0, 3.6, 3.6), (0.5, 1.0, 1.0, 1.5, 1.5)]),
    ("Metal5",      67, [(0.6, 3.0, 3.0, 3.6, 3.6), (0.5, 1.0, 1.0, 1.5, 1.5)]),
    ("TopMetal1",  126, [(3.0, 5.0, 10.0, 8.1, 13.1)]),
    ("TopMetal2",  134, [(3.0, 5.0, 10.0, 8.1, 13.1)]),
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

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.cell(topcell)
dbu = layout.dbu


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
print("fill: %d placed cells, inside the seal ring %.0f um2" %
      (sum(len(i) for i in placed.values()), inside.area() * dbu * dbu))


# The database's own shapes on a layer (wires, vias, pins and the grid),
# with the cells' shapes taken as each placed cell's box on that layer
def drawn(number, purposes):
    region = pya.Region()
    for purpose in purposes:
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(placed.keys()))
        region.insert(shapes)
        for cell_index, instances in placed.items():
            if layout.cell(cell_index).bbox(index).empty():
                continue
            for instance in instances:
                region.insert(instance.bbox(index))
    return region.merged()


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, rectangle in shapes:
        cell.shapes(layout.layer(number, FILLER)).insert(box(*rectangle))
    return cell


def fill(area, cell, shape, pitch_x, pitch_y):
    """Place the fill cell on one grid over the area, tile by tile. Returns the shape count."""
    extent = area.bbox()
    step = units(TILE)
    for x in range(extent.left, extent.right, step):
        for y in range(extent.bottom, extent.top, step):
            part = area & pya.Region(pya.Box(x, y, x + step, y + step))
            if not part.is_empty():
                top.fill_region(part, cell.cell_index(), box(*shape),
                                pya.Vector(units(pitch_x), 0), pya.Vector(0, units(pitch_y)), pya.Point(0, 0))
    return sum(instance.cell_inst.size() for instance in top.each_inst()
               if instance.cell_index == cell.cell_index())


# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

trans = pya.Region(top.begin_shapes_rec(layout.layer(*TRANS)))
no_metal = pya.Region(top.begin_shapes_rec(layout.layer(*NOMETFILLER))) + macros
for name, number, passes in METAL_FILL:
    drawn_metal = drawn(number, [DRAWING, PIN, NOFILL, SLIT])
    for index, (keepout, width, height, pitch_x, pitch_y) in enumerate(passes):
        blocked = drawn_metal + pya.Region(top.begin_shapes_rec(layout.layer(number, FILLER)))
        blocked.size(units(keepout))
        area = inside - blocked - no_metal - trans.sized(units(4.9 if number > 100 else 1.0))
        shape = (0.0, 0.0, width, height)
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
layout.write(output, options)
print("fill: wrote %s in %.0f s" % (output, time.time() - started))
