import re
import struct
import sys

import pya

SREF, SNAME, XY, PROPVALUE, ENDEL, STRNAME = 0x0A, 0x12, 0x10, 0x2C, 0x11, 0x06
NAME_PROPERTY = 1  # instance name, as the DEF reader stores it
NOT_LOGIC = re.compile(r"fill|decap|antenna|tap", re.IGNORECASE)


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def text(body):
    return body.rstrip(b"\0").decode()


# DEF
given = globals()
missing = [name for name in ("def_in", "def_out", "gds_in", "gds_out") if name not in given]
if missing:
    fail(f"give {' and '.join(missing)} with -rd NAME=VALUE")
lines = open(def_in).read().split("\n")
step = None
chosen = None
inside = False
for number, line in enumerate(lines):
    if step is None and line.startswith("ROW "):
        step = int(re.search(r"STEP (\d+) ", line).group(1))
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    placed = re.match(r"\s*- (\S+) (sg13g2_\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", line) if inside else None
    if placed and (placed.group(1) == given.get("instance") or ("instance" not in given and not NOT_LOGIC.search(placed.group(2)))):
        chosen = number, placed
        break
if step is None or chosen is None:
    fail(f"{def_in} has no row step or no placed standard cell to move")
number, placed = chosen
name, master, x, y = placed.group(1), placed.group(2), int(placed.group(3)), int(placed.group(4))
lines[number] = lines[number].replace(f"PLACED ( {x} {y} )", f"PLACED ( {x + step} {y} )")
open(def_out, "w").write("\n".join(lines))

# GDS INSTANCE
layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
found = [instance for instance in top.each_inst() if instance.property(NAME_PROPERTY) == name]
if len(found) != 1 or found[0].cell.name != master:
    fail(f"{gds_in} has {len(found)} instances named {name} of {master} in {top.name}")
where = found[0].trans.disp

# GDS RECORD
# The instance's own XY record is changed in place, since writing the layout
# again would order its cells afresh and change every byte after the header.
data = bytearray(open(gds_in, "rb").read())
pos, structure, reference, at, patched = 0, None, None, None, []
while pos < len(data):
    size, record = struct.unpack_from(">HB", data, pos)
    body = data[pos + 4:pos + size]
    if record == STRNAME:
        structure = text(body)
    elif record == SREF:
        reference, at = None, None
    elif record == SNAME:
        reference = text(body)
    elif record == XY and reference == master and structure == top.name:
        at = pos + 4
    elif record == PROPVALUE and at is not None and text(body) == name:
        if struct.unpack_from(">ii", data, at) == (where.x, where.y):
            patched.append(at)
    elif record == ENDEL:
        reference, at = None, None
    if size < 4:
        fail(f"record of {size} bytes at byte {pos}")
    pos += size
if len(patched) != 1:
    fail(f"found {len(patched)} references to {master} named {name} at {where} in {gds_in}")
struct.pack_into(">ii", data, patched[0], where.x + step, where.y)
open(gds_out, "wb").write(data)

# CHECK
moved = pya.Layout()
moved.read(gds_out)
after = [instance for instance in moved.top_cell().each_inst() if instance.property(NAME_PROPERTY) == name]
if len(after) != 1 or after[0].trans.disp != where + pya.Vector(step, 0):
    fail(f"{gds_out} does not hold {name} one site from {where}")
print(f"moved {name} ({master}) by one site of {step} nm: DEF ( {x} {y} ) to ( {x + step} {y} ), "
      f"GDS {where.x},{where.y} to {where.x + step},{where.y}")
