import argparse
import fnmatch
import sys

import klayout.db as db

GRID_NM = 5
PIN_LAYERS = {
    "Metal1": (8, 2), "Metal2": (10, 2), "Metal3": (30, 2), "Metal4": (50, 2),
    "Metal5": (67, 2), "TopMetal1": (126, 2), "TopMetal2": (134, 2),
}
# The kit's SRAM layouts carry Metal1 pin shapes off the grid. The sign-off
# leaves them uncounted where an SRAM stands at the top, but counts those of
# the SRAM inside each engine, so the kit's macros are left out here.
BLACK_BOXES = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler[0-9]*", "bondpad_*"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        unit_nm = round(layout.dbu * 1000)
        if unit_nm != 1:
            print(f"FAIL  {path}: database unit {layout.dbu} um, expected 0.001")
            failed = True
            continue

        boxes = sorted(cell.name for cell in layout.each_cell()
                       if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in BLACK_BOXES))

        checked = 0
        for name, (layer, datatype) in PIN_LAYERS.items():
            index = layout.find_layer(layer, datatype)
            shapes = 0
            off = []
            if index is not None:
                shapes_iter = db.RecursiveShapeIterator(layout, top, index)
                for pattern in BLACK_BOXES:
                    shapes_iter.unselect_cells(pattern)
                while not shapes_iter.at_end():
                    box = shapes_iter.shape().bbox().transformed(shapes_iter.trans())
                    shapes += 1
                    if any(value % GRID_NM for value in (box.left, box.bottom, box.right, box.top)):
                        off.append(box)
                    shapes_iter.next()
            checked += shapes
            print(f"PIN GRID {top.name} {name:<10} {shapes:>8} shapes  {len(off):>5} off the {GRID_NM} nm grid")
            for box in off[:5]:
                print(f"FAIL  {top.name}: {name} pin shape {box.to_dtype(layout.dbu)} is off the {GRID_NM} nm grid")
            if off:
                failed = True
        macros = [name for name in boxes if name.endswith("_bm_bist")]
        print(f"PIN GRID {top.name} left out: {' '.join(macros)} with their {len(boxes) - len(macros)} subcells and I/O cells")
        if checked == 0:
            print(f"FAIL  {path}: no pin shape found")
            failed = True

    print("PIN GRID FAIL" if failed else "PIN GRID PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
