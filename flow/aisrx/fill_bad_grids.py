import pya

# Two Metal2 fill squares of 2.6 um from grids of two free areas, 0.34 um apart.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aisrx")
top.shapes(layout.layer(189, 4)).insert(pya.DBox(0, 0, 50, 50))
fill = layout.layer(10, 22)
top.shapes(fill).insert(pya.DBox(10.0, 20.0, 12.6, 22.6))
top.shapes(fill).insert(pya.DBox(12.94, 17.48, 15.54, 20.08))
layout.write(gds_out)  # noqa: F821, given with -rd
