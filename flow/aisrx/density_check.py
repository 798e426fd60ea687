import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MINUTES = 40


def fail(message):
    print(f"DENSITY FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="The kit's density rules on a finished GDS.")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, help="folder for the deck's log and report, emptied first")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

# RUN
if not Path(arguments.gds).is_file():
    fail(f"{arguments.gds} does not exist")
deck = Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
out = Path(arguments.out)
subprocess.run(["rm", "-rf", str(out)], check=True)
out.mkdir(parents=True)
command = [sys.executable, str(deck), f"--path={Path(arguments.gds).resolve()}", f"--topcell={arguments.top}",
           "--density_only", f"--density_thr={arguments.threads}", f"--run_dir={out.resolve()}"]
try:
    with open(out / "run.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=MINUTES * 60)
except subprocess.TimeoutExpired:
    fail(f"the density deck ran past {MINUTES} minutes; see {out}/run.log")

# GLOBAL DENSITIES
logs = list(out.glob("*_density.log"))
reports = list(out.glob("*_density.lyrdb"))
if len(logs) != 1 or len(reports) != 1:
    fail(f"the density deck left {len(logs)} logs and {len(reports)} reports in {out}; see {out}/run.log")
text = logs[0].read_text(errors="replace")
if "density table completed" not in text:
    fail(f"the density deck stopped early; see {logs[0]}")
table = {}
for layer, density, limits in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]", text):
    table[layer] = (float(density), limits.strip())
if missing := [layer for layer in LAYERS if layer not in table]:
    fail(f"no density for {', '.join(missing)} in {logs[0]}")

# VIOLATIONS
root = ElementTree.parse(reports[0]).getroot()
if root.find("items") is None:
    fail(f"{reports[0]} is no report")
found = {}
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'\"")
    ratios = [float(value) for value in re.findall(r"ratio_percent\s*:\s*([\d.]+)", " ".join(v.text or "" for v in item.iterfind("values/value")))]
    found.setdefault(rule, []).extend(ratios or [None])

print(f"{'layer':<10} {'density':>8}  limits")
for layer in LAYERS:
    density, limits = table[layer]
    print(f"{layer:<10} {density:>7.2f}%  {limits}")
for rule, ratios in sorted(found.items()):
    known = [ratio for ratio in ratios if ratio is not None]
    worst = f", from {min(known):.1f} to {max(known):.1f}%" if known else ""
    print(f"violated: {rule}, {len(ratios)} markers{worst}")
if found:
    fail(f"{len(found)} density rules broken; markers in {reports[0]}")
print(f"DENSITY PASS: {arguments.gds}")
