import sys
import xml.etree.ElementTree as tree

# KLayout writes the cases (klayout -b -r THIS -rd gds_out=FILE), and Python
# judges the deck's report on them (python3 THIS REPORT).

# CASES
# TopMetal2 lines, each case every 200 um along x and at least 90 um from the
# next. A case is (name, whether TM2.bR must mark it, its lines), lines as
# (x, y, length, width) in um from the case's origin, running along x.
CASES = [
    ("ring_pair", True, (0, 0, 100, 15), (0, 18, 100, 15)),
    ("wide_beside_narrow", True, (0, 0, 100, 15), (0, 19, 100, 3)),
    ("ring_pair_5um", False, (0, 0, 100, 15), (0, 20, 100, 15)),
    ("short_run", False, (0, 0, 40, 15), (0, 18, 40, 15)),
    ("narrow_pair", False, (0, 0, 100, 5), (0, 8, 100, 5)),
    ("wide_notch", True, (0, 0, 100, 15), (0, 18, 100, 15), (100, 0, 10, 33)),
    ("lone_wide", False, (0, 0, 100, 15)),
]
PITCH = 200.0
TOPMETAL2 = (134, 0)


def case_box(index):
    return (index * PITCH - 10, -10, index * PITCH + 150, 60)


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def write(path):
    import pya as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("aisrx")
    layer = layout.layer(*TOPMETAL2)
    for index, (_, _, *lines) in enumerate(CASES):
        for x, y, length, width in lines:
            top.shapes(layer).insert(db.DBox(index * PITCH + x, y, index * PITCH + x + length, y + width))
    layout.write(path)


def markers(report):
    """The centres of the markers of rule TM2.bR in a KLayout report."""
    centres = []
    for item in tree.parse(report).getroot().iter("item"):
        if item.findtext("category").strip("'") != "TM2.bR":
            continue
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("edge-pair:"):
                numbers = [float(n) for n in text.replace("edge-pair:", "").replace("(", " ").replace(")", " ")
                           .replace(";", " ").replace(",", " ").replace("|", " ").replace("/", " ").split()]
                xs, ys = numbers[0::2], numbers[1::2]
                centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
            else:
                sys.exit(f"unread marker value: {text}")
    return centres


def judge(report):
    found = markers(report)
    failed = 0
    for index, (name, bad, *_) in enumerate(CASES):
        hits = [centre for centre in found if inside(case_box(index), centre)]
        verdict = "ok" if bool(hits) == bad else "WRONG"
        failed += verdict != "ok"
        print(f"{name:20s} {'must fail' if bad else 'must pass'}: {len(hits)} markers, {verdict}")
    outside = [centre for centre in found if not any(inside(case_box(i), centre) for i in range(len(CASES)))]
    if outside:
        print(f"{len(outside)} markers outside every case")
        failed += 1
    print("WIDE SPACE CASES " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if "gds_out" in globals():
    write(gds_out)  # noqa: F821, given with -rd
elif __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: wide_space_cases.py REPORT")
    sys.exit(judge(sys.argv[1]))
