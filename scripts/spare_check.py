#!/usr/bin/env python3
import argparse
import math
import re
import sys

SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z]+)(\d+)$")
TIE_LOADS = 8


class CheckError(Exception):
    pass


# LEF
def read_lef(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    macro = None
    pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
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


def read_def(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    layout = {"units": None, "components": {}, "blockages": [], "nets": {}, "pins": {}}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            layout["units"] = float(words[3])
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS") and len(words) == 3:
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
        x, y = int(location[1]) / units, int(location[2]) / units
        layout["components"][name] = {"master": master_name, "box": (x, y, x + width, y + height)}

    # BLOCKAGES
    if "BLOCKAGES" in sections:
        for words in def_statements(lines, sections["BLOCKAGES"], "BLOCKAGES"):
            if "PLACEMENT" not in words:
                continue
            kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
            for position, word in enumerate(words):
                if word == "RECT":
                    corners = [int(value) / units for value in
                               (words[position + 2], words[position + 3], words[position + 6], words[position + 7])]
                    layout["blockages"].append((kind, (min(corners[0], corners[2]), min(corners[1], corners[3]),
                                                       max(corners[0], corners[2]), max(corners[1], corners[3]))))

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


def pairs(text, option):
    words = text.split()
    if len(words) % 2:
        raise CheckError(f"{option} must hold role and master pairs")
    return list(zip(words[0::2], words[1::2]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="role and master pairs of every group")
    parser.add_argument("--region-cells", default="", help="role and master pairs added to region groups")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--keepout", type=float, required=True, help="macro keep-out in um")
    parser.add_argument("--groups", type=int, required=True, help="expected number of groups")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = {}
    try:
        for lef in args.lef:
            read_lef(lef, masters)
        cells = pairs(args.cells, "--cells")
        region_cells = pairs(args.region_cells, "--region-cells")
        for role, master in cells + region_cells + [("tielo", args.tie_cell)]:
            if master not in masters:
                raise CheckError(f"spare master {master} is in no LEF")
        tie_outputs = signal_pins(masters[args.tie_cell], "OUTPUT")
        if len(tie_outputs) != 1:
            raise CheckError(f"tie cell {args.tie_cell} has {len(tie_outputs)} outputs")
        layout = read_def(args.def_path, masters)
        plan = read_plan(args.plan)
        chain_members = read_chains(args.chains)
    except CheckError as error:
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
    failures = []
    if len(plan) != args.groups:
        failures.append(f"the plan has {len(plan)} groups, {args.groups} expected")
    for group in plan:
        if group not in groups:
            failures.append(f"group {group} of the plan is missing from the layout")
    for group in sorted(groups):
        if group not in plan:
            failures.append(f"group {group} is in the layout but not in the plan")
    for name in unnamed:
        failures.append(f"instance {name} does not follow spare_<group>_<role><index>")
    rule("groups", failures, f"{len(groups)} groups in the layout, {len(plan)} in the plan, {args.groups} expected")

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
            wanted[f"spare_{group}_tielo{index}"] = args.tie_cell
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
            ring = (box[0] - args.keepout, box[1] - args.keepout, box[2] + args.keepout, box[3] + args.keepout)
            if overlaps(component["box"], ring):
                failures.append(f"{name} lies inside the keep-out of macro {macro}")
    rule("keep-out", failures, f"{len(macros)} macros, keep-out {args.keepout:g} um")

    failures = []
    for name, component in sorted(spares.items()):
        for kind, box in layout["blockages"]:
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
    for name, component in sorted(spares.items()):
        group = SPARE_NAME.match(name).group(1)
        master = masters[component["master"]]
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
                    or components[drivers[0][0]]["master"] != args.tie_cell:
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

    centres = {}
    for group, members in groups.items():
        points = [centre(component["box"]) for component in members.values()]
        centres[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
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
    lines.append(f"Layout {args.def_path}, plan {args.plan}.")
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
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule_line = " ".join("=" * width for width in widths)
    lines.append(rule_line)
    lines.append(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule_line)
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule_line)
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
    widths = [max(len(row[0]) for row in figures + [("Figure", "")]),
              max(len(row[1]) for row in figures + [("", "Value")])]
    rule_line = " ".join("=" * width for width in widths)
    lines.append(rule_line)
    lines.append(f"{'Figure'.ljust(widths[0])} Value")
    lines.append(rule_line)
    for label, value in figures:
        lines.append(f"{label.ljust(widths[0])} {value}")
    lines.append(rule_line)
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
