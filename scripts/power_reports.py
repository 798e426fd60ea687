#!/usr/bin/python3
import argparse
import csv
import json
import os
import re
import struct
import sys
import textwrap
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).parent))
from power_estimate import (CLOCK_PERIOD_NS, IDLE_LIMIT, PARTIAL_TARGET,  # noqa: E402
                            figures, is_standard_cell, level_of)

WORKLOADS = ("full", "idle", "partial")
CORNERS = ("typ_1p20V_25C", "slow_1p08V_125C")
CLASSES = ("clock network", "registers", "combinational", "leakage")
ROOT_TREE = "clock root tree"
TITLES = {"full": "Power at full load", "idle": "Power at idle", "partial": "Power at partial load"}
DESCRIPTIONS = {
    "full": "The full-load workload keeps the sample port at its limit, with a burst on every stream "
            "and every engine busy. It is the most the chip can draw.",
    "idle": "The idle workload is air-rate noise on all four antennas, with no burst to decode.",
    "partial": "The partial-load workload is idle with one engine decoding.",
}
MILLI = 1000.0


class InputError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing ({what})")
    return path


def read_json(path, what):
    try:
        return json.loads(need(path, what).read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not readable JSON ({error})")


def verdict(path, prefix, what):
    lines = [line for line in need(path, what).read_text().splitlines() if line.startswith(prefix)]
    if not lines:
        raise InputError(f"{path} gives no verdict ({prefix} ...)")
    return lines[-1]


def level_name(level):
    if level == "aisrx":
        return "chip level"
    match = re.fullmatch(r"engine(\d+)", level)
    return f"engine {match.group(1)}" if match else level


def level_order(level):
    return (level != "aisrx", level)


def corner_name(corner, volts):
    return f"{corner.split('_')[0]} {volts:.2f} V"


def kind_of(master):
    return "macros" if master.startswith("RM_IHPSG13") else "pads"


# POWER RUNS

def read_power(power_dir, corners):
    ratios = read_json(power_dir / "ratios.json", "make power-ratios")
    breakdown = read_json(power_dir / "breakdown.json", "make power-breakdown")
    if "unit_coverage" not in breakdown:
        raise InputError(f"{power_dir}/breakdown.json has no coverage by unit, so make power-breakdown must run again")
    windows = {}
    for workload in WORKLOADS:
        values = figures(need(power_dir / "runs" / f"{workload}.log", f"the {workload} workload run"))
        window = (values.get(f"{workload}_start_ns"), values.get(f"{workload}_end_ns"))
        if None in window:
            raise InputError(f"{power_dir}/runs/{workload}.log does not give its window")
        windows[workload] = window
    values = figures(power_dir / "runs" / "full.log")
    windows["busiest"] = (values.get("busiest_start_ns"), values.get("busiest_end_ns"))
    if None in windows["busiest"]:
        raise InputError(f"{power_dir}/runs/full.log does not give the busiest window")

    # Every table must come from the runs whose logs give the windows.
    for corner in corners:
        if corner not in ratios:
            raise InputError(f"{power_dir}/ratios.json has no corner {corner}")
        for workload in WORKLOADS:
            key = f"{workload} {corner}"
            row = ratios[corner]["windows"].get(workload)
            if row is None or key not in breakdown["units"] or key not in breakdown["unit_coverage"]:
                raise InputError(f"{power_dir}: ratios.json or breakdown.json has no {workload} run at {corner}")
            for source, window in (("ratios.json", (row["start_ns"], row["end_ns"])),
                                   ("breakdown.json", (breakdown["windows"][key]["start_ns"],
                                                       breakdown["windows"][key]["end_ns"]))):
                if tuple(window) != windows[workload]:
                    raise InputError(f"{power_dir}/{source} has the {workload} window {window[0]} to {window[1]} ns,"
                                     f" the run's log {windows[workload][0]} to {windows[workload][1]} ns")

    apart = {f"{workload} {corner}": apart_coverage(power_dir / workload / corner)
             for workload in WORKLOADS for corner in corners}
    ratio_verdict = verdict(power_dir / "ratios.txt", "POWER RATIOS", "make power-ratios")
    window_verdict = verdict(power_dir / "partial" / "window.txt", "PARTIAL WINDOW", "the partial dump's window check")
    return ratios, breakdown, windows, apart, ratio_verdict, window_verdict


def apart_coverage(run_dir):
    """SRAM and pad pins with activity from the dump, and their outputs with parasitics, by level."""
    counts = {}
    with open(need(run_dir / "pins.tsv", "the timer's pin list")) as pins:
        for line in pins:
            name, master, _, origin, *direction = line.rstrip("\n").split("\t")
            if is_standard_cell(master):
                continue
            row = counts.setdefault(f"{level_of(name)} {kind_of(master)}",
                                    {"inputs": [0, 0], "outputs": [0, 0], "parasitics": 0})
            side = row["outputs" if direction == ["output"] else "inputs"]
            side[0] += origin == "vcd"
            side[1] += 1
    for row in counts.values():
        row["parasitics"] = row["outputs"][1]
    report = need(run_dir / "parasitics.rpt", "the timer's parasitics report").read_text().splitlines()
    missing = [line.strip().replace("\\", "").rpartition("/")[0] for line in report if line.startswith(" ")]
    if missing:
        cells = need(run_dir / "cells.tsv", "the timer's cell list").read_text().splitlines()
        masters = dict(line.split("\t") for line in cells)
        for instance in missing:
            master = masters.get(instance, "")
            if master and not is_standard_cell(master):
                counts[f"{level_of(instance + '/')} {kind_of(master)}"]["parasitics"] -= 1
    return counts


# SIGN-OFF RUNS

def read_signoff(folder, level):
    report = read_json(folder / "report.json", f"the {level} sign-off run")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") not in ("pass", "fail"):
            raise InputError(f"{folder}/report.json: the {name} check gave no result")
    items = {item["name"]: item["text"] for item in checks["power"].get("items", [])}
    total = re.search(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    annotated = re.match(r"([0-9.]+) %.*of (\d+) pins", items.get("annotated", ""))
    counted = [re.search(r"counted from (\d+) to (\d+) ns", note) for note in checks["power"].get("notes", [])]
    counted = [match for match in counted if match]
    power_mw = report.get("figures", {}).get("power_mw")
    if not total or not annotated or not counted or power_mw is None:
        raise InputError(f"{folder}/report.json does not give the power, its run, its annotation and its window")
    run = {"folder": folder, "name": report.get("name", folder.name), "power": checks["power"], "ir": checks["ir"],
           "power_mw": power_mw, "workload": total.group(2), "mode": total.group(3), "corner": total.group(4),
           "annotated": f"{annotated.group(1)}% of {int(annotated.group(2)):,} pins",
           "window": (int(counted[0].group(1)), int(counted[0].group(2))), "rails": {}}

    for item in checks["ir"].get("items", []):
        drop = re.match(r"drop/(\S+)", item["name"])
        if not drop:
            continue
        text = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", item["text"])
        if not text:
            raise InputError(f"{folder}/report.json: unreadable item {item['name']}: {item['text']}")
        net = drop.group(1)
        log = need(folder / "ir" / f"{net}.log", f"the {level} IR log of {net}").read_text()
        supply = re.search(r"Supply voltage\s*:\s*(\S+) V", log)
        analysed = re.search(r"Total power\s*:\s*(\S+) W", log)
        if not supply or not analysed:
            raise InputError(f"{folder}/ir/{net}.log gives no supply voltage or total power")
        voltages = need(folder / "ir" / f"{net}.voltage.csv", f"the {level} IR voltages of {net}")
        run["rails"][net] = {"pct": float(text.group(1)), "limit_pct": float(text.group(2)),
                             "mv": float(text.group(3)), "at": text.group(4), "supply": float(supply.group(1)),
                             "analysed_mw": float(analysed.group(1)) * MILLI, "voltages": voltages}
    if sorted(run["rails"]) != ["VDD", "VSS"]:
        raise InputError(f"{folder}/report.json gives the drop of {sorted(run['rails'])}, not of VDD and VSS")
    return run


def read_sum(path, engine, chip):
    summed = read_json(path, "make ir-sum")
    for level, run in (("engine", engine), ("chip", chip)):
        recorded = summed.get("workloads", {}).get(level, {}).get("power_mw")
        if recorded is None or abs(recorded - run["power_mw"]) > 1e-6 * max(run["power_mw"], 1.0):
            raise InputError(f"{path} was summed from another {level} run ({recorded} mW against"
                             f" {run['power_mw']} mW in {run['folder']}/report.json)")
    if sorted(summed.get("rails", {})) != ["VDD", "VSS"]:
        raise InputError(f"{path} does not sum both rails")
    summed["verdict"] = verdict(path.with_suffix(".txt"), "IR SUM", "make ir-sum")
    return summed


# DROP MAP

def read_drop(path, supply):
    points = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, [])
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise InputError(f"{path}: unknown columns {header}")
        for row in rows:
            try:
                points.append((float(row[3]), float(row[4]), abs(float(row[5]) - supply)))
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable line {row}")
    if not points:
        raise InputError(f"{path} holds no pin")
    return numpy.array(points)


COLOURS = numpy.array([(48, 18, 59), (40, 120, 220), (30, 200, 160), (170, 225, 50), (250, 190, 40), (200, 30, 10)],
                      dtype=float)
NO_PIN = (60, 60, 60)
WHITE = 255


def colour(values):
    scaled = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(scaled).astype(int).clip(0, len(COLOURS) - 2)
    part = (scaled - low)[..., None]
    return (COLOURS[low] * (1 - part) + COLOURS[low + 1] * part).astype(numpy.uint8)


def panel(points, size, scale, bin_um=8.0):
    """The worst drop in every bin of a square panel, north up.

    A bin spans about two cell rows, so that the rows between pins do not
    show as stripes."""
    x, y, drop = points[:, 0], points[:, 1], points[:, 2]
    span = max(x.max() - x.min(), y.max() - y.min(), 1e-9)
    bins = max(1, min(size, int(span / bin_um)))
    column = ((x - x.min()) / span * (bins - 1)).round().astype(int)
    row = (bins - 1) - ((y - y.min()) / span * (bins - 1)).round().astype(int)
    worst = numpy.full((bins, bins), -1.0)
    numpy.maximum.at(worst, (row, column), drop)
    image = colour(worst / scale)
    image[worst < 0] = NO_PIN
    pick = numpy.arange(size) * bins // size
    return image[pick][:, pick]


def drop_map(chip, engine, size=360, gap=12, bar=14):
    """Chip level above and the engine below, VDD left and VSS right, one scale a row."""
    width = 2 * size + gap
    rows = []
    scales = {}
    for level, run in (("chip", chip), ("engine", engine)):
        drops = [read_drop(rail["voltages"], rail["supply"]) for _, rail in sorted(run["rails"].items())]
        scales[level] = max(points[:, 2].max() for points in drops)
        images = [panel(points, size, scales[level]) for points in drops]
        rows += [numpy.hstack([images[0], numpy.full((size, gap, 3), WHITE, numpy.uint8), images[1]]),
                 numpy.full((gap // 2, width, 3), WHITE, numpy.uint8),
                 colour(numpy.tile(numpy.linspace(0.0, 1.0, width), (bar, 1))),
                 numpy.full((2 * gap, width, 3), WHITE, numpy.uint8)]
    return numpy.vstack(rows[:-1]), scales


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


# TEXT

def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def paragraph(text, indent=""):
    return textwrap.fill(text, 78, initial_indent=indent, subsequent_indent=indent, break_long_words=False,
                         break_on_hyphens=False) + "\n"


def bullet(text):
    return textwrap.fill(text, 78, initial_indent="- ", subsequent_indent="  ", break_long_words=False,
                         break_on_hyphens=False)


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def milliwatts(watts):
    return f"{watts * MILLI:.3f}"


def share(done, total):
    return f"{done / total:.2%}" if total else "no net"


def cycles(window):
    return (window[1] - window[0]) / CLOCK_PERIOD_NS


def window_text(window):
    return f"{window[0]:,} to {window[1]:,} ns ({cycles(window):,.0f} cycles)"


# SECTIONS

def unit_rows(breakdown, key, level):
    coverage = breakdown["unit_coverage"][key]
    rows = []
    for joined, values in breakdown["units"][key]["table"].items():
        owner, unit = joined.split("|", 1)
        if owner == level:
            rows.append((unit, values, coverage.get(joined, {"drivers": 0, "activity": 0, "parasitics": 0})))
    return rows


def level_section(workload, ratios, breakdown, apart, corners, run_label):
    levels = sorted(ratios[corners[0]]["windows"][workload]["levels"], key=level_order)
    text = [heading("Power by level")]
    text.append(paragraph("Standard-cell power of each level. Activity and parasitics give the share of the level's"
                          " driven nets that the dump and the SPEF annotate in the same run. SRAMs and pads are listed"
                          " apart with the activity of their input and output pins, and are not in the ratios."))
    header = ["Level"]
    for corner in corners:
        header += [f"{corner_name(corner, ratios[corner]['volts'])} (mW)", "Activity", "Parasitics"]
    rows = []
    for level in levels:
        row = [level_name(level)]
        for corner in corners:
            data = ratios[corner]["windows"][workload]
            nets = data["nets"][level]
            row += [milliwatts(data["levels"][level]), share(nets["activity"], nets["drivers"]),
                    share(nets["parasitics"], nets["drivers"])]
        rows.append(row)
    row = ["all levels, standard cells"]
    for corner in corners:
        data = ratios[corner]["windows"][workload]
        row += [milliwatts(data["total"]), f"{data['activity']:.2%} (lowest level)",
                f"{data['parasitics']:.2%} (lowest level)"]
    rows.append(row)
    others = sorted({name for corner in corners for name in breakdown["units"][f"{workload} {corner}"]["other"]},
                    key=lambda name: (level_order(name.split()[0]), name))
    for name in others:
        level, kind = name.split(" ", 1)
        row = [f"{level_name(level)}, {'SRAMs' if kind == 'macros' else kind}"]
        for corner in corners:
            key = f"{workload} {corner}"
            pins = apart[key].get(name)
            if pins is None:
                raise InputError(f"the {key} run lists no pin of the {name}")
            row += [milliwatts(breakdown["units"][key]["other"].get(name, 0.0)),
                    f"inputs {share(*pins['inputs'])}, outputs {share(*pins['outputs'])}",
                    f"outputs {share(pins['parasitics'], pins['outputs'][1])}"]
        rows.append(row)
    text.append(list_table(f"Power by level, run {run_label}", header, rows))
    return text, levels


def clock_section(workload, ratios, breakdown, levels, corners, run_label):
    text = [heading("Clock network")]
    text.append(paragraph("The clock network (tree cells, clock gates and clock multiplexers) is kept apart from the"
                          " registers it clocks. The root tree runs from the clock port to the first gates, and no"
                          " enable stops it."))
    header = ["Level, corner", "Root clock tree", "Other clock network", "Registers", "Combinational", "Leakage",
              "Total", "Activity"]
    rows = []
    for level in levels:
        for corner in corners:
            units = unit_rows(breakdown, f"{workload} {corner}", level)
            root = sum(values.get("clock network", 0.0) for unit, values, _ in units if unit == ROOT_TREE)
            sums = [sum(values.get(kind, 0.0) for _, values, _ in units) for kind in CLASSES]
            nets = ratios[corner]["windows"][workload]["nets"][level]
            rows.append([f"{level_name(level)}, {corner_name(corner, ratios[corner]['volts'])}", milliwatts(root),
                         milliwatts(sums[0] - root)] + [milliwatts(value) for value in sums[1:]]
                        + [milliwatts(sum(sums)), share(nets["activity"], nets["drivers"])])
    text.append(list_table(f"Power by class (mW), run {run_label}", header, rows))
    return text


def unit_section(workload, ratios, breakdown, levels, corners, run_label):
    text = [heading("Power by unit")]
    text.append(paragraph("Registers and clock gates give their unit by name. Cells that synthesis or the layout tool"
                          " named take the unit of their nearest named loads, and a clock tree cell the unit whose"
                          " registers it clocks. Activity and parasitics are shares of the unit's own driven nets."))
    header = ["Unit", "Clock network", "Registers", "Combinational", "Leakage", "Total", "Activity", "Parasitics"]
    for level in levels:
        for corner in corners:
            rows = []
            units = unit_rows(breakdown, f"{workload} {corner}", level)
            for unit, values, counts in sorted(units, key=lambda item: (-sum(item[1].values()), item[0])):
                rows.append([unit] + [milliwatts(values.get(kind, 0.0)) for kind in CLASSES]
                            + [milliwatts(sum(values.values())), share(counts["activity"], counts["drivers"]),
                               share(counts["parasitics"], counts["drivers"])])
            label = corner_name(corner, ratios[corner]["volts"])
            text.append(list_table(f"{level_name(level).capitalize()} by unit at {label} (mW), run {run_label}",
                                   header, rows))
    return text


def ratio_section(ratios, corners, ratio_verdict, run_label):
    text = [heading("Ratios")]
    text.append(paragraph(f"Standard-cell power at idle must be at most {IDLE_LIMIT:.0%} of full load, and at partial"
                          f" load at most {PARTIAL_TARGET:.0%}. Each ratio is taken at one corner from the three"
                          " workloads' own windows. Activity is the lowest share of annotated driven nets over the"
                          " levels of the two workloads."))
    header = ["Ratio", "Corner", "Workload (mW)", "Full load (mW)", "Ratio", "Limit", "Result", "Activity"]
    rows = []
    for workload, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_TARGET)):
        for corner in corners:
            data = ratios[corner]["windows"]
            ratio = data[workload]["total"] / data["full"]["total"]
            activity = min(data[workload]["activity"], data["full"]["activity"])
            rows.append([f"{workload} / full", corner_name(corner, ratios[corner]["volts"]),
                         milliwatts(data[workload]["total"]), milliwatts(data["full"]["total"]), f"{ratio:.1%}",
                         f"{limit:.0%}", "met" if ratio <= limit else "missed", f"{activity:.2%}"])
    text.append(list_table(f"Idle and partial ratios, run {run_label}", header, rows))
    text.append(f"``make power-ratios`` gave::\n\n   {ratio_verdict}\n")
    return text


def ir_section(engine, chip, summed, scales, picture, run_label, busiest):
    factor = summed["load_factor"]
    limit = summed["limit_pct"]
    text = [heading("IR drop")]
    text.append(paragraph(f"The sign-off analyses the static drop at each level on the busiest"
                          f" {cycles(busiest):,.0f} cycles of the full-load run, and the drop is scaled to {factor}"
                          " times that power. The chip level's analysis carries each engine's own power through the"
                          " chip's grid, so an engine's drop adds to the chip's drop at that engine. The limit is"
                          f" {limit}% of the core supply on each rail."))
    header = ["Level", "Sign-off run", "Window", "Power (mW)", "Annotated", "Analysed at (mW)",
              f"At {factor} times (mW)"]
    rows = []
    for level, run in (("engine", engine), ("chip level", chip)):
        analysed = max(rail["analysed_mw"] for rail in run["rails"].values())
        rows.append([level, f"{run['name']}, {run['workload']}, {run['mode']}, {run['corner']}",
                     window_text(run["window"]), f"{run['power_mw']:.3f}", run["annotated"],
                     f"{analysed:#.3g}", f"{factor * analysed:#.3g}"])
    text.append(list_table(f"Power of the IR analyses, run {run_label}", header, rows))
    text.append(paragraph("Each level's window is the one its own sign-off run gives. The chip level's power is its"
                          " own cells with SRAMs and pads, and its analysis also carries both engines' power, so it"
                          " runs at more than that figure. The analysis logs give their power to three digits."))

    header = ["Level", "Rail", "Worst drop (mV)", "Drop (%)", "Level's limit at full load (%)",
              f"At {factor} times (%)", "Worst pin"]
    rows = []
    for level, run in (("engine", engine), ("chip level", chip)):
        for net, rail in sorted(run["rails"].items()):
            rows.append([level, net, f"{rail['mv']:.3f}", f"{rail['pct']:.4f}", f"{rail['limit_pct']}",
                         f"{factor * rail['pct']:.4f}", f"``{rail['at']}``"])
    text.append(list_table(f"Drop by level and rail, run {run_label}", header, rows))

    header = ["Rail", "Place", "Chip level (mV)", "Engine (mV)", "Sum (mV)", "Sum (%)", f"At {factor} times (%)",
              "Limit (%)", "Result"]
    rows = []
    for net, places in sorted(summed["rails"].items()):
        for place in places:
            index = re.search(r"g_engine\[(\d+)\]", place["place"])
            rows.append([net, f"at engine {index.group(1)}" if index else place["place"],
                         f"{MILLI * place['chip_v']:.3f}", f"{MILLI * place['engine_v']:.3f}",
                         f"{MILLI * (place['chip_v'] + place['engine_v']):.3f}", f"{place['sum_pct']:.4f}",
                         f"{place['scaled_pct']:.4f}", f"{limit}", "met" if place["scaled_pct"] <= limit else "missed"])
    text.append(list_table(f"Summed drop per rail, run {run_label}", header, rows))
    text.append(f"``make ir-sum`` gave::\n\n   {summed['verdict']}\n")

    caption = (f"Static drop, north up. The top row is the chip level (VDD left, VSS right) from 0 to"
               f" {scales['chip'] * MILLI:.3f} mV. The bottom row is the engine's own drop from 0 to"
               f" {scales['engine'] * MILLI:.3f} mV. The colour runs from dark blue through green and yellow to red,"
               " as in the strip under each row. Grey holds no cell pin, as over the engines and SRAMs, whose power"
               f" the analysis puts on their pins. Run {run_label}.")
    text.append(f".. figure:: {picture}\n\n" + paragraph(caption, indent="   "))
    return text


def notes_section(workload, engine, chip, apart):
    items = ["Every workload was simulated without cell delays, so no glitch power is counted (\"The Power"
             " Analysis Flow, from Activity Capture to Silicon Correlation\", section 2.4)."]
    silent = sorted({name.split()[0] for key, counts in apart.items() if key.startswith(f"{workload} ")
                     for name, pins in counts.items() if pins["outputs"][0] < pins["outputs"][1]}, key=level_order)
    if silent:
        items.append("The dump gives no activity on some SRAM or pad output pins ("
                     + ", ".join(level_name(level) for level in silent) + "), so the switching power of the nets"
                     " they drive is the timer's estimate, not the run's.")
    if workload == "full":
        for level, run in (("engine", engine), ("chip level", chip)):
            for note in run["ir"].get("notes", []):
                items.append(f"IR analysis of the {level}, as the sign-off notes it: {note}.")
        corners = chip["corner"] if chip["corner"] == engine["corner"] else \
            f"{chip['corner']} at the chip level, {engine['corner']} in the engine"
        items.append(f"The IR drop is analysed at the sign-off's power corner alone ({corners}).")
    return [heading("Not included"), "\n".join(bullet(item) for item in items) + "\n"]


def write_report(workload, options, power, engine, chip, summed, scales):
    ratios, breakdown, windows, apart, ratio_verdict, window_verdict = power
    corners = options.corners
    run_label = options.run
    window = windows[workload]
    text = [f".. Generated by ``make power-reports RUN={options.run}`` (scripts/power_reports.py)."
            " Edit the generator, not this file.\n", heading(TITLES[workload], "=")]
    text.append(paragraph(f"{DESCRIPTIONS[workload]} This record is run {run_label} at commit {options.commit}. It"
                          " gives the final netlists of both levels with their SPEF, and every figure comes from the"
                          " workload's own activity."))
    rows = [["Workload", f"{workload} (``+test={workload}`` of the chip testbench)"],
            ["Window", f"{window[0]:,} to {window[1]:,} ns, {cycles(window):,.0f} cycles of {CLOCK_PERIOD_NS} ns"]]
    if workload == "full":
        busiest = windows["busiest"]
        rows.append(["Busiest window (IR)", f"{busiest[0]:,} to {busiest[1]:,} ns, {cycles(busiest):,.0f} cycles"])
    rows.append(["Corners", ", ".join(f"``{corner}`` ({corner_name(corner, ratios[corner]['volts'])})"
                                      for corner in corners)])
    if workload == "partial":
        levels = ratios[corners[0]]["windows"]["partial"]["levels"]
        decoding = max((level for level in levels if level != "aisrx"), key=lambda level: levels[level])
        rows.append(["Decoding engine", level_name(decoding)])
        rows.append(["Window check", f"``scripts/partial_window.py`` gave ``{window_verdict}``"])
    rows.append(["Run", f"{run_label}, commit {options.commit}"])
    volts = ", ".join(corner_name(corner, ratios[corner]["volts"]) for corner in corners)
    text.append(list_table(f"Run {run_label}, {volts}", ["Item", "Value"], rows))

    section, levels = level_section(workload, ratios, breakdown, apart, corners, run_label)
    text += section
    text += clock_section(workload, ratios, breakdown, levels, corners, run_label)
    text += unit_section(workload, ratios, breakdown, levels, corners, run_label)
    text += ratio_section(ratios, corners, ratio_verdict, run_label)
    if workload == "full":
        picture = os.path.relpath(options.picture, options.out)
        text += ir_section(engine, chip, summed, scales, picture, run_label, windows["busiest"])
    text += notes_section(workload, engine, chip, apart)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Writes the power record of each workload.")
    parser.add_argument("--run", required=True, help="name of the run that the records give")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--power", required=True, type=Path, help="folder of make power-ratios and power-breakdown")
    parser.add_argument("--engine", required=True, type=Path, help="the engine's sign-off folder")
    parser.add_argument("--chip", required=True, type=Path, help="the chip's sign-off folder")
    parser.add_argument("--ir-sum", required=True, type=Path, help="JSON of make ir-sum, with its printout beside it")
    parser.add_argument("--out", required=True, type=Path, help="folder for the records")
    parser.add_argument("--picture", type=Path, help="drop map, beside the records unless given")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    options = parser.parse_args()
    options.picture = options.picture or options.out / "power_full_ir.png"

    # Nothing is written unless every input is there and agrees.
    try:
        power = read_power(options.power, options.corners)
        engine = read_signoff(options.engine, "engine")
        chip = read_signoff(options.chip, "chip")
        summed = read_sum(options.ir_sum, engine, chip)
        busiest = power[2]["busiest"]
        if chip["workload"] != "test=full" or chip["window"] != busiest:
            raise InputError(f"the chip's sign-off power ran {chip['workload']} from {chip['window'][0]} to"
                             f" {chip['window'][1]} ns, and the full-load run's busiest window is {busiest[0]} to"
                             f" {busiest[1]} ns")
        if engine["workload"] != "test=full":
            raise InputError(f"the engine's sign-off power ran {engine['workload']}, not its full-load run")
        image, scales = drop_map(chip, engine)
        reports = {workload: write_report(workload, options, power, engine, chip, summed, scales)
                   for workload in WORKLOADS}
    except InputError as error:
        print(f"POWER REPORTS FAIL: {error}")
        sys.exit(1)

    options.out.mkdir(parents=True, exist_ok=True)
    options.picture.parent.mkdir(parents=True, exist_ok=True)
    write_png(options.picture, image)
    for workload, text in reports.items():
        path = options.out / f"power_{workload}.rst"
        path.write_text(text)
        print(f"wrote {path}")
    print(f"wrote {options.picture}")
    print(f"POWER REPORTS DONE: run {options.run}, {', '.join(options.corners)}")


if __name__ == "__main__":
    main()
