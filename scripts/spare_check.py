#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z]+)(\d+)$")
GRID_NAME = re.compile(r"g\d+$")
TIE_LOADS = 8
SETTINGS = ("SPARE_CELLS", "SPARE_REGION_CELLS", "SPARE_TIE_CELL", "SPARE_KEEPOUT", "SPARE_MARGIN", "SPARE_STEP",
            "SPARE_BIN", "SPARE_REACH", "SPARE_MIN_GAIN", "SPARE_ANCHORS", "SPARE_REGIONS", "SPARE_GROUP_WIDTH",
            "SPARE_GROUP_ROWS")
# The stage searches for a free spot on rings 4 um apart, and shortens the
# reach by a bin's diagonal, since a bin stands for all its cells.
RING_STEP = 4.0
BIN_DIAGONAL = 1.42
ANCHOR_RINGS = 50


class CheckError(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    macro = None
    pin = None
    site = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) == 2:
            site = words[1]
        elif site is not None and words[0] == "SIZE":
            try:
                sites[site] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}: cannot read the size of site {site}")
        elif site is not None and words[:2] == ["END", site]:
            site = None
        elif words[0] == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "class": "", "size": None, "pins": {}}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None and not macro["class"]:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and pin is None:
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}: cannot read the size of {macro['name']}")
        elif words[0] == "PIN" and len(words) > 1:
            pin = {"direction": "", "use": ""}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] == macro["name"]:
                if macro["size"] is None:
                    raise CheckError(f"{path}: macro {macro['name']} has no size")
                macro = None
                pin = None


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# DEF
def def_statements(lines, start, section):
    statement = []
    for index in range(start, len(lines)):
        words = lines[index].split()
        if words[:2] == ["END", section]:
            return
        statement.extend(words)
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    raise CheckError(f"DEF section {section} has no end")


def read_def(path, masters, sites):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    layout = {"units": None, "components": {}, "blockages": [], "nets": {}, "pins": {}, "rows": [],
              "regions": {}}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            layout["units"] = float(words[3])
        elif words[0] == "ROW":
            layout["rows"].append((index, words))
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "REGIONS") and len(words) == 3:
            sections[words[0]] = index + 1
    if layout["units"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise CheckError(f"{path}: no {section} section")
    units = layout["units"]

    # COMPONENTS
    for words in def_statements(lines, sections["COMPONENTS"], "COMPONENTS"):
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read component {' '.join(words[:4])}")
        name, master_name = words[1], words[2]
        if master_name not in masters:
            raise CheckError(f"{path}: master {master_name} of {name} is in no LEF")
        location = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = words[position + 1:position + 6]
                break
        if location is None or location[0] != "(" or location[3] != ")":
            raise CheckError(f"{path}: component {name} is not placed")
        width, height = masters[master_name]["size"]
        orientation = location[4]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(location[1]), int(location[2])
        dbu = (x, y, x + round(width * units), y + round(height * units))
        layout["components"][name] = {"master": master_name, "dbu": dbu,
                                      "box": tuple(value / units for value in dbu)}

    # ROWS
    # Only rows along x, one site high, as the flow makes them.
    rows = []
    for index, words in layout["rows"]:
        try:
            site, x, y, count = words[2], int(words[3]), int(words[4]), int(words[7])
            step = int(words[11]) if "STEP" in words else 0
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read row on line {index + 1}")
        if site not in sites:
            raise CheckError(f"{path}: site {site} of row {words[1]} is in no LEF")
        site_width, site_height = (round(value * units) for value in sites[site])
        rows.append((x, y, x + (count - 1) * step + site_width, y + site_height))
    if not rows:
        raise CheckError(f"{path}: no rows")
    layout["rows"] = rows

    # REGIONS
    if "REGIONS" in sections:
        for words in def_statements(lines, sections["REGIONS"], "REGIONS"):
            numbers = [int(word) / units for word in words if word.lstrip("-").isdigit()]
            boxes = []
            for x0, y0, x1, y1 in zip(*[iter(numbers)] * 4):
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            layout["regions"][words[1]] = boxes

    # BLOCKAGES
    if "BLOCKAGES" in sections:
        for words in def_statements(lines, sections["BLOCKAGES"], "BLOCKAGES"):
            if "PLACEMENT" not in words:
                continue
            kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
            for position, word in enumerate(words):
                if word == "RECT":
                    corners = [int(value) for value in
                               (words[position + 2], words[position + 3], words[position + 6], words[position + 7])]
                    dbu = (min(corners[0], corners[2]), min(corners[1], corners[3]),
                           max(corners[0], corners[2]), max(corners[1], corners[3]))
                    layout["blockages"].append((kind, tuple(value / units for value in dbu), dbu))

    # NETS
    # Only the connections ahead of the first option are read; the routes
    # that follow are skipped line by line.
    net = None
    reading = False
    for index in range(sections["NETS"], len(lines)):
        line = lines[index]
        stripped = line.lstrip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            words = stripped.split()
            net = words[1]
            layout["nets"][net] = []
            words = words[2:]
            reading = True
        elif reading:
            words = stripped.split()
        else:
            continue
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("+", ";"):
                reading = False
                break
            if word != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                raise CheckError(f"{path}: cannot read the connections of net {net}")
            layout["nets"][net].append((words[position + 1], words[position + 2]))
            position += 4
    else:
        raise CheckError(f"{path}: NETS section has no end")
    return layout


def read_plan(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read plan {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["group", "x_um", "y_um", "region", "cells"]:
        raise CheckError(f"{path}: unexpected header")
    plan = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"{path}: cannot read line '{line}'")
        try:
            plan[fields[0]] = {"x": float(fields[1]), "y": float(fields[2]), "region": fields[3],
                               "cells": int(fields[4])}
        except ValueError:
            raise CheckError(f"{path}: cannot read line '{line}'")
    return plan


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read scan chains {path}: {error.strerror}")
    members = set()
    for line in lines:
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if len(words) < 4:
            raise CheckError(f"{path}: cannot read line '{line}'")
        members.add(words[2])
    if not members:
        raise CheckError(f"{path}: no chain members")
    return members


def read_used(path):
    """Cell name to the net that its output drives, from an ECO's record."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["cell", "net"]:
        raise CheckError(f"{path}: the first line must be 'cell<TAB>net'")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        used[fields[0]] = fields[1]
    if not used:
        raise CheckError(f"{path} names no cell")
    return used


def read_settings(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error.strerror}")
    settings = {}
    for line in lines:
        name, equals, value = line.partition("=")
        if equals:
            settings[name] = value.strip()
    for name in SETTINGS:
        if name not in settings:
            raise CheckError(f"{path}: no {name}")
    return settings


# CANDIDATE SPOTS
# The placing stage's rule, worked in database units as the stage works it.
class SpotRule:
    def __init__(self, layout, masters, settings):
        units = layout["units"]

        def dbu(name):
            try:
                return round(float(settings[name]) * units)
            except ValueError:
                raise CheckError(f"{name} is not a length: {settings[name]}")

        rows = layout["rows"]
        self.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                     max(row[2] for row in rows), max(row[3] for row in rows))
        self.width = dbu("SPARE_GROUP_WIDTH")
        self.height = int(settings["SPARE_GROUP_ROWS"]) * (rows[0][3] - rows[0][1])
        self.margin = dbu("SPARE_MARGIN")
        self.step = dbu("SPARE_STEP")
        self.ring = round(RING_STEP * units)
        self.rings = self.step // self.ring // 2
        self.bin = dbu("SPARE_BIN")
        self.reach = dbu("SPARE_REACH") - BIN_DIAGONAL * self.bin
        self.units = units

        # Macros and pads with their keep-out, and placement blockages of
        # every kind. Those that cannot meet a box inside the core are left out.
        keepout = dbu("SPARE_KEEPOUT")
        obstacles = []
        for name, component in sorted(layout["components"].items()):
            kind = masters[component["master"]]["class"]
            if kind.startswith("BLOCK") or kind.startswith("PAD"):
                x0, y0, x1, y1 = component["dbu"]
                obstacles.append((f"keep-out of {name}", (x0 - keepout, y0 - keepout, x1 + keepout, y1 + keepout)))
        for kind, box, area in layout["blockages"]:
            obstacles.append((f"{kind} blockage ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})", area))
        grown = (self.core[0] - self.margin, self.core[1] - self.margin,
                 self.core[2] + self.margin, self.core[3] + self.margin)
        self.obstacles = [(label, box) for label, box in obstacles if overlaps(box, grown)]

    def blockers(self, x, y, first=False):
        x0 = x - self.width // 2
        y0 = y - self.height // 2
        x1 = x0 + self.width
        y1 = y0 + self.height
        found = []
        if x0 < self.core[0] or y0 < self.core[1] or x1 > self.core[2] or y1 > self.core[3]:
            found.append("the core's edge")
            if first:
                return found
        box = (x0 - self.margin, y0 - self.margin, x1 + self.margin, y1 + self.margin)
        for label, obstacle in self.obstacles:
            if overlaps(box, obstacle):
                found.append(label)
                if first:
                    return found
        return found

    def free(self, x, y):
        return not self.blockers(x, y, first=True)

    # The nearest free spot on square rings around (x, y), the first one
    # found where two are equally near.
    def spot(self, x, y, rings):
        if self.free(x, y):
            return (x, y)
        for ring in range(1, rings + 1):
            best = None
            best_distance = 0.0
            for i in range(-ring, ring + 1):
                for dx, dy in ((i, -ring), (i, ring), (-ring, i), (ring, i)):
                    cx, cy = x + dx * self.ring, y + dy * self.ring
                    distance = math.hypot(dx, dy)
                    if (best is None or distance < best_distance) and self.free(cx, cy):
                        best = (cx, cy)
                        best_distance = distance
            if best is not None:
                return best
        return None

    def grid(self):
        points = []
        x = self.core[0] + self.step // 2
        while x < self.core[2]:
            y = self.core[1] + self.step // 2
            while y < self.core[3]:
                points.append((x, y))
                y += self.step
            x += self.step
        return points

    def bin_of(self, x, y):
        return ((x - self.core[0]) // self.bin, (y - self.core[1]) // self.bin)

    def reached(self, x, y, occupied):
        span = math.ceil(self.reach / self.bin)
        column, row = self.bin_of(x, y)
        last_column = (self.core[2] - self.core[0]) // self.bin
        last_row = (self.core[3] - self.core[1]) // self.bin
        found = []
        for i in range(max(0, column - span), min(last_column, column + span) + 1):
            for j in range(max(0, row - span), min(last_row, row + span) + 1):
                if (i, j) not in occupied:
                    continue
                bx = self.core[0] + i * self.bin + self.bin // 2
                by = self.core[1] + j * self.bin + self.bin // 2
                if math.hypot(bx - x, by - y) <= self.reach:
                    found.append((i, j))
        return found

    def microns(self, point):
        return f"{point[0] / self.units:.2f}, {point[1] / self.units:.2f}"


def pairs(text, option):
    words = text.split()
    if len(words) % 2:
        raise CheckError(f"{option} must hold role and master pairs")
    return list(zip(words[0::2], words[1::2]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in list(rows) + [header]) for column in range(len(header))]
    rule_line = " ".join("=" * width for width in widths)
    lines = [rule_line, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule_line]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule_line)
    return lines


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--global-place", required=True, help="the level's DEF after global placement")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True, help="the level's SPARE_* flow settings, one NAME=value a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="spares that an ECO used: cell and the net that its output drives, tab-separated")
    args = parser.parse_args()

    masters = {}
    sites = {}
    try:
        settings = read_settings(args.settings)
        for lef in args.lef:
            read_lef(lef, masters, sites)
        cells = pairs(settings["SPARE_CELLS"], "SPARE_CELLS")
        region_cells = pairs(settings["SPARE_REGION_CELLS"], "SPARE_REGION_CELLS")
        tie_cell = settings["SPARE_TIE_CELL"]
        anchors = [name for name, pattern in pairs(settings["SPARE_ANCHORS"], "SPARE_ANCHORS")]
        regions = [name for name, port in pairs(settings["SPARE_REGIONS"], "SPARE_REGIONS")]
        keepout = float(settings["SPARE_KEEPOUT"])
        min_gain = int(settings["SPARE_MIN_GAIN"])
        for role, master in cells + region_cells + [("tielo", tie_cell)]:
            if master not in masters:
                raise CheckError(f"spare master {master} is in no LEF")
        tie_outputs = signal_pins(masters[tie_cell], "OUTPUT")
        if len(tie_outputs) != 1:
            raise CheckError(f"tie cell {tie_cell} has {len(tie_outputs)} outputs")
        layout = read_def(args.def_path, masters, sites)
        placed = read_def(args.global_place, masters, sites)
        plan = read_plan(args.plan)
        chain_members = read_chains(args.chains)
        spots = SpotRule(layout, masters, settings)
        used = read_used(args.used) if args.used else {}
    except (CheckError, ValueError) as error:
        print(f"FAIL  {'input':26s} {error}")
        print(f"SPARES {args.level} FAIL (cannot check)")
        return 1

    components = layout["components"]
    results = []

    def rule(name, failures, detail):
        results.append((name, failures, detail))

    # SPARE INSTANCES
    groups = {}
    unnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            unnamed.append(name)
            continue
        groups.setdefault(match.group(1), {})[name] = component

    # GROUPS
    # A group stands on its spot when the mean centre of its cells lies in
    # the group's box around the plan's spot, grown by SPARE_MARGIN for the
    # legalizer.
    units = layout["units"]
    centres = {}
    for group, members in groups.items():
        points = [centre(component["box"]) for component in members.values()]
        centres[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    failures = []
    for group in plan:
        if group not in groups:
            failures.append(f"group {group} of the plan is missing from the layout")
    for group in sorted(groups):
        if group not in plan:
            failures.append(f"group {group} is in the layout but not in the plan")
    for name in unnamed:
        failures.append(f"instance {name} does not follow spare_<group>_<role><index>")
    for group in anchors + regions:
        if group not in groups:
            failures.append(f"group {group} of the settings is missing from the layout")
    for group in sorted(groups):
        if group not in anchors + regions and not GRID_NAME.match(group):
            failures.append(f"group {group} is neither named in the settings nor on the grid")
    spot_of = {}
    for group in sorted(groups):
        if group not in plan:
            continue
        spot_of[group] = (round(plan[group]["x"] * units), round(plan[group]["y"] * units))
        x, y = centres[group]
        if abs(x * units - spot_of[group][0]) > spots.width / 2 + spots.margin \
                or abs(y * units - spot_of[group][1]) > spots.height / 2 + spots.margin:
            failures.append(f"group {group} stands at ({x:.2f}, {y:.2f}), off its spot "
                            f"({plan[group]['x']:.2f}, {plan[group]['y']:.2f}) in the plan")
    rule("groups", failures, f"{len(groups)} groups in the layout, {len(plan)} in the plan, "
                             f"{len(anchors) + len(regions)} named in the settings")

    # ANCHORED GROUPS
    # The logic is taken at global placement, where the stage saw it.
    logic_placed = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if name.startswith("spare_") or not master["class"].startswith("CORE") or master["class"] == "CORE SPACER" \
                or "tap" in component["master"]:
            continue
        box = component["dbu"]
        logic_placed.append((name, ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)))

    failures = []
    for group, pattern in pairs(settings["SPARE_ANCHORS"], "SPARE_ANCHORS"):
        points = [point for name, point in logic_placed if fnmatch.fnmatchcase(name, pattern)]
        if not points:
            failures.append(f"no cell matches {pattern} of group {group}")
            continue
        middle = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))
        expected = spots.spot(*middle, ANCHOR_RINGS)
        if expected is None:
            failures.append(f"no free spot near the centre ({spots.microns(middle)}) of {pattern}")
        elif group in spot_of and math.dist(expected, spot_of[group]) > units / 100:
            failures.append(f"group {group} is planned at ({spots.microns(spot_of[group])}), the free spot nearest "
                            f"the centre of {pattern} is ({spots.microns(expected)})")
    for group in regions:
        boxes = [box for name, region in layout["regions"].items() if name.startswith(group) for box in region]
        for name, component in sorted(groups.get(group, {}).items()):
            box = component["box"]
            if not any(inside(box, region) for region in boxes):
                failures.append(f"{name} lies outside every region {group}*")
    rule("anchored groups", failures, f"{len(anchors)} at module centres, {len(regions)} in capture regions")

    # CANDIDATE SPOTS
    # A grid point that leads to no free spot, or to a spot that an earlier
    # point took, has its reason from the floorplan. A free spot without a
    # group must reach fewer than SPARE_MIN_GAIN bins of logic that no group
    # reaches, which is where the stage's cover stops.
    occupied = {spots.bin_of(*point) for name, point in logic_placed}
    covered = set()
    for group in groups:
        point = spot_of.get(group) or (round(centres[group][0] * units), round(centres[group][1] * units))
        covered.update(spots.reached(*point, occupied))
    held = {spot: group for group, spot in spot_of.items() if GRID_NAME.match(group)}

    empty = []
    candidates = []
    first_point = {}
    spot_kinds = {}
    for point in spots.grid():
        spot = spots.spot(*point, spots.rings)
        group = held.get(spot, "")
        if spot is None:
            blockers = spots.blockers(*point)
            kind = "at the core's edge" if blockers[0] == "the core's edge" else \
                "in a keep-out" if blockers[0].startswith("keep-out") else "on a blockage"
            reason = f"no free spot within {spots.rings * RING_STEP:g} um; the box meets {blockers[0]}"
            if len(blockers) > 1:
                reason += f" and {len(blockers) - 1} more"
        elif spot in first_point:
            kind = "sharing a spot"
            reason = f"moves to the spot of grid point ({spots.microns(first_point[spot])})"
        else:
            first_point[spot] = point
            reached = spots.reached(*spot, occupied)
            beyond = [key for key in reached if key not in covered]
            if group:
                kind = "holding a group"
                reason = ""
            elif len(beyond) >= min_gain:
                kind = "without a reason"
                reason = f"no reason: {len(beyond)} bins of logic beyond every group"
                empty.append((-len(beyond), f"spot ({spots.microns(spot)}) reaches {len(beyond)} bins of logic "
                                            f"that no group reaches, and holds no group"))
            elif not reached:
                kind = "reaching no logic"
                reason = "no logic within reach"
            elif not beyond:
                kind = "reaching only covered logic"
                reason = f"its {len(reached)} bins of logic are within reach of a group"
            else:
                kind = "reaching too few bins"
                reason = f"{len(beyond)} of its {len(reached)} bins of logic beyond every group, fewer than {min_gain}"
            if spot != point and reason:
                reason = f"moved {math.dist(spot, point) / units:.1f} um; {reason}"
        spot_kinds[kind] = spot_kinds.get(kind, 0) + 1
        candidates.append((point, spot, group, reason))
    failures = [text for gain, text in sorted(empty)]
    for group, spot in sorted(spot_of.items()):
        if GRID_NAME.match(group) and spot not in first_point:
            failures.append(f"group {group} is planned at ({spots.microns(spot)}), which is no candidate spot")
    rule("spots", failures, f"{len(candidates)} grid points: "
                            + ", ".join(f"{count} {kind}" for kind, count in sorted(spot_kinds.items(), key=lambda item: -item[1])))

    # MIX
    failures = []
    expected = {}
    for group, entry in plan.items():
        mix = cells + (region_cells if entry["region"] else [])
        count = {}
        inputs = 0
        wanted = {}
        for role, master in mix:
            wanted[f"spare_{group}_{role}{count.get(role, 0)}"] = master
            count[role] = count.get(role, 0) + 1
            inputs += len(signal_pins(masters[master], "INPUT"))
        for index in range(math.ceil(inputs / TIE_LOADS)):
            wanted[f"spare_{group}_tielo{index}"] = tie_cell
        expected[group] = wanted
        if group not in groups:
            continue
        for name, master in wanted.items():
            if name not in groups[group]:
                failures.append(f"group {group} lacks {name} ({master})")
            elif groups[group][name]["master"] != master:
                failures.append(f"{name} is a {groups[group][name]['master']}, {master} expected")
        for name in sorted(set(groups[group]) - set(wanted)):
            failures.append(f"{name} is not in the mix of group {group}")
        if len(groups[group]) != entry["cells"]:
            failures.append(f"group {group} has {len(groups[group])} cells, the plan gives {entry['cells']}")
    rule("mix", failures, "every group holds its mix and its tie cells")

    # KEEP-OUT AND BLOCKAGES
    spares = {name: component for members in groups.values() for name, component in members.items()}
    macros = [(name, component["box"]) for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    failures = []
    for name, component in sorted(spares.items()):
        for macro, box in macros:
            ring = (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
            if overlaps(component["box"], ring):
                failures.append(f"{name} lies inside the keep-out of macro {macro}")
    rule("keep-out", failures, f"{len(macros)} macros, keep-out {keepout:g} um")

    failures = []
    for name, component in sorted(spares.items()):
        for kind, box, dbu in layout["blockages"]:
            if overlaps(component["box"], box):
                failures.append(f"{name} overlaps a {kind} placement blockage at "
                                f"({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})")
    rule("blockages", failures, f"{len(layout['blockages'])} placement blockages, hard and soft")

    # CONNECTIONS
    pin_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in spares:
                pin_net[(instance, pin)] = net

    failures_inputs = []
    failures_outputs = []
    failures_fanout = []
    tie_nets = set()
    failures_used = []
    for name, net in sorted(used.items()):
        if name not in spares:
            failures_used.append(f"{name}, which the ECO used, is no spare of the layout")
            continue
        outputs = [pin_net.get((name, pin)) for pin in signal_pins(masters[spares[name]["master"]], "OUTPUT")]
        if outputs != [net]:
            failures_used.append(f"{name} drives {', '.join(str(output) for output in outputs)}, the ECO's record gives {net}")
    for name, component in sorted(spares.items()):
        group = SPARE_NAME.match(name).group(1)
        master = masters[component["master"]]
        if name in used:
            continue
        if SPARE_NAME.match(name).group(2) == "tielo":
            net = pin_net.get((name, tie_outputs[0]))
            if net is not None:
                tie_nets.add(net)
            continue
        for pin in signal_pins(master, "INPUT"):
            net = pin_net.get((name, pin))
            if net is None:
                failures_inputs.append(f"input {name}/{pin} floats")
                continue
            drivers = [(instance, other) for instance, other in layout["nets"][net]
                       if (instance, other) != (name, pin) and (instance == "PIN" or instance in components
                       and masters[components[instance]["master"]]["pins"].get(other, {}).get("direction") != "INPUT")]
            if len(drivers) != 1 or not drivers[0][0].startswith(f"spare_{group}_tielo") or drivers[0][0] not in spares \
                    or components[drivers[0][0]]["master"] != tie_cell:
                driven = ", ".join(f"{instance}/{other}" for instance, other in drivers) or "nothing"
                failures_inputs.append(f"input {name}/{pin} is on net {net}, driven by {driven}, "
                                       f"not by a tie cell of group {group}")
        for pin in signal_pins(master, "OUTPUT") + signal_pins(master, "INOUT"):
            net = pin_net.get((name, pin))
            if net is not None and len(layout["nets"][net]) > 1:
                failures_outputs.append(f"output {name}/{pin} is on net {net} with "
                                        f"{len(layout['nets'][net]) - 1} other pins")
    for net in sorted(tie_nets):
        loads = len(layout["nets"][net]) - 1
        if loads > TIE_LOADS:
            failures_fanout.append(f"tie net {net} has {loads} loads")
    if used:
        rule("used by an ECO", failures_used, f"{len(used)} spares named as used: "
                                              + ", ".join(f"{name} drives {net}" for name, net in sorted(used.items())))
    rule("inputs tied", failures_inputs, "every input on a tie net of its own group")
    rule("tie loads", failures_fanout, f"{len(tie_nets)} tie nets, at most {TIE_LOADS} loads each")
    rule("outputs open", failures_outputs, "no output drives a net with other pins")

    # SCAN CHAINS
    failures = [f"{name} is in a scan chain" for name in sorted(spares) if name in chain_members]
    rule("scan chains", failures, f"{len(chain_members)} chain members, no spare among them")

    # FIGURES
    kinds = {}
    spare_area = 0.0
    cell_area = 0.0
    logic = []
    for name, component in components.items():
        master = masters[component["master"]]
        box = component["box"]
        area = (box[2] - box[0]) * (box[3] - box[1])
        if name in spares:
            spare_area += area
            continue
        if not master["class"].startswith("CORE") or master["class"] == "CORE SPACER":
            continue
        cell_area += area
        if master["class"] in ("CORE ANTENNACELL", "CORE WELLTAP") or "tap" in component["master"]:
            continue
        logic.append((name, centre(box)))

    for group, members in groups.items():
        count = {}
        for component in members.values():
            count[component["master"]] = count.get(component["master"], 0) + 1
        kinds[group] = count

    distances = []
    for name, (x, y) in logic:
        if centres:
            distances.append((min(math.hypot(x - gx, y - gy) for gx, gy in centres.values()), name))

    # REPORT
    title = f"Spare cells of {args.level}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Layout {args.def_path}, plan {args.plan}, logic at global placement {args.global_place}.")
    lines.append("")
    header = ("Group", "Plan x, y (um)", "Placed x, y (um)", "Region", "Cells", "Kinds")
    rows = []
    for group in sorted(set(plan) | set(groups), key=lambda name: (not name.startswith("g"), len(name), name)):
        entry = plan.get(group)
        rows.append((group,
                     f"{entry['x']:.2f}, {entry['y']:.2f}" if entry else "not in plan",
                     f"{centres[group][0]:.2f}, {centres[group][1]:.2f}" if group in centres else "missing",
                     (entry["region"] if entry else "") or "none",
                     str(len(groups.get(group, {}))),
                     ", ".join(f"{master} x{count}" for master, count in sorted(kinds.get(group, {}).items()))))
    lines.extend(simple_table(header, rows))
    lines.append("")
    lines.append("The placed centre is the mean of the centres of the group's cells in the layout.")
    lines.append("")

    lines.append("Totals")
    lines.append("------")
    lines.append("")
    lines.append("The standard-cell area counts every instance of a LEF class CORE master")
    lines.append("except class CORE SPACER (fill and decap cells) and the spares. Antenna")
    lines.append("diodes and tie cells are counted. Macros, pads and hardened blocks are not.")
    lines.append("Distances are straight lines from a logic cell's centre to the nearest")
    lines.append("group's placed centre. Logic cells are the standard cells other than fill,")
    lines.append("tap cells, antenna diodes and spares.")
    lines.append("")
    figures = [
        ("Groups", str(len(groups))),
        ("Spare cells", str(len(spares))),
        ("Spare area", f"{spare_area:.1f} um2"),
        ("Standard-cell area", f"{cell_area:.1f} um2"),
        ("Spare area share", f"{100 * spare_area / cell_area:.2f} %" if cell_area else "no standard cells"),
        ("Logic cells", str(len(logic))),
    ]
    if distances:
        farthest = max(distances)
        figures.append(("Largest distance", f"{farthest[0]:.1f} um ({farthest[1]})"))
        figures.append(("99th percentile", f"{percentile([d for d, n in distances], 0.99):.1f} um"))
    else:
        figures.append(("Largest distance", "no groups or no logic cells"))
    lines.extend(simple_table(("Figure", "Value"), figures))
    lines.append("")

    lines.append("Candidate spots")
    lines.append("---------------")
    lines.append("")
    lines.append(f"Grid points every {settings['SPARE_STEP']} um from the core's corner. A point whose group box")
    lines.append(f"({settings['SPARE_GROUP_WIDTH']} um by {settings['SPARE_GROUP_ROWS']} rows) leaves the core or comes within "
                 f"{settings['SPARE_MARGIN']} um of a")
    lines.append(f"keep-out ({settings['SPARE_KEEPOUT']} um) or placement blockage moves to the nearest free spot within")
    lines.append(f"{spots.rings * RING_STEP:g} um. Bins of {settings['SPARE_BIN']} um hold the logic at global "
                 f"placement, and a spot reaches")
    lines.append(f"those within {settings['SPARE_REACH']} um less a bin's diagonal. A free spot needs a group while it")
    lines.append(f"reaches {min_gain} or more bins that no group reaches.")
    lines.append("")
    lines.extend(simple_table(("Grid point (um)", "Spot (um)", "Group", "Reason for no group"),
                              [(spots.microns(point), spots.microns(spot) if spot else "none", group, reason)
                               for point, spot, group, reason in candidates]))
    lines.append("")

    if used:
        lines.append("Used by an ECO")
        lines.append("--------------")
        lines.append("")
        lines.extend(simple_table(("Cell", "Master", "Drives"), [(name, spares[name]["master"] if name in spares else "none", net)
                                                                 for name, net in sorted(used.items())]))
        lines.append("")

    lines.append("Checks")
    lines.append("------")
    lines.append("")
    for name, failures, detail in results:
        lines.append(f"- {name}: {'FAIL, ' + str(len(failures)) + ' findings' if failures else 'PASS'}")
    lines.append("")
    with open(args.report, "w") as report:
        report.write("\n".join(lines))

    # VERDICT
    failed = 0
    for name, failures, detail in results:
        if failures:
            failed += 1
            for failure in failures[:20]:
                print(f"FAIL  {name:26s} {failure}")
            if len(failures) > 20:
                print(f"FAIL  {name:26s} {len(failures) - 20} more")
        else:
            print(f"PASS  {name:26s} {detail}")
    print(f"report {args.report}")
    if failed:
        print(f"SPARES {args.level} FAIL ({failed} of {len(results)} rules)")
        return 1
    print(f"SPARES {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
