#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
SIDE_KINDS = {"setup": ("max", {"setup", "recovery", "output setup"}),
              "hold": ("min", {"hold", "removal", "output hold"})}


def flow_ends(report):
    ends = {"setup": [], "hold": []}
    pattern = re.compile(r"^(setup|hold) (-?[0-9.]+) (\S+)$")
    for line in report.read_text().splitlines():
        match = pattern.match(line)
        if match:
            ends[match.group(1)].append((match.group(3), float(match.group(2))))
    return ends


def signoff_slacks(table, side):
    delay, kinds = SIDE_KINDS[side]
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == delay and fields[2] in kinds:
            end = fields[5].replace("\\", "")
            slack = float(fields[4])
            slacks[end] = min(slack, slacks.get(end, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--route", required=True, help="the level's route report folder")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.025)
    args = parser.parse_args()

    failures = 0
    notes = 0
    print(f"{'mode':8} {'side':5} {'repair':>8} {'sign-off':>8} {'diff':>7}  end")
    for mode in args.modes:
        report = pathlib.Path(args.route) / f"final_{mode}.rpt"
        if not report.exists():
            print(f"FAIL  {report} is missing")
            failures += 1
            continue
        ends = flow_ends(report)
        for side in ("setup", "hold"):
            corners = [SLOW] if side == "setup" else [SLOW, FAST]
            tables = [pathlib.Path(args.signoff) / "timing" / mode / corner / "sta.tsv" for corner in corners]
            missing = [str(table) for table in tables if not table.exists()]
            if missing:
                print(f"FAIL  {', '.join(missing)} missing")
                failures += 1
                continue
            merged = {}
            for table in tables:
                for end, slack in signoff_slacks(table, side).items():
                    merged[end] = min(slack, merged.get(end, slack))
            if not ends[side]:
                print(f"FAIL  {mode} {side}: no ends in {report}")
                failures += 1
            for end, slack in ends[side][:3]:
                key = end.replace("\\", "")
                if key not in merged:
                    print(f"FAIL  {mode} {side}: {end} is not in the sign-off's tables")
                    failures += 1
                    continue
                # Reading an end worse than the sign-off only makes the repair
                # do more, so that side is noted and does not fail.
                difference = slack - merged[key]
                if difference > args.tolerance:
                    verdict = "  FAIL"
                elif difference < -args.tolerance:
                    verdict = "  NOTE worse than the sign-off"
                    notes += 1
                else:
                    verdict = ""
                failures += verdict == "  FAIL"
                print(f"{mode:8} {side:5} {slack:8.3f} {merged[key]:8.3f} {difference:+7.3f}  {end}{verdict}")
    if failures:
        print(f"REPAIR CHECK FAIL {args.level}: {failures} ends read more than {args.tolerance} ns better than "
              f"the sign-off, or are missing")
        return 1
    print(f"REPAIR CHECK PASS {args.level}: no end reads more than {args.tolerance} ns better than the sign-off, "
          f"{notes} read more than {args.tolerance} ns worse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
