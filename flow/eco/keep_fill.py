import sys
import time

import pya

# The fill step names its cells TOP_fill_activ for the front end and
# TOP_fill_METAL_N for each metal.
FRONT_END = "activ"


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
missing = [name for name in ("gds_in", "gds_old", "gds_out", "refilled") if name not in given]
if missing:
    fail(f"give {' and '.join(missing)} with -rd NAME=VALUE")
refilled = given["refilled"].split()
started = time.time()
new, old = read(given["gds_in"]), read(given["gds_old"])
top, old_top = new.top_cell(), old.top_cell()
if top.name != old_top.name:
    fail(f"top cells differ: {top.name} and {old_top.name}")


def kept(name):
    """A fill cell of the old layout that the new one takes over as it is."""
    prefix = f"{top.name}_fill_"
    if not name.startswith(prefix):
        return False
    layer = name[len(prefix):].rsplit("_", 1)[0] if name[len(prefix):] != FRONT_END else FRONT_END
    return layer not in refilled


# DROP
# The new layout's own fill on every layer that keeps the old fill goes.
dropped = {cell.cell_index() for cell in new.each_cell() if kept(cell.name)}
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index in dropped:
        instance.delete()
        removed += 1
for index in dropped:
    new.delete_cell(index)
print(f"dropped {removed} fill instances of the new layout in {len(dropped)} cells")

# TAKE OVER
mapping = {}
for cell in old.each_cell():
    if kept(cell.name):
        target = new.create_cell(cell.name)
        for index in old.layer_indexes():
            if not cell.shapes(index).is_empty():
                target.shapes(new.layer(old.get_info(index))).insert(cell.shapes(index))
        mapping[cell.cell_index()] = target.cell_index()
taken = 0
for instance in old_top.each_inst():
    if instance.cell_index in mapping:
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        top.insert(array)
        taken += 1
print(f"took over {taken} fill instances of {len(mapping)} cells from {given['gds_old']}")
if not mapping:
    fail("no fill cell of the old layout was taken over")

# WRITE
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
new.write(given["gds_out"], options)
print(f"wrote {given['gds_out']} in {time.time() - started:.0f} s, refilled: {' '.join(refilled) or 'none'}")
