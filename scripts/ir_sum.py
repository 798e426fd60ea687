#!/usr/bin/python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0        # static drop per rail at 1.25 times full-load power
LOAD_FACTOR = 1.25
WINDOW_CYCLES = 1000   # the busiest window of the full-load run


# SIGN-OFF RESULTS

def read_run(folder):
    """The power and IR results of one sign-off run, with every rail's voltages."""
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise SystemExit(f"{report_path} is missing: the sign-off's power and ir checks have not run there")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") not in ("pass", "fail"):
            raise SystemExit(f"{report_path}: the {name} check did not give a result")
    run = {"name": report.get("name", folder.name), "folder": folder, "ir_status": checks["ir"]["status"],
           "figures": report.get("figures", {}), "power_items": {}, "power_notes": checks["power"].get("notes", []),
           "rails": {}}
    for item in checks["power"]["items"]:
        run["power_items"][item["name"]] = item["text"]
    for voltages in sorted((folder / "ir").glob("*.voltage.csv")):
        net = voltages.name[:-len(".voltage.csv")]
        run["rails"][net] = {"supply": supply_volts(folder / "ir" / f"{net}.log"), "pins": read_voltages(voltages)}
    if not run["rails"]:
        raise SystemExit(f"{folder}/ir holds no voltage file")
    return run


def supply_volts(log_path):
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", log_path.read_text())
    if not match:
        raise SystemExit(f"{log_path} gives no supply voltage")
    return float(match.group(1))


def read_voltages(path):
    pins = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise SystemExit(f"{path}: unknown columns {header}")
        for row in rows:
            try:
                pins.append((row[0].replace("\\", ""), row[1], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise SystemExit(f"{path}: unreadable line {row}")
    if not pins:
        raise SystemExit(f"{path} holds no pin")
    return pins


def workload(run):
    """The run, the window length in cycles and the power that the IR check used."""
    total = run["power_items"].get("total", "")
    name = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    period = re.search(r"runs \S+ at ([0-9.]+) ns", " ".join(run["power_items"].values()))
    span = run["figures"].get("workload_ns")
    if not name or not period or span is None:
        raise SystemExit(f"{run['folder']}/report.json does not name the workload, its clock period and its span")
    return {"run": name.group(1), "mode": name.group(2), "corner": name.group(3),
            "cycles": span / float(period.group(1)), "power_mw": run["figures"].get("power_mw")}


# DROP

def worst(pins, supply, select=lambda name: True):
    chosen = [(abs(volts - supply), name, terminal, x, y) for name, terminal, x, y, volts in pins if select(name)]
    return max(chosen) if chosen else None


def main():
    parser = argparse.ArgumentParser(description="Sums the engine's own static drop with the chip's drop at each engine.")
    parser.add_argument("--engine", required=True, help="the engine's sign-off folder")
    parser.add_argument("--chip", required=True, help="the chip's sign-off folder")
    parser.add_argument("--engine-instance", default=r"u_core\.g_engine\[\d+\]\.u_engine",
                        help="pattern of the engine instances in the chip")
    parser.add_argument("--out", help="JSON file for the figures")
    options = parser.parse_args()

    engine = read_run(options.engine)
    chip = read_run(options.chip)
    failures = []

    # The drop limit holds at the busiest 1,000 cycles of the full-load run.
    loads = {}
    for level, run in (("engine", engine), ("chip", chip)):
        loads[level] = workload(run)
        print(f"{level}: {run['folder']}, run {loads[level]['run']}, {loads[level]['cycles']:,.0f} cycles, "
              f"{loads[level]['power_mw']:.3f} mW, mode {loads[level]['mode']}, {loads[level]['corner']},"
              f" sign-off ir {run['ir_status']}")
        window = abs(loads[level]["cycles"] - WINDOW_CYCLES) <= 0.01 * WINDOW_CYCLES
        if not loads[level]["run"].startswith("test=full") or not window:
            failures.append(f"the {level} IR does not come from a {WINDOW_CYCLES:,}-cycle window of the full-load run")

    # The chip's drop at an engine counts only if the engine's own current
    # flows through the chip's grid in that run.
    for note in chip["power_notes"]:
        if re.search(r"the power of engine is only what Liberty", note):
            failures.append("the chip's IR leaves out the engines' own power (" + note + ")")

    # Both rails are given in percent of the core supply.
    instance = re.compile(options.engine_instance + "$")
    reference = max(rail["supply"] for rail in chip["rails"].values())
    results = {"limit_pct": LIMIT_PCT, "load_factor": LOAD_FACTOR, "workloads": loads, "rails": {}}
    print(f"{'rail':5} {'place':28} {'chip mV':>8} {'engine mV':>10} {'sum mV':>8} {'sum %':>7} {'x1.25 %':>8}")
    for net in sorted(set(engine["rails"]) | set(chip["rails"])):
        if net not in engine["rails"] or net not in chip["rails"]:
            failures.append(f"{net} is analysed at one level only")
            continue
        own = worst(engine["rails"][net]["pins"], engine["rails"][net]["supply"])
        chip_worst = worst(chip["rails"][net]["pins"], chip["rails"][net]["supply"])
        places = sorted({name for name, *_ in chip["rails"][net]["pins"] if instance.match(name)})
        if not places:
            failures.append(f"the chip's {net} results hold no pin of an engine instance")
        rows = [("chip level", chip_worst[0], 0.0, chip_worst[1])]
        for place in places:
            at_engine = worst(chip["rails"][net]["pins"], chip["rails"][net]["supply"], lambda name: name == place)
            rows.append((place, at_engine[0], own[0], own[1]))
        results["rails"][net] = []
        for place, chip_drop, engine_drop, where in rows:
            total = chip_drop + engine_drop
            percent = 100.0 * total / reference
            results["rails"][net].append({"place": place, "chip_v": chip_drop, "engine_v": engine_drop,
                                          "sum_pct": percent, "scaled_pct": LOAD_FACTOR * percent, "worst_pin": where})
            print(f"{net:5} {place:28} {1000 * chip_drop:8.3f} {1000 * engine_drop:10.3f} {1000 * total:8.3f}"
                  f" {percent:7.4f} {LOAD_FACTOR * percent:8.4f}")
            if LOAD_FACTOR * percent > LIMIT_PCT:
                failures.append(f"{net} at {place}: {LOAD_FACTOR * percent:.3f}% at {LOAD_FACTOR} times the load,"
                                f" over {LIMIT_PCT}%")

    if options.out:
        Path(options.out).write_text(json.dumps(results, indent=1) + "\n")
    if failures:
        print("IR SUM FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"IR SUM PASS: every rail within {LIMIT_PCT}% at {LOAD_FACTOR} times the busiest window's power")


if __name__ == "__main__":
    main()
