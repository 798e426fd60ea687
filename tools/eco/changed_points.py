#!/usr/bin/env python3
"""The registers whose next state differs between two netlists, from the
equivalence checker's report, one a line; fails if the report holds no
difference or cannot be read."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: changed_points.py REPORT.json OUT.txt")
    try:
        report = json.load(open(sys.argv[1]))
        failing = report["diagnosis"]["failing"]
        suspects = report["diagnosis"].get("suspects", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"CHANGED CONE FAIL: cannot read {sys.argv[1]}: {error}")
    if report.get("diagnosis", {}).get("undecided"):
        sys.exit("CHANGED CONE FAIL: the checker left points undecided")
    points = sorted({entry["golden"] for entry in failing})
    if not points:
        sys.exit("CHANGED CONE FAIL: the netlists do not differ")
    with open(sys.argv[2], "w") as out:
        for point in points:
            out.write(point + "\n")
    for point in points:
        print(f"changed: {point}")
    for suspect in suspects:
        print(f"cone root: net {suspect['net']} of the new netlist, in place of {suspect['should_be']}")


if __name__ == "__main__":
    main()
