# ============================================================================
# antenna_wire.py: inverter with a long Metal1 wire on its gate
# ============================================================================

# Writes a GDS whose top cell holds one sg13g2_inv_1 with a 2 mm Metal1 wire
# from its input pin and no diode, which check-antenna must reject.
#   klayout -b -r tests/faults/antenna_wire.py -rd output=FILE.gds

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
metal1 = (8, 0)
metal1_pin = (8, 2)
wire_length = 2000.0
wire_width = 0.3

layout = pya.Layout()
layout.read(kit)
inverter = layout.cell("sg13g2_inv_1")

# Input pin shape
pin_layer = layout.find_layer(*metal1_pin)
pin_box = None
for shape in inverter.shapes(pin_layer).each():
    box = shape.bbox()
    label = [t.text.string for t in inverter.shapes(layout.find_layer(8, 25)).each() if t.is_text() and box.contains(t.text.trans.disp.to_p())]
    if label == ["A"]:
        pin_box = box
if pin_box is None:
    raise SystemExit("sg13g2_inv_1 has no Metal1 pin labelled A")

top = layout.create_cell("tca_chip")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))

# Wire from the pin to the west, clear of the cell's supply rails
dbu = layout.dbu
x = pin_box.center().x
y = pin_box.center().y
half = int(wire_width / 2 / dbu)
top.shapes(layout.layer(*metal1)).insert(pya.Box(x - int(wire_length / dbu), y - half, x, y + half))

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
