#!/usr/bin/python3
import json
import mmap
import re
import sys
from pathlib import Path

TARGET_CELLS = 30000
PARTIAL_LIMIT = 0.30
IDLE_LIMIT = 0.15
PARTIAL_TARGET = 0.35   # the specification's; PARTIAL_LIMIT is the plan's margin for the engine count
COVERAGE_FLOOR = 0.95   # share of driven nets with activity, and with parasitics, on every level


# VCD WINDOWS

def figures(log_path):
    values = {}
    for line in Path(log_path).read_text().splitlines():
        match = re.match(r"FIGURE (\S+) (-?\d+)", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def window(log_path, start_name, end_name):
    values = figures(log_path)
    for name in (start_name, end_name):
        if name not in values:
            sys.exit(f"{log_path} has no FIGURE {name}")
    if values[end_name] <= values[start_name]:
        sys.exit(f"empty window: {start_name} {values[start_name]}, {end_name} {values[end_name]}")
    print(values[start_name], values[end_name])


def trim(vcd_path):
    """Cuts the VCD at its dump-off point, so that the timer sees the window alone."""
    with open(vcd_path, "r+b") as vcd:
        text = mmap.mmap(vcd.fileno(), 0)
        cut = text.rfind(b"\n$dumpoff")
        if cut < 0:
            sys.exit(f"{vcd_path} was never switched off: the window did not end")
        text.close()
        vcd.truncate(cut + 1)


# WIRE LOADS

LOAD_BOUNDS = [1, 2, 3, 4, 5, 6, 7, 8, 9, 17, 33, 65, 129, 257]


def wires(out_path, reports):
    # Repair has split most placed nets above eight loads, so the buckets
    # between are interpolated in the number of loads from their neighbours.
    lines = []
    for report in reports:
        level, path = report.split("=")
        sums = {}
        for block in Path(path).read_text().split("\nNet ")[1:]:
            wire = re.search(r"Wire capacitance: ([0-9.]+(?:[eE][+-]?\d+)?)", block)
            loads = re.search(r"Number of loads: (\d+)", block)
            if not wire or not loads or int(loads.group(1)) == 0:
                continue
            count = int(loads.group(1))
            bound = max(bound for bound in LOAD_BOUNDS if bound <= count)
            total = sums.setdefault(bound, [0.0, 0, 0])
            total[0] += float(wire.group(1))
            total[1] += count
            total[2] += 1
        if not sums:
            sys.exit(f"{path} holds no net with a wire capacitance")
        points = sorted((loads / nets, capacitance / nets) for capacitance, loads, nets in sums.values())
        for index, bound in enumerate(LOAD_BOUNDS):
            if bound in sums:
                capacitance, _, nets = sums[bound]
                lines.append(f"{level} {bound} {capacitance / nets:.6f} {nets}")
                continue
            upper = LOAD_BOUNDS[index + 1] - 1 if index + 1 < len(LOAD_BOUNDS) else 2 * bound
            middle = (bound + upper) / 2
            lines.append(f"{level} {bound} {interpolate(points, middle):.6f} 0")
    Path(out_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def interpolate(points, loads):
    below = [point for point in points if point[0] <= loads]
    above = [point for point in points if point[0] > loads]
    if below and above:
        (x0, y0), (x1, y1) = below[-1], above[0]
        return y0 + (y1 - y0) * (loads - x0) / (x1 - x0)
    x0, y0 = (below or above)[-1 if below else 0]
    return y0 * loads / x0


# POWER TABLE

ENGINE_PATH = re.compile(r"u_core\.g_engine\[(\d+)\]\.u_engine/")
UNIT_PATHS = [
    ("lane_rx", r"u_core\.u_rx_front\.g_lane\["),
    ("chan", r"u_core\.u_rx_front\.g_chan\["),
    ("sync_det", r"u_core\.u_rx_front\.g_stream\[\d+\]\.u_sync\."),
    ("ring_ctl", r"u_core\.u_rx_front\.g_stream\[\d+\]\.u_ring\."),
    ("ring_read_mux", r"u_core\.u_rx_front\.u_read_mux\."),
    ("sched", r"u_core\.u_rx_front\.u_sched\."),
    ("msg_fifo", r"u_core\.u_msg_fifo\."),
    ("spi_slave, regs", r"u_core\.u_(spi_slave|regs)\."),
    ("mbist", r"u_core\.u_mbist\."),
    ("clk_rst", r"u_core\.u_clk_rst\."),
    ("clock tree", r"clk(buf|load|inv)_"),
]


def is_standard_cell(master):
    return not master.startswith(("RM_IHPSG13", "sg13g2_IOPad"))


def level_of(name):
    match = ENGINE_PATH.match(name)
    return f"engine{match.group(1)}" if match else "aisrx"


def unit_of(name):
    for unit, pattern in UNIT_PATHS:
        if re.match(pattern, name):
            return unit
    return "unnamed logic"


def read_run(folder):
    """Standard-cell power by level and unit, and the pins' annotation, of one timer run."""
    masters = dict(line.split("\t") for line in (folder / "cells.tsv").read_text().splitlines())
    pins = {}
    nets = {}
    for line in (folder / "pins.tsv").read_text().splitlines():
        name, master, _, origin, *direction = line.split("\t")
        if is_standard_cell(master):
            counts = pins.setdefault(level_of(name), [0, 0])
            counts[1] += 1
            if origin == "vcd":
                counts[0] += 1
            # A net is counted at its driver. Tie cells drive constants and are left out.
            if direction == ["output"] and not master.startswith("sg13g2_tie"):
                level = nets.setdefault(level_of(name), {"drivers": 0, "activity": 0, "parasitics": None})
                level["drivers"] += 1
                level["activity"] += origin == "vcd"
    if (folder / "parasitics.rpt").is_file():
        for level in nets.values():
            level["parasitics"] = level["drivers"]
        for line in (folder / "parasitics.rpt").read_text().splitlines():
            if not line.startswith(" "):
                continue
            instance = line.strip().replace("\\", "").rpartition("/")[0]
            master = masters.get(instance)
            if master is not None and is_standard_cell(master) and not master.startswith("sg13g2_tie"):
                nets[level_of(instance)]["parasitics"] -= 1
    levels = {}
    units = {}
    other = {"macros": 0.0, "pads": 0.0}
    for line in (folder / "instances.rpt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            total = float(fields[3])
        except ValueError:
            continue
        name = fields[4].replace("\\", "")
        master = masters.get(name)
        if master is None:
            sys.exit(f"{folder}: {name} is not in cells.tsv")
        if master.startswith("RM_IHPSG13"):
            other["macros"] += total
        elif master.startswith("sg13g2_IOPad"):
            other["pads"] += total
        else:
            level = level_of(name)
            levels[level] = levels.get(level, 0.0) + total
            if level == "aisrx":
                unit = unit_of(name)
                units[unit] = units.get(unit, 0.0) + total
    return {"levels": levels, "units": units, "other": other, "pins": pins, "nets": nets}


def summary_cells(path):
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "standard_cells":
            return int(fields[1])
    sys.exit(f"{path} gives no standard_cells")


def table(power_dir, options):
    power_dir = Path(power_dir)
    cells = {"aisrx": {}, "engine": None}
    for option, value in zip(options[::2], options[1::2]):
        if option == "--chip-cells":
            count, path = value.split("=")
            cells["aisrx"][int(count)] = summary_cells(path)
        elif option == "--engine-cells":
            cells["engine"] = summary_cells(value)
        else:
            sys.exit(f"unknown option {option}")
    runs = {}
    for report in sorted(power_dir.glob("*/*/instances.rpt")):
        window = report.parent.parent.name
        corner, load = report.parent.name.rsplit("_", 1)
        runs[(window, corner, load)] = read_run(report.parent)
    results = {"cells": cells, "estimates": {}, "windows": {}}
    settings = sorted({key[1:] for key in runs}, key=lambda key: (not key[0].startswith("typ"), key[1] != "placed"))
    for corner, load in settings:
        if all((window, corner, load) in runs for window in ("full", "idle", "partial")):
            results["estimates"][f"{corner} {load}"] = estimate(runs, corner, load, cells)
    for (window, corner, load), run in sorted(runs.items()):
        results["windows"][f"{window} {corner} {load}"] = run
    (power_dir / "power.json").write_text(json.dumps(results, indent=1) + "\n")
    print_table(results)


def estimate(runs, corner, load, cells):
    def power(window, level):
        return runs[(window, corner, load)]["levels"].get(level, 0.0)

    engines = sorted({level for run in runs.values() for level in run["levels"] if level != "aisrx"})
    full_chip = power("full", "aisrx")
    full_engine = sum(power("full", engine) for engine in engines) / len(engines)
    idle_chip = power("idle", "aisrx")
    idle_engine = sum(power("idle", engine) for engine in engines) / len(engines)
    partial_chip = power("partial", "aisrx")
    partial_engines = {engine: power("partial", engine) for engine in engines}
    decoding = max(partial_engines, key=partial_engines.get)
    held = [partial_engines[engine] for engine in engines if engine != decoding]
    held_engine = sum(held) / len(held) if held else idle_engine
    rows = []
    for count in (1, 2, 3):
        full = full_chip + count * full_engine
        idle = idle_chip + count * idle_engine
        partial = idle + full_engine
        measured = partial_chip + partial_engines[decoding] + (count - 1) * held_engine
        total_cells = None
        if count in cells["aisrx"] and cells["engine"] is not None:
            total_cells = cells["aisrx"][count] + count * cells["engine"]
        rows.append({"engines": count, "full": full, "idle": idle, "partial": partial,
                     "partial_ratio": partial / full, "idle_ratio": idle / full,
                     "measured_partial": measured, "measured_partial_ratio": measured / full,
                     "cells": total_cells})
    choices = {}
    for key in ("partial_ratio", "measured_partial_ratio"):
        passing = [row for row in rows if row[key] <= PARTIAL_LIMIT and row["cells"] is not None]
        choices[key] = min(passing, key=lambda row: abs(row["cells"] - TARGET_CELLS))["engines"] if passing else None
    return {"F": full_chip, "E": full_engine, "I_chip": idle_chip, "E_idle": idle_engine,
            "partial_chip": partial_chip, "partial_decoding": partial_engines[decoding],
            "partial_held": held_engine, "rows": rows, "chosen": choices}


def print_table(results):
    milli = 1000.0
    for name, data in results["estimates"].items():
        print(f"{name}: F {data['F'] * milli:.3f} mW, E {data['E'] * milli:.3f} mW, "
              f"idle chip {data['I_chip'] * milli:.3f} mW, idle engine {data['E_idle'] * milli:.4f} mW, "
              f"partial chip {data['partial_chip'] * milli:.3f} mW, decoding {data['partial_decoding'] * milli:.3f} mW, "
              f"held {data['partial_held'] * milli:.4f} mW")
        for row in data["rows"]:
            cells = row["cells"] if row["cells"] is not None else "-"
            flag = " (over the idle limit)" if row["idle_ratio"] > IDLE_LIMIT else ""
            print(f"  N={row['engines']}  full {row['full'] * milli:8.3f} mW  idle {row['idle'] * milli:7.3f} mW"
                  f"  partial {row['partial'] * milli:7.3f} mW  partial/full {row['partial_ratio']:.3f}"
                  f"  idle/full {row['idle_ratio']:.3f}{flag}"
                  f"  measured partial/full {row['measured_partial_ratio']:.3f}  cells {cells}")
        print(f"  N_ENGINES by the plan's ratio: {data['chosen']['partial_ratio']},"
              f" by the measured partial run: {data['chosen']['measured_partial_ratio']}")
    for key, run in results["windows"].items():
        pins = "  ".join(f"{level} {done / total:.4f} of {total}" for level, (done, total) in sorted(run["pins"].items()))
        levels = "  ".join(f"{level} {value * milli:.3f}" for level, value in sorted(run["levels"].items()))
        print(f"{key}: {levels} mW; macros {run['other']['macros'] * milli:.3f}, pads {run['other']['pads'] * milli:.3f} mW;"
              f" annotated {pins}")
        units = "  ".join(f"{unit} {value * milli:.3f}" for unit, value in sorted(run["units"].items()))
        print(f"  chip level by unit (mW): {units}")


# RATIOS ON THE FINAL NETLISTS

CLOCK_PERIOD_NS = 8.68
FINAL_WINDOWS = ("full", "idle", "partial")


def ratios(final_dir, corners):
    final_dir = Path(final_dir)
    results = {}
    failures = []
    milli = 1000.0
    for corner in corners:
        volts = re.search(r"_(\d+)p(\d+)V_", corner)
        volts = float(f"{volts.group(1)}.{volts.group(2)}")
        rows = {}
        for window in FINAL_WINDOWS:
            run = read_run(final_dir / window / corner)
            values = figures(final_dir / "runs" / f"{window}.log")
            if f"{window}_start_ns" not in values or f"{window}_end_ns" not in values:
                sys.exit(f"{final_dir}/runs/{window}.log does not give the window")
            start, end = values[f"{window}_start_ns"], values[f"{window}_end_ns"]
            activity = min(level["activity"] / level["drivers"] for level in run["nets"].values())
            if any(level["parasitics"] is None for level in run["nets"].values()):
                sys.exit(f"{final_dir / window / corner} has no parasitics report")
            parasitics = min(level["parasitics"] / level["drivers"] for level in run["nets"].values())
            rows[window] = {"workload": f"+test={window}", "start_ns": start, "end_ns": end,
                            "cycles": (end - start) / CLOCK_PERIOD_NS, "levels": run["levels"],
                            "total": sum(run["levels"].values()), "units": run["units"], "nets": run["nets"],
                            "activity": activity, "parasitics": parasitics}
            if sorted(run["levels"]) != sorted(rows["full"]["levels"]):
                failures.append(f"{window} at {corner} has the levels {sorted(run['levels'])}")
            for level, counts in sorted(run["nets"].items()):
                for kind in ("activity", "parasitics"):
                    share = counts[kind] / counts["drivers"]
                    if share < COVERAGE_FLOOR:
                        failures.append(f"{window} at {corner}: {level} has {kind} on {share:.1%} of its nets,"
                                        f" below {COVERAGE_FLOOR:.0%}")
        full = rows["full"]["total"]
        for window, limit in (("full", None), ("idle", IDLE_LIMIT), ("partial", PARTIAL_TARGET)):
            rows[window]["ratio"] = rows[window]["total"] / full
            rows[window]["limit"] = limit
            if limit is not None and rows[window]["ratio"] > limit:
                failures.append(f"{window} at {corner} is {rows[window]['ratio']:.1%} of full load, over {limit:.0%}")
        results[corner] = {"volts": volts, "windows": rows}

        print(f"Standard-cell power, {corner}, {volts:.2f} V, parasitics from SPEF;"
              " activity and parasitics as shares of driven nets")
        levels = sorted(rows["full"]["levels"])
        print(f"{'workload':14} {'window (ns)':>19} {'cycles':>8} " + " ".join(f"{level:>9}" for level in levels)
              + f" {'total mW':>9} {'of full':>8} {'limit':>6} {'activity':>9} {'parasitics':>10}")
        for window in FINAL_WINDOWS:
            row = rows[window]
            limit = f"{row['limit']:.0%}" if row["limit"] is not None else "-"
            print(f"{row['workload']:14} {row['start_ns']:>9}-{row['end_ns']:<9} {row['cycles']:8.0f} "
                  + " ".join(f"{row['levels'].get(level, 0.0) * milli:9.3f}" for level in levels)
                  + f" {row['total'] * milli:9.3f} {row['ratio']:8.1%} {limit:>6} {row['activity']:9.2%}"
                  f" {row['parasitics']:10.2%}")
        for window in FINAL_WINDOWS:
            print(f"  {window}, chip level by unit (mW): "
                  + "  ".join(f"{unit} {value * milli:.3f}" for unit, value in sorted(rows[window]["units"].items())))
        print()
    (final_dir / "ratios.json").write_text(json.dumps(results, indent=1) + "\n")
    if failures:
        print("POWER RATIOS FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"POWER RATIOS PASS: idle within {IDLE_LIMIT:.0%} and partial within {PARTIAL_TARGET:.0%} of full load")


USAGE = """usage:
  power_estimate.py window LOG START_FIGURE END_FIGURE
  power_estimate.py trim VCD
  power_estimate.py wires TABLE LEVEL=NET_REPORT [LEVEL=NET_REPORT]
  power_estimate.py table POWER_DIR --engine-cells SUMMARY --chip-cells N=SUMMARY ...
  power_estimate.py ratios FINAL_DIR CORNER ..."""


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "window":
        window(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "trim":
        trim(sys.argv[2])
    elif len(sys.argv) >= 4 and sys.argv[1] == "wires":
        wires(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) >= 3 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) >= 4 and sys.argv[1] == "ratios":
        ratios(sys.argv[2], sys.argv[3:])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
