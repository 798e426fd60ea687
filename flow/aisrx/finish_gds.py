import fnmatch
import sys
import time

import pya

UM = 1000  # database units per um

# KIT CELLS AND LAYERS
# SRAMs, I/O cells and bond pads get no fill over them on the layers that they use, and bond
# pads none at all.
BLOCKED_CELLS = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad_*"]
# A cell with shapes on any of these is a device cell, and front-end fill stays out of it.
DEVICE_LAYERS = {1, 3, 5, 6, 7, 13, 14, 26, 28, 31, 32, 33, 44, 46, 55, 128}
TRANS = 26
NO_METAL_FILL = 160
EDGE_SEAL = 39
PASSIV = 9
BOND_PAD = 41
TEXT = 63
BOUNDARY = 189
FILL = 22
NO_FILL = 23
PAD_TO_SEAL = 25.0  # Pad.dR
ACTIV_TO_SEAL = 4.9  # Seal.b

# FILL PATTERNS
# Sizes, pitches and spaces in um. A pattern is one or more passes, each a box size and a
# pitch, where a later pass takes the room that the one before leaves. Every tile gets the
# sparsest pattern that brings its layer to the target density, and none if the layer's own
# shapes reach it. Each free polygon gets a grid of its own, which fits far more fill between
# routes than one grid for the die. Squares of two neighbouring grids can then come closer
# than the kit's space between fill squares, so one of each such pair is dropped. Tiles lose
# half the fill space at their edges, so that fill on both sides of an edge keeps its distance.
TILE = 200.0
#
# Front-end fill can only go outside the cells, where there is little room, so it takes one
# dense pattern everywhere: an Activ square under a GatPoly square that encloses it by
# 0.18 um (GFil.j). The spaces come from AFil.c, AFil.d, AFil.i and GFil.c to GFil.f.
FRONT_END = {
    "name": "activ", "space": 1.6, "apart": 0.8, "seal": 5.0, "target": None,
    "boxes": {(1, FILL): (0.18, 0.18, 3.58, 3.58), (5, FILL): (0.0, 0.0, 3.76, 3.76)},
    "pitch": (4.6, 4.6),
}
METAL_PATTERNS = [
    [((1.6, 1.6), (3.2, 3.2))],
    [((2.0, 2.0), (3.2, 3.2)), ((1.0, 1.0), (1.6, 1.6))],
    [((2.4, 2.4), (3.2, 3.2)), ((1.0, 1.0), (1.6, 1.6))],
    [((2.6, 2.6), (3.2, 3.2)), ((1.0, 1.0), (1.6, 1.6))],
]
TOP_METAL_PATTERNS = [
    [((5.0, 5.0), (8.1, 13.1))],
    [((5.0, 10.0), (8.1, 13.1))],
]
# Targets sit inside the global limits (35 to 60% on Metal1 to Metal5, 25 to 70% on the top
# metals) with room for the I/O ring, whose Metal3 to TopMetal1 are near 80%.
METALS = [
    {"name": "metal1", "layer": 8, "target": 0.45},
    {"name": "metal2", "layer": 10, "target": 0.48},
    {"name": "metal3", "layer": 30, "target": 0.42},
    {"name": "metal4", "layer": 50, "target": 0.42},
    {"name": "metal5", "layer": 67, "target": 0.42},
    {"name": "topmetal1", "layer": 126, "target": 0.40},
    {"name": "topmetal2", "layer": 134, "target": 0.40},
]
for metal in METALS:
    top_metal = metal["layer"] > 100
    metal.update({"space": 3.1 if top_metal else 0.5, "apart": 3.0 if top_metal else 0.42,
                  "seal": 4.0 if top_metal else 2.0, "trans": 4.9 if top_metal else 1.0,
                  "patterns": TOP_METAL_PATTERNS if top_metal else METAL_PATTERNS})


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def dbu(value):
    return int(round(value * UM))


def indexes_of(layout, number, datatype=None):
    return [index for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if info.layer == number and datatype in (None, info.datatype)]


def region_of(cell, indexes, depth=None):
    region = pya.Region()
    for index in indexes:
        shapes = cell.begin_shapes_rec(index)
        if depth is not None:
            shapes.max_depth = depth
        region.insert(shapes)
    return region


def depth_into_die(region, die):
    return min(min(box.left - die.left, box.bottom - die.bottom, die.right - box.right, die.top - box.top)
               for box in (part.bbox() for part in region.each())) / UM


class Filler(pya.TileOutputReceiver):
    """Fills each tile's free region with the sparsest pattern that reaches the target density.

    The densest pattern is tried first; where it overshoots, the pattern that its yield
    predicts is tried, then denser ones. The fill goes into holder, in a layout of its own,
    since the tiles' inputs are still being read from the design's layout while tiles come in."""

    def __init__(self, holder, die, patterns, target, blocked, apart):
        self.holder, self.die, self.patterns, self.target, self.blocked = holder, die, patterns, target, blocked
        self.apart = apart
        self.trial = holder.layout().create_cell("trial")
        cell = patterns[0][0][0]
        self.outline = max(holder.layout().layer_indexes(), key=lambda index: cell.bbox(index).area())
        self.nominal = [sum(cell.bbox().area() / (pitch[0] * pitch[1]) for cell, pitch in pattern[:1]) for pattern in patterns]
        self.used, self.placed, self.dropped = 0, 0, 0
        self.tiles = {}

    def attempt(self, pattern, free):
        self.trial.clear_insts()
        region = free
        for cell, pitch in pattern:
            parts, polygons = pya.Region(), pya.Region()
            gap = pya.Vector(pitch[0] - cell.bbox().width(), pitch[1] - cell.bbox().height())
            self.trial.fill_region(region, cell.cell_index(), cell.bbox(), pya.Vector(pitch[0], 0), pya.Vector(0, pitch[1]),
                                   None, parts, gap, polygons)
            region = parts + polygons
        placed = [instance.cell_inst.dup() for instance in self.trial.each_inst()]
        return placed, sum(one.size() * self.holder.layout().cell(one.cell_index).bbox().area() for one in placed)

    def keep_apart(self, instances):
        """Drops every square that a square of another grid comes too close to, and returns
        the instances left and the squares dropped."""
        self.trial.clear_insts()
        for instance in instances:
            self.trial.insert(instance)
        squares = pya.Region(self.trial.begin_shapes_rec(self.outline))
        squares.merged_semantics = False
        close = squares.space_check(self.apart)
        if close.is_empty():
            return instances, pya.Region()
        dropped = squares.interacting(close.second_edges())
        corners = {polygon.bbox().p1 for polygon in dropped.each()}
        layout, kept = self.holder.layout(), []
        for instance in instances:
            if not dropped.interacting(pya.Region(instance.bbox(layout))).is_empty():
                box = layout.cell(instance.cell_index).bbox(self.outline)
                kept += [pya.CellInstArray(instance.cell_index, trans) for trans in instance.each_trans()
                         if box.transformed(trans).p1 not in corners]
            else:
                kept.append(instance)
        return kept, dropped

    def put(self, ix, iy, tile, result, dbu_, clip):
        free, used = result
        area = (tile & self.die).area()
        used += sum((tile & box).area() * density for box, density in self.blocked if tile.overlaps(box))
        self.used += used
        if self.target is not None and used >= self.target * area:
            return
        chosen, placed = self.attempt(self.patterns[-1], free)
        if self.target is not None and used + placed > self.target * area:
            densest = placed
            for at in range(len(self.patterns) - 1):
                if used + densest * self.nominal[at] / self.nominal[-1] >= self.target * area:
                    instances, area_placed = self.attempt(self.patterns[at], free)
                    if used + area_placed >= self.target * area:
                        chosen, placed = instances, area_placed
                        break
        chosen, dropped = self.keep_apart(chosen)
        placed -= dropped.area()
        self.dropped += dropped.count()
        self.tiles[(ix, iy)] = chosen
        self.trial.clear_insts()
        self.placed += placed

    # Tiles finish in any order on several threads. Their fill goes in by tile
    # index, so that the written file does not depend on the thread count.
    def finish(self, success):
        for tile in sorted(self.tiles):
            for instance in self.tiles[tile]:
                self.holder.insert(instance)
        self.holder.layout().delete_cell(self.trial.cell_index())


def fill(layout, holder, die, inner, obstacles, drawn, blocked, patterns, spec, threads):
    """Fills inner, less each obstacle sized by its space, in tiles.

    drawn gives the layer's own shapes outside the blocked cells, whose share of each tile
    comes from the densities that blocked holds."""
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left / UM, die.bottom / UM)
    processor.frame = die.to_dtype(layout.dbu)
    border = max(space for _, space in obstacles) / UM + 1
    processor.tile_border(border, border)
    processor.input("inner", inner)
    processor.input("drawn", drawn)
    terms = []
    for at, (source, space) in enumerate(obstacles):
        processor.input(f"o{at}", source)
        processor.var(f"s{at}", space)
        terms.append(f"o{at}.sized(s{at})" if space else f"o{at}")
    filler = Filler(holder, die, patterns, spec["target"], blocked, dbu(spec["apart"]))
    processor.output("free", filler)
    processor.var("half", dbu(spec["space"]) // 2)
    processor.queue(f"_output(free, [(inner & _tile.sized(-half)) - ({' + '.join(terms)}), (drawn & _tile).area], false)")
    processor.execute(f"fill {spec['name']}")
    return filler.used / die.area(), filler.placed / die.area(), filler.dropped


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), box in boxes.items():
        cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box))
    return cell


# READ
given = globals()
missing = [name for name in ("gds_in", "gds_out") if name not in given]
if missing:
    fail(f"give {' and '.join(missing)} with -rd NAME=VALUE")
gds_in, gds_out, threads = given["gds_in"], given["gds_out"], int(given.get("threads", 4))
seal_ring = given.get("seal_ring", "1") != "0"
block_names = given.get("blocks", "").split()
metal_names = given.get("metals", " ".join(metal["name"] for metal in METALS)).split()
unknown = set(metal_names) - {metal["name"] for metal in METALS}
if unknown:
    fail(f"no metal named {', '.join(sorted(unknown))}")
started = time.time()
layout = pya.Layout()
layout.read(gds_in)
if len(layout.top_cells()) != 1:
    fail(f"{gds_in} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
if abs(layout.dbu * UM - 1) > 1e-9:
    fail(f"{gds_in} has a database unit of {layout.dbu} um")
boundary = region_of(top, indexes_of(layout, BOUNDARY), depth=0)
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
print(f"die {die.width() / UM:.2f} x {die.height() / UM:.2f} um, top cell {top.name}")
if not top.bbox().inside(die):
    fail(f"the layout {top.dbbox()} reaches outside the die {die.to_dtype(layout.dbu)}")

# KIT CELLS
cells = {instance.cell_index for instance in top.each_inst()}
blocked_cells = [index for index in cells if any(fnmatch.fnmatch(layout.cell(index).name, pattern) for pattern in BLOCKED_CELLS)]

# HARDENED BLOCKS
# A block brings its own fill, and the chip's fill keeps out of its outline on every layer
# that the block uses.
fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL]
for name in block_names:
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    if index is None or index not in cells:
        fail(f"no block {name} is placed in {top.name}")
    if all(layout.cell(index).bbox(layer).empty() for layer in fill_layers):
        fail(f"block {name} has no fill of its own: fill it at its level first")
    blocked_cells.append(index)
device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in DEVICE_LAYERS]
is_device = {index: any(not layout.cell(index).bbox(layer).empty() for layer in device_layers) for index in cells}
blocked, devices = pya.Region(), pya.Region()
for instance in top.each_inst():
    if instance.cell_index in blocked_cells:
        blocked.insert(instance.bbox())
    if is_device[instance.cell_index]:
        devices.insert(instance.bbox())
blocked.merge()
devices.merge()
bond_pads = [index for index in blocked_cells if not layout.cell(index).bbox(layout.layer(BOND_PAD, 0)).empty()]

# SEAL RING
# A block has none, and its fill keeps the same distances from its outline.
inner = pya.Region(die)
if seal_ring:
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        fail("the kit's PCell library SG13_dev is not loaded: run klayout -n sg13g2 with KLAYOUT_PATH and PDK set")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge_box = float(defaults["edgeBox"].default.rstrip("u"))
    variant = layout.add_pcell_variant(library, declaration.id(), {
        "l": f"{die.width() / UM - 2 * edge_box}u", "w": f"{die.height() / UM - 2 * edge_box}u"})
    seal = layout.cell(layout.convert_cell_to_static(variant))
    seal.name = f"{top.name}_sealring"
    top.insert(pya.CellInstArray(seal.cell_index(), pya.Trans(die.left, die.bottom)))

    drawn = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 0 and layout.get_info(index).layer != TEXT]
    ring = region_of(seal, drawn).merged()
    inner = pya.Region(min(ring.holes().each(), key=lambda hole: hole.area()))
    straight = depth_into_die(inner, die)
    chamfer = (min(point.x for point in inner[0].each_point_hull() if point.y == inner.bbox().bottom) - die.left) / UM
    print(f"seal ring: inner edge {straight:.2f} um from the die edge, chamfered over {chamfer:.2f} um at the corners")

    openings = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in bond_pads:
            openings += region_of(instance.cell, [layout.layer(PASSIV, 0)]).transformed(instance.cplx_trans)
    if not blocked.is_empty():
        print(f"seal ring: I/O cells and bond pads from {depth_into_die(blocked, die):.2f} um"
              + (f", pad openings from {depth_into_die(openings, die):.2f} um" if not openings.is_empty() else ""))
    overlap = blocked & ring.sized(dbu(ACTIV_TO_SEAL))
    if not overlap.is_empty():
        fail(f"the seal ring with its {ACTIV_TO_SEAL} um of spacing reaches {straight + ACTIV_TO_SEAL:.2f} um into the die, "
             f"and overlaps I/O cells or bond pads, which start at {depth_into_die(blocked, die):.2f} um, "
             f"at {overlap.bbox().to_dtype(layout.dbu)}")
    near = openings & region_of(seal, [layout.layer(EDGE_SEAL, 0)]).sized(dbu(PAD_TO_SEAL))
    if not near.is_empty():
        fail(f"pad openings lie within {PAD_TO_SEAL} um of the seal ring at {near.bbox().to_dtype(layout.dbu)}")

# FRONT-END FILL
# The seal ring lies in the top cell now, but inner already keeps the fill away from it.
fills = pya.Layout()
fills.dbu = layout.dbu
holder = fills.create_cell(top.name)
space = dbu(FRONT_END["space"])
nofill = [index for number in (1, 5) for index in indexes_of(layout, number, NO_FILL)]
obstacles = [(devices + blocked, space), (region_of(top, device_layers, depth=0), space), (region_of(top, nofill), 0)]
cell = fill_cell(fills, f"{top.name}_fill_{FRONT_END['name']}", FRONT_END["boxes"])
pitch = tuple(dbu(value) for value in FRONT_END["pitch"])
_, _, dropped = fill(layout, holder, die, inner.sized(-dbu(FRONT_END["seal"])), obstacles, pya.Region(), [], [[(cell, pitch)]],
                     FRONT_END, threads)
print(f"fill {FRONT_END['name']}: placed, {dropped} squares dropped, at {time.time() - started:.0f} s")

# METAL FILL
deep = pya.DeepShapeStore()
deep.threads = threads
for metal in (metal for metal in METALS if metal["name"] in metal_names):
    space, own = dbu(metal["space"]), indexes_of(layout, metal["layer"])
    shapes = pya.RecursiveShapeIterator(layout, top, own)
    shapes.unselect_cells(blocked_cells)
    drawn_shapes = pya.RecursiveShapeIterator(layout, top, indexes_of(layout, metal["layer"], 0))
    drawn_shapes.unselect_cells(blocked_cells)
    kept_out = [instance.bbox() for instance in top.each_inst() if instance.cell_index in blocked_cells
                and (instance.cell_index in bond_pads or any(not instance.cell.bbox(index).empty() for index in own))]
    obstacles = [(shapes, space), (pya.Region(kept_out), space),
                 (pya.RecursiveShapeIterator(layout, top, indexes_of(layout, TRANS)), dbu(metal["trans"])),
                 (pya.RecursiveShapeIterator(layout, top, indexes_of(layout, NO_METAL_FILL)), 0)]

    density = {}
    for index in blocked_cells:
        cell = layout.cell(index)
        layers = indexes_of(layout, metal["layer"], 0) + indexes_of(layout, metal["layer"], FILL)
        area = sum(pya.Region(cell.begin_shapes_rec(layer), deep).area() for layer in layers)
        density[index] = area / cell.bbox().area()
    shares = [(instance.bbox(), density[instance.cell_index]) for instance in top.each_inst() if instance.cell_index in density]

    cells, patterns = {}, []
    for pattern in metal["patterns"]:
        passes = []
        for size, pitch in pattern:
            if size not in cells:
                cells[size] = fill_cell(fills, f"{top.name}_fill_{metal['name']}_{len(cells)}", {(metal["layer"], FILL): (0, 0, *size)})
            passes.append((cells[size], tuple(dbu(value) for value in pitch)))
        patterns.append(passes)
    before, added, dropped = fill(layout, holder, die, inner.sized(-dbu(metal["seal"])), obstacles, drawn_shapes, shares,
                                  patterns, metal, threads)
    print(f"fill {metal['name']}: {100 * before:.1f}% of the die before fill, {100 * (before + added):.1f}% after "
          f"(target {100 * metal['target']:.0f}%), {dropped} squares dropped, at {time.time() - started:.0f} s")

# SUMMARY
top.copy_tree(holder)
placed = {}
for instance in top.each_inst():
    placed[instance.cell_index] = placed.get(instance.cell_index, 0) + instance.size()
for cell in layout.each_cell():
    if cell.name.startswith(f"{top.name}_fill_"):
        shares = ", ".join(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype} "
                           f"{100 * placed.get(cell.cell_index(), 0) * cell.bbox(index).area() / die.area():.1f}%"
                           for index in layout.layer_indexes() if not cell.bbox(index).empty())
        print(f"{cell.name}: {placed.get(cell.cell_index(), 0)} cells, {shares} of the die")

# WRITE
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(gds_out, options)
print(f"wrote {gds_out} in {time.time() - started:.0f} s")
