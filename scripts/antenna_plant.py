# Planted antenna fault

import pya

# Draw one gate whose Metal2 plate reaches a diode only through Metal3, alone in a top cell.
# The kit's deck credits the diode to the gate and passes it; a deck that counts a diode only
# from the metal that joins it finds 1,000 on Metal2 against 200.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_cell)


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(left, bottom, right, top_edge))


# Gate of 0.2 x 0.5 um, its poly contacted over field
draw(1, 0.0, 0.0, 2.0, 0.5)
draw(5, 0.9, -0.3, 1.1, 2.1)
draw(5, 0.7, 1.5, 1.3, 2.1)
draw(6, 0.92, 1.72, 1.08, 1.88)
draw(8, 0.6, 1.5, 1.4, 2.1)
draw(19, 0.905, 1.705, 1.095, 1.895)

# Metal2 plate of 100 um2 over the gate's contact
draw(10, 0.0, 1.5, 10.0, 11.5)

# Metal3 strap from the plate to the diode's own Metal2 and Metal1
draw(29, 8.905, 10.005, 9.095, 10.195)
draw(30, 8.6, 9.7, 30.4, 10.5)
draw(29, 29.905, 10.005, 30.095, 10.195)
draw(10, 29.6, 9.7, 30.4, 10.5)
draw(19, 29.905, 10.005, 30.095, 10.195)
draw(8, 29.6, 9.7, 30.4, 10.5)

# Diode: 1 um2 of contacted active, far from any poly
draw(6, 29.92, 10.02, 30.08, 10.18)
draw(1, 29.5, 9.6, 30.5, 10.6)

layout.write(out_gds)
print(f"Fault: gate with a 100 um2 Metal2 plate, its diode joined on Metal3 alone, in {out_gds}")
