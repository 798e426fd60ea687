import concurrent.futures
import ctypes
import hashlib
import json
import multiprocessing
import os
import re
import signal
import sys
import time
import xml.etree.ElementTree as tree

import pya

# The wiring stack. Every other layer of the kit's table, Passiv and the marker layers
# included, counts as a base layer.
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
LABEL_CODES = 64  # label marks are 2 to 65 dbu on a side
PR_SET_PDEATHSIG = 1


def fail(message):
    print(f"GDS COMPARE FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def layers_of(job):
    pair, kind = job
    if kind == "labels":
        return [marks[pair] for marks in label_layers]
    return [layout.find_layer(*pair) for layout in layouts]


def summary(region):
    region.merge()
    if region.is_empty():
        return None
    first = min((polygon.bbox() for polygon in region.each()), key=lambda box: (box.bottom, box.left))
    return region.count(), region.area(), (first.left, first.bottom, first.right, first.top)


store = None


def worker_start():
    signal.signal(signal.SIGTERM, signal.SIG_DFL)
    ctypes.CDLL(None).prctl(PR_SET_PDEATHSIG, signal.SIGKILL)


def hierarchical(job):
    global store
    if store is None:
        store = pya.DeepShapeStore()
    old_region, new_region = [pya.Region(top.begin_shapes_rec(layer), store) for top, layer in zip(tops, layers_of(job))]
    return job, summary((old_region ^ new_region).flatten())


# PARAMETERS
# KLayout catches SIGTERM and goes on, so neither a time-out nor the process pool could end
# it or its workers. The default action is restored, and a worker dies with its parent.
signal.signal(signal.SIGTERM, signal.SIG_DFL)
started = time.time()
given = globals()
missing = [name for name in ("old", "new", "held", "out") if name not in given]
if missing:
    fail(f"give {' and '.join(missing)} with -rd NAME=VALUE")
method = given.get("method", "hierarchical")
if method not in ("hierarchical", "flat"):
    fail(f"method {method} is neither hierarchical nor flat")
jobs = int(given.get("jobs", "4"))
tile = float(given.get("tile", "200"))
if os.path.exists(out):
    os.remove(out)

# KIT LAYER TABLE
table_path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.environ.get("PDK_ROOT") or not os.path.isfile(table_path):
    fail(f"the kit's layer table {table_path} is missing (is PDK_ROOT set?)")
purposes = {}
masks = {}
for entry in tree.parse(table_path).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name is None and source is None:
        continue
    pair = re.fullmatch(r"(\d+)/(\d+)", (source or "").strip())
    named = re.fullmatch(r"(\w+)\.(\w+)", (name or "").strip())
    if not pair or not named:
        fail(f"unparsed entry in {table_path}: name {name!r}, source {source!r}")
    number, datatype = int(pair.group(1)), int(pair.group(2))
    if masks.setdefault(number, named.group(1)) != named.group(1):
        fail(f"{table_path} names layer {number} both {masks[number]} and {named.group(1)}")
    purposes[(number, datatype)] = named.group(2)
numbers = {name: number for number, name in masks.items()}
absent = [name for name in WIRING if name not in numbers]
if absent:
    fail(f"{table_path} has no layer {' '.join(absent)}")

# HELD MASKS
kept = set()
for word in held.split():
    if word == "base":
        kept.update(number for number, name in masks.items() if name not in WIRING)
    elif word in numbers:
        kept.add(numbers[word])
    else:
        fail(f"held mask {word} is not in the kit's layer table")
if not kept:
    fail("no held masks given")

# LAYOUTS
layouts, tops, digests = [], [], []
for path in (old, new):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells: {' '.join(cell.name for cell in layout.top_cells())}")
    top = layout.top_cell()
    if top.bbox().empty():
        fail(f"top cell {top.name} of {path} is empty")
    layouts.append(layout)
    tops.append(top)
    digests.append(sha256(path))
    print(f"read {path}: top cell {top.name}, {layout.cells()} cells, SHA-256 {digests[-1]}")
if tops[0].name != tops[1].name:
    fail(f"top cells differ: {tops[0].name} in {old}, {tops[1].name} in {new}")
if abs(layouts[0].dbu - layouts[1].dbu) > 1e-9:
    fail(f"database units differ: {layouts[0].dbu} um in {old}, {layouts[1].dbu} um in {new}")
dbu = layouts[0].dbu

# LAYER PAIRS
pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
unnamed = [f"{number}/{datatype}" for number, datatype in pairs if (number, datatype) not in purposes]
if unnamed:
    fail(f"the kit's layer table does not name {' '.join(unnamed)}")
for layout in layouts:
    for number, datatype in pairs:
        layout.layer(number, datatype)

# LABEL MARKS
# Each label becomes a small box at its origin whose width and height encode its string,
# so that a moved, added, removed or renamed label shows in the XOR like a shape. The
# label's own orientation and size are not compared.
labels = [[], []]
for side, (layout, top) in enumerate(zip(layouts, tops)):
    for index in [top.cell_index()] + list(top.called_cells()):
        for pair in pairs:
            for shape in layout.cell(index).each_shape(layout.find_layer(*pair), pya.Shapes.STexts):
                labels[side].append((index, pair, shape.text_string, shape.text_trans.disp))
strings = sorted({label[2] for side in labels for label in side})
if len(strings) > LABEL_CODES * LABEL_CODES:
    fail(f"{len(strings)} label strings exceed the {LABEL_CODES * LABEL_CODES} that the marks encode")
codes = {string: code for code, string in enumerate(strings)}
labelled = sorted({label[1] for side in labels for label in side})
label_layers = []
for side, layout in enumerate(layouts):
    label_layers.append({pair: layout.insert_layer(pya.LayerInfo()) for pair in pairs})
    for index, pair, string, origin in labels[side]:
        code = codes[string]
        layout.cell(index).shapes(label_layers[side][pair]).insert(
            pya.Box(origin.x, origin.y, origin.x + 2 + code % LABEL_CODES, origin.y + 2 + code // LABEL_CODES))
    layout.update()
work = [(pair, "shapes") for pair in pairs] + [(pair, "labels") for pair in labelled]
print(f"{len(pairs)} layer/datatype pairs, {len(labelled)} with labels, {len(strings)} label strings")

# XOR
# The hierarchical XOR shares the layers out over forked processes, which inherit both
# layouts as read, because the engine works on one layer at a time on one core. The flat
# XOR is the slower reference, tile by tile on threads.
xor_started = time.time()
results = {}
if method == "hierarchical":
    try:
        with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork"),
                                                    initializer=worker_start) as pool:
            for job, result in pool.map(hierarchical, work):
                results[job] = result
    except concurrent.futures.process.BrokenProcessPool:
        fail("a comparison process ended without a result")
    except RuntimeError as error:
        fail(f"a comparison process failed: {error}")
else:
    processor = pya.TilingProcessor()
    processor.threads = jobs
    processor.tile_size(tile, tile)
    regions = {}
    for number, job in enumerate(work):
        for side, (layout, layer) in enumerate(zip(layouts, layers_of(job))):
            processor.input(f"{'ab'[side]}{number}", layout, tops[side].cell_index(), layer)
        regions[job] = pya.Region()
        processor.output(f"d{number}", regions[job])
    processor.queue("; ".join(f"_output(d{number}, a{number} ^ b{number})" for number in range(len(work))))
    processor.execute("GDS compare")
    results = {job: summary(region) for job, region in regions.items()}
if sorted(results) != sorted(work):
    fail(f"{len(work) - len(results)} of {len(work)} layers have no result")
xor_time = time.time() - xor_started
print(f"{method} XOR of {len(work)} layers in {xor_time:.0f} s with {jobs} jobs")

# MASKS
found = {}
for (pair, kind), result in results.items():
    mask = found.setdefault(pair[0], {"pairs": set(), "shapes": 0, "area": 0.0, "labels": 0, "first": None})
    mask["pairs"].add(pair)
    if result is None:
        continue
    count, area, box = result
    if kind == "labels":
        mask["labels"] += count
    else:
        mask["shapes"] += count
        mask["area"] += area * dbu * dbu
    if mask["first"] is None or (box[1], box[0]) < (mask["first"][1][1], mask["first"][1][0]):
        mask["first"] = (pair, box)
for number in list(found):
    drawn = any(not top.bbox(layout.find_layer(*pair)).empty()
                for layout, top in zip(layouts, tops) for pair in found[number]["pairs"])
    if not drawn and found[number]["first"] is None:
        del found[number]

# REPORT
print()
print(f"{'mask':<12} {'layer/datatype':<34} {'held':<5} {'shapes':>7} {'area um2':>12} {'labels':>7}")
failed, changed, findings, report = [], [], [], {}
for number in sorted(found):
    mask, name = found[number], masks[number]
    listed = " ".join(f"{pair[0]}/{pair[1]}" for pair in sorted(mask["pairs"]))
    print(f"{name:<12} {listed:<34} {'yes' if number in kept else 'no':<5} "
          f"{mask['shapes']:>7} {mask['area']:>12.3f} {mask['labels']:>7}")
    report[name] = {
        "layer": number,
        "pairs": {f"{pair[0]}/{pair[1]}": purposes[pair] for pair in sorted(mask["pairs"])},
        "held": number in kept,
        "shapes": mask["shapes"],
        "area_um2": round(mask["area"], 6),
        "labels": mask["labels"],
    }
    if mask["first"] is None:
        continue
    pair, box = mask["first"]
    corners = [round(value * dbu, 3) for value in box]
    report[name]["first"] = {"pair": f"{pair[0]}/{pair[1]}", "box_um": corners}
    (failed if number in kept else changed).append(name)
    line = f"FAIL  {name}: held mask differs in" if number in kept else f"CHANGED  {name}: differs in"
    findings.append(f"{line} {mask['shapes']} shapes ({mask['area']:.3f} um2) and {mask['labels']} labels, "
                    f"first on {pair[0]}/{pair[1]} ({purposes[pair]}) at ({corners[0]:.3f}, {corners[1]:.3f}) "
                    f"to ({corners[2]:.3f}, {corners[3]:.3f}) um")
print()
for line in findings:
    print(line)
changed = sorted(failed + changed, key=lambda name: numbers[name])
wall = time.time() - started
verdict = {
    "verdict": "FAIL" if failed else "PASS",
    "old": {"path": old, "sha256": digests[0]},
    "new": {"path": new, "sha256": digests[1]},
    "top": tops[0].name,
    "method": method,
    "jobs": jobs,
    "held": sorted((masks[number] for number in kept if number in found), key=lambda name: numbers[name]),
    "changed": changed,
    "failed": failed,
    "masks": report,
    "xor_s": round(xor_time, 1),
    "wall_s": round(wall, 1),
}
with open(out + ".part", "w") as stream:
    json.dump(verdict, stream, indent=1)
    stream.write("\n")
os.replace(out + ".part", out)
print(f"wrote {out}")
print(f"wall time {wall:.0f} s")
if failed:
    fail(f"held masks differ: {' '.join(failed)}")
print(f"GDS COMPARE PASS: {len(found)} masks compared, changed: {' '.join(changed) if changed else 'none'}")
