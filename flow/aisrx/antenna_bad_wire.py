import os

import pya

given = globals()

# An inverter whose input takes 90 um2 of Metal2, about 370 times its gate. With driven=1 a
# second inverter drives that net, but only through Metal3 at the far end, so its drain
# protects the gate from Metal3 on and not while Metal2 is etched.
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("aisrx")
via1, metal2, via2, metal3 = (layout.layer(number, 0) for number in (19, 10, 29, 30))
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans()))
top.shapes(via1).insert(pya.DBox(0.37, 1.59, 0.56, 1.78))
top.shapes(metal2).insert(pya.DBox(0.32, 1.535, 300.0, 1.835))
if given.get("driven") == "1":
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(pya.DVector(400.0, 0.0))))
    top.shapes(via1).insert(pya.DBox(400.87, 1.59, 401.06, 1.78))
    top.shapes(metal2).insert(pya.DBox(400.8, 1.5, 401.14, 1.9))
    top.shapes(via2).insert(pya.DBox(400.87, 1.59, 401.06, 1.78))
    top.shapes(via2).insert(pya.DBox(299.7, 1.59, 299.89, 1.78))
    top.shapes(metal3).insert(pya.DBox(299.6, 1.5, 401.14, 1.9))
for cell in [cell for cell in layout.top_cells() if cell.name != "aisrx"]:
    cell.prune_cell()
layout.write(gds_out)  # noqa: F821, given with -rd
