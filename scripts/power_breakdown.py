#!/usr/bin/python3
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power_estimate import CLOCK_PERIOD_NS, figures, is_standard_cell, read_run  # noqa: E402

WINDOWS = ("full", "idle", "partial")
CLASSES = ("clock network", "registers", "combinational", "leakage")

CHIP_UNITS = [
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
    ("pads", r"(g_pad_|u_pad_)"),
    ("scan", r"scan_lockup_"),
]

ENGINE_UNITS = [
    ("front (CORDICs)", r"u_cordic_(first|second)\."),
    ("estimate", r"u_estimate\."),
    ("branch metrics", r"u_branch\."),
    ("add-compare-select", r"u_acs\."),
    ("traceback", r"u_traceback\."),
    ("frame", r"u_frame\."),
    ("survivor, BIST", r"u_(survivor|bist)\."),
    ("pass gates", r"u_(front|estimate|trellis|back)_gate\."),
    ("scan", r"scan_lockup_"),
]

ENGINE_PREFIX = re.compile(r"(u_core\.g_engine\[(\d+)\]\.u_engine)/(.*)")
CLOCK_TREE = re.compile(r"clk(buf|load|inv)_")
REGISTER = re.compile(r"sg13g2_(s?df|dl)")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
# Cells that synthesis and the layout tool named themselves carry no unit.
GENERATED = re.compile(r"(_\d+_|_\d+__\d+|rebuffer\d+|hold\d+|fanout\d+|load_slew\d+|max_cap\d+|remap\d+"
                       r"|input\d+|output\d+|clkbuf_|clkload|clkinv|split\d+|wire\d+)")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


# NETLIST

def parse_netlist(path):
    """Leaf instances of the first module, name -> (master, {pin: net}), and its port bits."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    cells = {}
    ports = set()
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
    declaration = re.compile(r"\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*\S)\s*$", re.S)
    for chunk in split_statements(body):
        head = chunk.lstrip().split(None, 1)
        if head and head[0] in ("input", "output", "inout"):
            match = declaration.match(chunk)
            if not match:
                fail(f"{path}: port declaration not understood: {chunk.strip()}")
            first, last, names = match.groups()
            for port in (name.strip().lstrip("\\") for name in names.split(",")):
                if first is None:
                    ports.add(port)
                else:
                    low, high = sorted((int(first), int(last)))
                    ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))
            continue
        if not head or head[0] in ("wire", "assign", "endmodule", "module"):
            continue
        match = statement.match(chunk)
        if not match:
            fail(f"{path}: statement not understood: {chunk.strip()[:200]}")
        master, name, pins = match.groups()
        name = name.strip().lstrip("\\")
        nets = {}
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\").strip()
            if net and not net.startswith("{"):
                nets[pin] = net
        cells[name] = (master, nets)
    return cells, ports


def split_statements(body):
    """Splits on semicolons that are not inside an escaped name."""
    start = 0
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            index = body.find(" ", index)
            if index < 0:
                break
        elif char == ";":
            yield body[start:index]
            start = index + 1
        index += 1


def directions(pins_tsv):
    table = {}
    with open(pins_tsv) as pins:
        for line in pins:
            _, master, pin, _, direction = line.rstrip("\n").split("\t")
            table[(master, pin)] = direction
    return table


class Level:
    """One netlist with its drivers and loads, for tracing cells to units."""

    def __init__(self, path, pin_directions, units, boundary_masters=()):
        self.cells, self.ports = parse_netlist(path)
        self.units = units
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, nets) in self.cells.items():
            if master in boundary_masters:
                # A hardened level is a load on every net at its pins.
                for net in nets.values():
                    self.loads[net].append(name)
                continue
            for pin, net in nets.items():
                direction = pin_directions.get((master, pin), "input")
                if direction == "output":
                    self.driver[net] = name
                elif direction == "input":
                    self.loads[net].append(name)
        self.boundary = {name for name, (master, _) in self.cells.items() if master in boundary_masters}
        self.unit = {}
        self.branch_units = {}
        for name in self.cells:
            named = self.named_unit(name)
            if named:
                self.unit[name] = named
        self.resolve()

    def named_unit(self, name):
        if GENERATED.match(name):
            return None
        for unit, pattern in self.units:
            if re.match(pattern, name):
                return unit
        return None

    def outputs(self, name):
        nets = self.cells[name][1]
        return [net for net in nets.values() if self.driver.get(net) == name]

    def inputs(self, name):
        nets = self.cells[name][1]
        return [net for net in nets.values() if name in self.loads.get(net, ())]

    def resolve(self):
        # A clock tree cell belongs to the unit whose registers it clocks, or
        # to the root tree where no gate stands between it and the clock port.
        for name in self.cells:
            if CLOCK_TREE.match(name):
                self.unit[name] = self.tree_unit(name)
        # Other unnamed cells take the unit of the nearest named loads, or of
        # the nearest named drivers where no named load is reached.
        for name in self.cells:
            if name not in self.unit and name not in self.boundary:
                self.unit[name] = self.nearest(name, forward=True) or self.nearest(name, forward=False) or "unnamed logic"

    def tree_root(self, name):
        """The first cell ahead of a clock tree cell that is not a tree cell."""
        seen = set()
        while name is not None and CLOCK_TREE.match(name) and name not in seen:
            seen.add(name)
            inputs = self.inputs(name)
            name = self.driver.get(inputs[0]) if inputs else None
        return name

    def gated(self, name):
        root = self.tree_root(name)
        return root is not None and CLOCK_GATE.match(self.cells[root][0]) is not None

    def tree_unit(self, name):
        root = self.tree_root(name)
        if root is None or CLOCK_GATE.match(self.cells[root][0]) is None:
            return "clock root tree"
        if root not in self.branch_units:
            self.branch_units[root] = self.branch_unit(root)
        return self.branch_units[root]

    def branch_unit(self, gate):
        """The unit with the most clock pins in the whole tree behind a gate."""
        sinks = Counter()
        frontier = [gate]
        seen = {gate}
        while frontier:
            following = []
            for cell in frontier:
                for net in self.outputs(cell):
                    for load in self.loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if CLOCK_TREE.match(load):
                            following.append(load)
                        elif load in self.boundary:
                            # An engine's clock pin stands for all its registers.
                            sinks["engine clock branches"] += 1000
                        else:
                            sinks[self.named_unit(load) or "unnamed logic"] += 1
            frontier = following
        return sinks.most_common(1)[0][0] if sinks else "clock root tree"

    def ungated_registers(self):
        """Registers whose clock comes from the port through tree cells alone, by unit."""
        counts = Counter()
        for name, (master, nets) in self.cells.items():
            if not REGISTER.match(master) or "CLK" not in nets:
                continue
            driver = self.driver.get(nets["CLK"])
            if driver is None or not self.gated(driver):
                counts[self.unit.get(name, "unnamed logic")] += 1
        return counts

    def nearest(self, start, forward):
        frontier = [start]
        seen = {start}
        for _ in range(40):
            found = Counter()
            following = []
            for name in frontier:
                nets = self.outputs(name) if forward else self.inputs(name)
                for net in nets:
                    neighbours = self.loads.get(net, []) if forward else [self.driver.get(net)]
                    for neighbour in neighbours:
                        if neighbour is None or neighbour in seen or neighbour in self.boundary:
                            continue
                        seen.add(neighbour)
                        unit = self.named_unit(neighbour)
                        if unit:
                            found[unit] += 1
                        else:
                            following.append(neighbour)
            if found:
                return found.most_common(1)[0][0]
            if not following:
                return None
            frontier = following
        return None


# POWER BY UNIT AND CLASS

def cell_class(name, master):
    if CLOCK_TREE.match(name) or CLOCK_GATE.match(master) or "clock_mux" in name:
        return "clock network"
    if REGISTER.match(master):
        return "registers"
    return "combinational"


def breakdown(run_dir, chip, engine):
    table = defaultdict(lambda: defaultdict(float))
    other = defaultdict(float)
    report = run_dir / "instances.rpt"
    lines = report.read_text().splitlines()
    rule = next((index for index, line in enumerate(lines) if line.startswith("---")), None)
    if rule is None:
        fail(f"{report} has no table of instances")
    for line in lines[rule + 1:]:
        fields = line.split()
        if not fields:
            continue
        try:
            internal, switching, leakage, total = (float(value) for value in fields[:4])
        except ValueError:
            fields = []
        if len(fields) != 5:
            fail(f"{report}: line not understood: {line.strip()}")
        level, unit, master, local = place_of(fields[4].replace("\\", ""), chip, engine, report)
        if master.startswith("RM_IHPSG13"):
            other[f"{level} macros"] += total
            continue
        if not is_standard_cell(master):
            other[f"{level} pads"] += total
            continue
        table[(level, unit)][cell_class(local, master)] += internal + switching
        table[(level, unit)]["leakage"] += leakage
    return table, other


def place_of(name, chip, engine, report):
    """Level, unit, master and local name of a leaf instance named as the timer names it."""
    level, cells, units, local = "aisrx", chip.cells, chip.unit, name
    inside = ENGINE_PREFIX.match(name)
    if inside:
        level, cells, units, local = f"engine{inside.group(2)}", engine.cells, engine.unit, inside.group(3)
    if local not in cells:
        fail(f"{report}: instance {name} is in neither netlist")
    return level, units.get(local, "unnamed logic"), cells[local][0], local


def unit_coverage(run_dir, chip, engine):
    """Driven nets of each unit, and how many have activity and parasitics.

    Nets are counted at their driver and tie cells are left out, as in the
    level totals of power_estimate.read_run. Also gives the chip ports that
    the parasitics report lists."""
    counts = defaultdict(lambda: {"drivers": 0, "activity": 0, "parasitics": 0})
    with open(run_dir / "pins.tsv") as pins:
        for line in pins:
            name, master, _, origin, direction = line.rstrip("\n").split("\t")
            if direction != "output" or not is_standard_cell(master) or master.startswith("sg13g2_tie"):
                continue
            level, unit, _, _ = place_of(name, chip, engine, run_dir / "pins.tsv")
            row = counts[f"{level}|{unit}"]
            row["drivers"] += 1
            row["activity"] += origin == "vcd"
            row["parasitics"] += 1
    report = run_dir / "parasitics.rpt"
    if not report.is_file():
        fail(f"{run_dir} has no parasitics report")

    # A record names an instance pin, or a chip port where the port drives
    # its net. The port nets join port, pad and bond pad as special nets,
    # which the final extraction leaves out, so every input port is listed.
    listed = 0
    ports = []
    records = 0
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        if not line.startswith(" "):
            found = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line.strip())
            if not found:
                fail(f"{report}: line not understood: {line.strip()}")
            listed += int(found.group(1))
            continue
        records += 1
        record = line.strip().replace("\\", "")
        instance, slash, _ = record.rpartition("/")
        if not slash:
            if record not in chip.ports:
                fail(f"{report}: {record} is neither a chip port nor an instance pin")
            ports.append(record)
            continue
        level, unit, master, _ = place_of(instance, chip, engine, report)
        if is_standard_cell(master) and not master.startswith("sg13g2_tie"):
            counts[f"{level}|{unit}"]["parasitics"] -= 1
    if records != listed:
        fail(f"{report} lists {records} drivers where its counts give {listed}")
    return {key: dict(value) for key, value in counts.items()}, ports


def engine_units():
    # Named engine registers outside the submodules are the engine's own
    # sequence, job and ring request logic.
    return ENGINE_UNITS + [("control", r".")]


# CLOCK GATE ENABLES

def gate_enables(chip, engine):
    """Clock gates of both levels: (level, gate, GATE net, GCLK net)."""
    gates = []
    for name, (master, nets) in chip.cells.items():
        if CLOCK_GATE.match(master):
            gates.append(("aisrx", name.removesuffix(".u_cell"), nets.get("GATE"), nets.get("GCLK")))
    for name, (master, nets) in engine.cells.items():
        if CLOCK_GATE.match(master):
            gates.append(("engine", name.removesuffix(".u_cell"), nets.get("GATE"), nets.get("GCLK")))
    return gates


def vcd_duty(vcd_path, wanted, engines):
    """Share of the window each wanted signal is high, and its rising edges.

    wanted maps (scope, net) to a list of keys. The scope is "" for the chip level and
    the engine's instance name for an engine."""
    codes = defaultdict(list)
    scope = []
    with open(vcd_path, "rb") as vcd:
        for raw in vcd:
            line = raw.decode("latin-1")
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                code, net = parts[3], parts[4].lstrip("\\")
                if len(parts) > 6 and parts[5].startswith("["):
                    net += parts[5]
                inner = scope[2:]
                if not inner:
                    key = wanted.get(("", net))
                elif len(inner) == 1 and inner[0] in engines:
                    key = wanted.get((inner[0], net))
                else:
                    key = None
                codes[code].extend(key or [])
            elif line.startswith("$enddefinitions"):
                break
        state = {}
        high = defaultdict(int)
        rises = defaultdict(int)
        since = {}
        now = None
        start = None
        for raw in vcd:
            head = raw[:1]
            if head == b"#":
                now = int(raw[1:])
                if start is None:
                    start = now
                continue
            if head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                code = raw[1:].rstrip().decode("latin-1")
                if code not in codes:
                    continue
                value = head == b"1"
                old = state.get(code)
                if old:
                    high[code] += now - since[code]
                if value and old is False:
                    rises[code] += 1
                state[code] = value
                since[code] = now
        end = now
    result = {}
    span = max(end - start, 1)
    for code, keys in codes.items():
        if code not in since:
            continue
        total = high[code] + ((end - since[code]) if state.get(code) else 0)
        for key in keys:
            result[key] = {"high": total / span, "rises": rises[code], "span_ps": span}
    return result


def gates(final_dir, chip, engine, engine_instances):
    wanted = {}
    listed = gate_enables(chip, engine)
    for level, gate, enable, gated in listed:
        scopes = [""] if level == "aisrx" else engine_instances
        for scope in scopes:
            wanted.setdefault((scope, enable), []).append((scope, gate, "enable"))
            wanted.setdefault((scope, gated), []).append((scope, gate, "gated"))
    results = {}
    for window in WINDOWS:
        values = figures(final_dir / "runs" / f"{window}.log")
        cycles = (values[f"{window}_end_ns"] - values[f"{window}_start_ns"]) / CLOCK_PERIOD_NS
        duty = vcd_duty(final_dir / window / "activity.vcd", wanted, set(engine_instances))
        rows = {}
        for (scope, gate, kind), value in duty.items():
            row = rows.setdefault(f"{scope}/{gate}" if scope else gate, {})
            if kind == "enable":
                row["enable_high"] = value["high"]
            else:
                row["gated_edges"] = value["rises"] / cycles
        results[window] = {"cycles": cycles, "gates": rows}
    return results


# RUNNING

def load_levels(run_dir, chip_netlist, engine_netlist):
    pin_directions = directions(run_dir / "pins.tsv")
    chip = Level(chip_netlist, pin_directions, CHIP_UNITS, boundary_masters={"engine"})
    engine = Level(engine_netlist, pin_directions, engine_units())
    return chip, engine


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: power_breakdown.py FINAL_DIR CHIP_NETLIST ENGINE_NETLIST CORNER ... [--gates]")
    final_dir = Path(sys.argv[1])
    chip_netlist, engine_netlist = sys.argv[2], sys.argv[3]
    corners = [arg for arg in sys.argv[4:] if not arg.startswith("--")]
    first = final_dir / WINDOWS[0] / corners[0]
    chip, engine = load_levels(first, chip_netlist, engine_netlist)
    engine_instances = sorted({f"u_core.g_engine[{index}].u_engine"
                               for index in range(8)
                               if f"u_core.g_engine[{index}].u_engine" in chip.cells})
    results = {"units": {}, "coverage": {}, "unit_coverage": {}, "ports_without_parasitics": {}, "windows": {},
               "ungated": {"aisrx": chip.ungated_registers(), "engine": engine.ungated_registers()}}
    for corner in corners:
        for window in WINDOWS:
            run_dir = final_dir / window / corner
            table, other = breakdown(run_dir, chip, engine)
            run = read_run(run_dir)
            for level, expected in run["levels"].items():
                found = sum(sum(values.values()) for (owner, _), values in table.items() if owner == level)
                if abs(found - expected) > 1e-3 * expected:
                    fail(f"{run_dir}: {level} sums to {found:.6e} W by unit, the report gives {expected:.6e} W")
            values = figures(final_dir / "runs" / f"{window}.log")
            key = f"{window} {corner}"
            results["windows"][key] = {"start_ns": values[f"{window}_start_ns"], "end_ns": values[f"{window}_end_ns"]}
            results["coverage"][key] = {level: counts["activity"] / counts["drivers"]
                                        for level, counts in run["nets"].items()}
            coverage, ports = unit_coverage(run_dir, chip, engine)
            for level, counts in run["nets"].items():
                found = sum(row["drivers"] for joined, row in coverage.items() if joined.startswith(f"{level}|"))
                if found != counts["drivers"]:
                    fail(f"{run_dir}: {level} has {found} driven nets by unit, {counts['drivers']} in all")
            results["unit_coverage"][key] = coverage
            results["ports_without_parasitics"][key] = ports
            results["units"][key] = {
                "table": {f"{level}|{unit}": dict(values) for (level, unit), values in table.items()},
                "other": dict(other),
            }
    if "--gates" in sys.argv:
        results["gates"] = gates(final_dir, chip, engine, engine_instances)
    (final_dir / "breakdown.json").write_text(json.dumps(results, indent=1) + "\n")
    print_report(results)


def print_report(results):
    milli = 1000.0
    for key, data in results["units"].items():
        window = results["windows"][key]
        coverage = "  ".join(f"{level} {share:.2%}" for level, share in sorted(results["coverage"][key].items()))
        print(f"== {key}, window {window['start_ns']} to {window['end_ns']} ns, activity on driven nets: {coverage}")
        by_level = defaultdict(list)
        for joined, values in data["table"].items():
            level, unit = joined.split("|")
            by_level[level].append((unit, values))
        for level in sorted(by_level):
            print(f"  {level:8} {'unit':24} " + " ".join(f"{kind:>14}" for kind in CLASSES) + f" {'total':>9}")
            sums = [0.0] * len(CLASSES)
            for unit, values in sorted(by_level[level], key=lambda item: -sum(item[1].values())):
                row = [values.get(kind, 0.0) for kind in CLASSES]
                sums = [a + b for a, b in zip(sums, row)]
                print(f"  {'':8} {unit:24} " + " ".join(f"{value * milli:14.4f}" for value in row)
                      + f" {sum(row) * milli:9.4f}")
            print(f"  {'':8} {'all':24} " + " ".join(f"{value * milli:14.4f}" for value in sums)
                  + f" {sum(sums) * milli:9.4f}")
        print("  apart (mW): " + "  ".join(f"{name} {value * milli:.4f}" for name, value in sorted(data["other"].items())))
        print(f"  chip ports without parasitics: {len(results['ports_without_parasitics'][key])}")
    for level, counts in results["ungated"].items():
        print(f"== registers on the {level} level's ungated clocks: "
              + "  ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
    for window, data in results.get("gates", {}).items():
        print(f"== clock gates, {window} ({data['cycles']:.0f} cycles): enable high share, gated edges per cycle")
        for gate, row in sorted(data["gates"].items()):
            print(f"  {gate:60} {row.get('enable_high', float('nan')):7.4f} {row.get('gated_edges', float('nan')):7.4f}")


if __name__ == "__main__":
    main()
