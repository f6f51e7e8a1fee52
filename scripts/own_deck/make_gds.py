# Own DRC rule cases: write a small GDS of rectangles, for scripts/own_deck/cases.py.
# Run as: klayout -b -r scripts/own_deck/make_gds.py -rd out=FILE -rd shapes="L/D x0 y0 x1 y1; ..."
# (micrometres, top cell "case").

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("case")
for item in shapes.split(";"):
    item = item.strip()
    if not item:
        continue
    layer, *coordinates = item.split()
    number, datatype = (int(part) for part in layer.split("/"))
    x0, y0, x1, y1 = (float(value) for value in coordinates)
    top.shapes(layout.layer(number, datatype)).insert(pya.DBox(x0, y0, x1, y1))
layout.write(out)
