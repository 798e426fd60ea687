import sys
import time

import pya

# Metal layers of the kit by the names that the fill step takes, drawing and
# pin shapes alike; fill (datatype 22) is left to the fill step.
METALS = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67, "topmetal1": 126, "topmetal2": 134}
FILL = 22


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


given = globals()
missing = [name for name in ("old", "new", "out") if name not in given]
if missing:
    fail(f"give {' and '.join(missing)} with -rd NAME=VALUE")
started = time.time()
old, new = read(given["old"]), read(given["new"])

# INSTANCES
# An ECO leaves every cell where it was, so the cells and their places must
# match, and only the wiring is compared below: the top cell's own shapes and
# its vias, which the merge writes as cells named VIA_*.
def placements(layout):
    top = layout.top_cell()
    return sorted((layout.cell(instance.cell_index).name, str(instance.cell_inst)) for instance in top.each_inst()
                  if not layout.cell(instance.cell_index).name.startswith("VIA_"))


if placements(old) != placements(new):
    fail("the two layouts do not hold the same cells in the same places")

# COMPARE
changed = []
for name, number in METALS.items():
    difference = 0
    for datatype in sorted({info.datatype for layout in (old, new) for info in layout.layer_infos()
                            if info.layer == number and info.datatype != FILL}):
        regions = []
        for layout in (old, new):
            index = layout.find_layer(number, datatype)
            region = pya.Region()
            if index is not None:
                shapes = layout.top_cell().begin_shapes_rec(index)
                shapes.unselect_all_cells()
                shapes.select_cells(layout.top_cell().name)
                shapes.select_cells("VIA_*")
                region = pya.Region(shapes)
            regions.append(region)
        difference += (regions[0] ^ regions[1]).count()
    print(f"{name}: {difference} shapes differ")
    if difference:
        changed.append(name)

with open(given["out"], "w") as file:
    file.write(" ".join(changed) + "\n")
print(f"changed metals: {' '.join(changed) or 'none'}, in {time.time() - started:.0f} s")
