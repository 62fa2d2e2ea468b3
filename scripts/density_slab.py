# Planted density fault

import pya

# Cover the top cell's bounding box with one Metal2 shape
layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(top.bbox())
layout.write(out_gds)
print(f"Fault: one Metal2 shape over {top.bbox()} in {out_gds}")
