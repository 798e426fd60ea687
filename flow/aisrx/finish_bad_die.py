import os

import pya

# A 600 um die with one of the kit's bond pads 20 um from its west edge.
pads = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/bondpad_70x70.gds")
layout = pya.Layout()
layout.dbu = 0.001
layout.read(pads)
pad = layout.cell("bondpad_70x70")
top = layout.create_cell("aisrx")
top.shapes(layout.layer(189, 4)).insert(pya.DBox(0, 0, 600, 600))
top.insert(pya.DCellInstArray(pad.cell_index(), pya.DTrans(pya.DVector(20, 265))))
layout.write(gds_out)  # noqa: F821, given with -rd
