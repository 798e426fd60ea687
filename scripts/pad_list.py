#!/usr/bin/env python3
import argparse
import re
import sys

DIE_UNITS = 1000.0

PAD_CELLS = {
    "sg13g2_IOPadIn": ("input", "", "I/O 3.3 V"),
    "sg13g2_IOPadOut4mA": ("output", "4 mA", "I/O 3.3 V"),
    "sg13g2_IOPadOut16mA": ("output", "16 mA", "I/O 3.3 V"),
    "sg13g2_IOPadOut30mA": ("output", "30 mA", "I/O 3.3 V"),
    "sg13g2_IOPadVdd": ("power", "", "core VDD 1.2 V"),
    "sg13g2_IOPadVss": ("ground", "", "core VSS"),
    "sg13g2_IOPadIOVdd": ("power", "", "I/O IOVDD 3.3 V"),
    "sg13g2_IOPadIOVss": ("ground", "", "I/O IOVSS"),
}
SUPPLY_NAMES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# SPECIFICATION PIN SIDES
SPEC_SIDES = [
    (r"lane0_.*", "west"),
    (r"lane1_.*", "north"),
    (r"spi_.*|irq|pps|scan_out\[\d+\]", "east"),
    (r"clk|rst_n|scan_in\[\d+\]|scan_en|test_mode", "south"),
]
CORE_SUPPLY_PADS = {"VDD": 6, "VSS": 6}
PAD_COUNT = 73

# Pads are numbered clockwise from the south end of the west side.
SIDE_ORDER = ["west", "north", "east", "south"]


def read_pad_ring(path):
    text = open(path).read()
    block = re.search(r"set pad_order \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"{path}: no pad_order")
    order = {}
    for side, names in re.findall(r"(\w+)\s+\{([^}]*)\}", block.group(1)):
        expanded = []
        for name in names.split():
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if match:
                base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                expanded += [f"{base}[{i}]" for i in range(first, last + 1)]
            else:
                expanded.append(name)
        order[side] = expanded
    return order


def read_def(path):
    die = None
    pads = {}
    bonds = {}
    signals = {}
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    pad_net = re.compile(r"^\s*- (\S+) \( PIN (\S+) \) \( (\S+) pad \)")
    with open(path) as lines:
        for line in lines:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0]) / DIE_UNITS
                continue
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master in PAD_CELLS:
                    pads[name] = (master, int(x), int(y), orient)
                elif master.startswith("bondpad"):
                    bonds[name] = (int(x), int(y))
                continue
            match = pad_net.match(line)
            if match and match.group(1) == match.group(2):
                signals[unescape(match.group(3))] = match.group(1)
    return die, pads, bonds, signals


def unescape(name):
    return name.replace("\\", "")


def bond_centre(bonds, pad):
    x, y = bonds[f"IO_BOND_{pad}"]
    return (x + 35000) / DIE_UNITS, (y + 35000) / DIE_UNITS


def side_of(die, x, y):
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def along(side, x, y):
    return y if side in ("west", "east") else x


def build_list(die, pads, bonds, signals):
    rows = []
    for name, (master, _, _, _) in pads.items():
        plain = unescape(name)
        x, y = bond_centre(bonds, name)
        side = side_of(die, x, y)
        direction, drive, domain = PAD_CELLS[master]
        signal = signals.get(plain, SUPPLY_NAMES.get(master, ""))
        rows.append({"side": side, "x": x, "y": y, "cell": master, "instance": plain,
                     "signal": signal, "direction": direction, "drive": drive, "domain": domain})

    def key(row):
        position = along(row["side"], row["x"], row["y"])
        ascending = row["side"] in ("west", "north")
        return (SIDE_ORDER.index(row["side"]), position if ascending else -position)
    rows.sort(key=key)
    for index, row in enumerate(rows, 1):
        row["index"] = index
    return rows


def check(rows, order):
    failures = []
    if len(rows) != PAD_COUNT:
        failures.append(f"pad count: {len(rows)} pads, {PAD_COUNT} expected")

    # PAD RING SCRIPT
    for side in SIDE_ORDER:
        placed = sorted((r for r in rows if r["side"] == side), key=lambda r: along(side, r["x"], r["y"]))
        found = [r["signal"] for r in placed]
        expected = order.get(side, [])
        if found != expected:
            missing = [n for n in expected if n not in found]
            extra = [n for n in found if n not in expected]
            failures.append(f"pad order {side}: the layout has {' '.join(found)}; the pad ring script gives "
                            f"{' '.join(expected)} (missing {missing}, extra {extra})")
        for row in placed:
            if row["signal"] in SUPPLY_NAMES.values() and f"_{side}_" not in row["instance"]:
                failures.append(f"supply pad {row['instance']} stands on the {side} side")

    # SPECIFICATION SIDES
    for row in rows:
        for pattern, side in SPEC_SIDES:
            if re.fullmatch(pattern, row["signal"]) and row["side"] != side:
                failures.append(f"side {row['signal']}: pad {row['instance']} is on the {row['side']} side, "
                                f"the specification places it {side}")
    for supply, count in CORE_SUPPLY_PADS.items():
        total = sum(1 for r in rows if r["signal"] == supply)
        if total != count:
            failures.append(f"core supply {supply}: {total} pads, {count} expected")
        for side in SIDE_ORDER:
            if not any(r["signal"] == supply and r["side"] == side for r in rows):
                failures.append(f"core supply {supply}: no pad on the {side} side")
    ports = [r for r in rows if r["direction"] in ("input", "output")]
    if len({r["signal"] for r in ports}) != len(ports) or any(not r["signal"] for r in ports):
        failures.append("signal pads: a port has no pad or two")
    return failures


def table(rows, die):
    lines = [
        ".. Generated by make pad-list (scripts/pad_list.py) from the final chip DEF. Do not edit.",
        "",
        "Pad list",
        "========",
        "",
        f"The die is {die:.2f} um square. Pads are numbered clockwise from the south end of",
        "the west side. The position is the centre of the pad's 70 um bond pad, from the",
        "die's lower left corner. Signal pads take their I/O supply from the IOVDD and",
        "IOVSS pads and their core side from VDD and VSS.",
        "",
        ".. csv-table::",
        '   :header: "Pad", "Side", "x (um)", "y (um)", "I/O cell", "Signal", "Direction", "Drive", "Supply domain"',
        "   :widths: 5, 7, 8, 8, 20, 14, 9, 7, 14",
        "",
    ]
    for row in rows:
        cells = [str(row["index"]), row["side"], f"{row['x']:.1f}", f"{row['y']:.1f}", f"``{row['cell']}``",
                 f"``{row['signal']}``", row["direction"], row["drive"], row["domain"]]
        lines.append("   " + ", ".join(f'"{cell}"' if cell else '""' for cell in cells))
    counts = {}
    for row in rows:
        counts[row["cell"]] = counts.get(row["cell"], 0) + 1
    lines += ["", ".. list-table:: Pads by I/O cell", "   :header-rows: 1", "",
              "   * - I/O cell", "     - Pads"]
    for cell in PAD_CELLS:
        if cell in counts:
            lines += [f"   * - ``{cell}``", f"     - {counts[cell]}"]
    lines += ["   * - all", f"     - {len(rows)}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pad-ring", required=True)
    parser.add_argument("-o", "--output")
    parser.add_argument("--committed", help="fail if this file differs from the generated list")
    args = parser.parse_args()

    die, pads, bonds, signals = read_def(args.def_path)
    if die is None or not pads:
        sys.exit(f"{args.def_path}: no die area or no pads")
    rows = build_list(die, pads, bonds, signals)
    failures = check(rows, read_pad_ring(args.pad_ring))
    text = table(rows, die)

    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    if args.committed and open(args.committed).read() != text:
        failures.append(f"pad list: {args.committed} differs from the list of {args.def_path}")

    for failure in failures:
        print(f"FAIL  {failure}")
    supplies = {name: sum(1 for r in rows if r["signal"] == name) for name in SUPPLY_NAMES.values()}
    summary = ", ".join(f"{supplies[name]} {name}" for name in ("VDD", "VSS", "IOVDD", "IOVSS"))
    verdict = "FAIL" if failures else "PASS"
    print(f"PAD LIST {verdict}: {len(rows)} pads, {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
