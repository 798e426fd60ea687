import argparse
import struct
import sys

BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, BOX = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D
LAYER, DATATYPE, BOXTYPE, XY, ENDEL, SNAME = 0x0D, 0x0E, 0x2E, 0x10, 0x11, 0x12
DRAWN = (BOUNDARY, PATH, BOX)


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def elements(data):
    pos, structure, element = 0, None, None
    while pos < len(data):
        size, record = struct.unpack_from(">HB", data, pos)
        if size < 4:
            fail(f"record of {size} bytes at byte {pos}")
        body = data[pos + 4:pos + size]
        if record == STRNAME:
            structure = body.rstrip(b"\0").decode()
        elif record in (BOUNDARY, PATH, SREF, AREF, TEXT, BOX):
            element = {"type": record, "layer": None, "datatype": None, "name": None, "xy": None}
        elif element is not None and record == LAYER:
            element["layer"] = struct.unpack(">h", body)[0]
        elif element is not None and record in (DATATYPE, BOXTYPE):
            element["datatype"] = struct.unpack(">h", body)[0]
        elif element is not None and record == SNAME:
            element["name"] = body.rstrip(b"\0").decode()
        elif element is not None and record == XY:
            element["xy"] = (pos + 4, size - 4)
        elif record == ENDEL:
            yield structure, element
            element = None
        pos += size


# ARGUMENTS
parser = argparse.ArgumentParser(description="Moves one shape or one fill square of a GDS file by a small step in x.")
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--layer", required=True, help="layer/datatype, such as 67/22")
parser.add_argument("--top", required=True, help="top cell, in which the element is moved")
parser.add_argument("--step", type=int, default=5, help="step in database units")
args = parser.parse_args()
target = tuple(int(part) for part in args.layer.split("/"))

# CELLS
# A cell that draws only on the layer and places nothing, such as a fill square, is moved
# by its reference in the top cell. Otherwise the top cell's own shape is moved.
data = bytearray(open(args.gds_in, "rb").read())
drawn, placing = {}, set()
for structure, element in elements(data):
    if element["type"] in DRAWN:
        drawn.setdefault(structure, set()).add((element["layer"], element["datatype"]))
    elif element["type"] in (SREF, AREF):
        placing.add(structure)
holders = {name for name, layers in drawn.items() if layers == {target} and name not in placing}

# ELEMENT
chosen = None
for structure, element in elements(data):
    if structure != args.top:
        continue
    own = element["type"] in DRAWN and (element["layer"], element["datatype"]) == target
    placed = element["type"] == SREF and element["name"] in holders
    if own or placed:
        chosen = element
        break
if chosen is None:
    fail(f"{args.top} in {args.gds_in} has no shape on {args.layer} and places no cell that draws only on it")

# MOVE
offset, length = chosen["xy"]
points = struct.unpack_from(f">{length // 4}i", data, offset)
moved = [value + args.step if index % 2 == 0 else value for index, value in enumerate(points)]
struct.pack_into(f">{length // 4}i", data, offset, *moved)
open(args.gds_out, "wb").write(data)
what = f"reference to {chosen['name']}" if chosen["type"] == SREF else f"{'path' if chosen['type'] == PATH else 'shape'}"
print(f"moved {what} on {args.layer} in {args.top} by {args.step} database units in x, "
      f"first point ({points[0]}, {points[1]}) to ({moved[0]}, {moved[1]})")
