# ============================================================================
# cases.py: drawn TopMetal2 cases for check-topmetal2
# ============================================================================

# Writes one GDS per case, each with a top cell tca_chip that holds two
# parallel TopMetal2 lines, as the kit's rule TM2.bR judges them (5 um
# beside a line wider than 5 um over a parallel run of more than 50 um).
#   klayout -b -r tests/topmetal2/cases.py -rd output=FOLDER
# The case's name ends in _fail where the check must reject it.

import os

import pya

topmetal2 = (134, 0)
inductor = (27, 0)

# name: (first width, second width, gap, run length, over an inductor)
cases = {
    "rings_4um_fail": (10.0, 10.0, 4.0, 2000.0, False),
    "rings_5um": (10.0, 10.0, 5.0, 2000.0, False),
    "wide_beside_strap_fail": (10.0, 4.0, 4.9, 200.0, False),
    "short_run": (10.0, 10.0, 4.0, 50.0, False),
    "straps_only": (5.0, 4.0, 2.0, 2000.0, False),
    "inductor": (10.0, 10.0, 4.0, 200.0, True),
}

folder = os.path.abspath(output)
os.makedirs(folder, exist_ok=True)
for name, (first, second, gap, run, over_inductor) in cases.items():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tca_chip")
    metal = layout.layer(*topmetal2)
    top.shapes(metal).insert(pya.DBox(0.0, 0.0, run, first))
    top.shapes(metal).insert(pya.DBox(0.0, first + gap, run, first + gap + second))
    if over_inductor:
        top.shapes(layout.layer(*inductor)).insert(pya.DBox(-10.0, -10.0, run + 10.0, first + gap + second + 10.0))
    layout.write(os.path.join(folder, name + ".gds"))
