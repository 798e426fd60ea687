#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys


def read_ports(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            port = re.sub(r"\[\d+\]$", "", row["pin"])
            for side in ("setup", "hold"):
                if row[side] == "-":
                    continue
                key = (port, side)
                rows[key] = min(float(row[side]), rows.get(key, float("inf")))
            rows.setdefault((port, "direction"), row["direction"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder with MODE/CORNER/{flat,view}/ports.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--gap", type=float, default=0.020, help="gap between view and flat to be explained, ns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    worst = {}
    directions = {}
    for mode in args.modes:
        for corner in args.corners:
            for view in ("flat", "view"):
                path = pathlib.Path(args.runs) / mode / corner / view / "ports.tsv"
                if not path.exists():
                    print(f"PORT TABLE FAIL: {path} is missing")
                    return 1
                for (port, side), value in read_ports(path).items():
                    if side == "direction":
                        directions[port] = value
                        continue
                    key = (port, side, view)
                    if value < worst.get(key, (float("inf"),))[0]:
                        worst[key] = (value, mode, corner)

    lines = ["port\tdirection\tsetup_view\tsetup_flat\thold_view\thold_flat\twhere\tgap"]
    gaps = []
    for port in sorted(directions):
        cells = [port, directions[port]]
        where = []
        largest = 0.0
        for side in ("setup", "hold"):
            view = worst.get((port, side, "view"))
            flat = worst.get((port, side, "flat"))
            cells += [f"{view[0]:.3f}" if view else "-", f"{flat[0]:.3f}" if flat else "-"]
            if view and flat:
                where.append(f"{side} {flat[1]} {flat[2]}")
                largest = max(largest, abs(view[0] - flat[0]), key=abs)
                if abs(view[0] - flat[0]) > args.gap:
                    gaps.append(f"{port} {side}: view {view[0]:.3f}, flat {flat[0]:.3f}")
        cells += ["; ".join(where), f"{largest:.3f}"]
        lines.append("\t".join(cells))
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PORT TABLE: {len(directions)} ports, {len(gaps)} with a gap over {args.gap} ns between view and flat")
    for gap in gaps:
        print(f"  gap  {gap}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
