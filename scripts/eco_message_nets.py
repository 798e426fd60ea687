#!/usr/bin/env python3
"""Find, by their function, the nets of a final chip netlist that the MESSAGE
ECO joins: the FIFO's level-is-zero compare and the gate that drives
IRQ_STATUS bit 0's next state, a NAND of its hold term and "no record
commits"."""
import argparse
import re
import sys

SOURCE_PINS = {"Q", "Q_N"}
FIFO = "u_core.u_msg_fifo"
STATUS_FLOP = "u_core.u_regs.irq_status[0]$_DFF_PN0_"


def fail(message):
    print(f"ECO NETS FAIL: {message}")
    sys.exit(1)


def read_liberty(path):
    """Cell name to (output pin, function, input pins) for single-output combinational cells."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if "ff (" in body or "latch (" in body or "statetable" in body:
            continue
        outputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;[^{}]*?function\s*:\s*"([^"]*)"', body)
        if len(outputs) != 1:
            continue
        inputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input"?', body)
        cells[name] = (outputs[0][0], outputs[0][1], inputs)
    return cells


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    pin = re.compile(r'\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)')
    for match in pattern.finditer(text):
        name = match.group(2).lstrip("\\")
        instances[name] = (match.group(1), {p: n.lstrip("\\") for p, n in pin.findall(match.group(3))})
    if not instances:
        fail(f"no cell instance read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    # REGISTER OUTPUTS
    def q_net(register):
        name = next((n for n in instances if n.startswith(register + "$_")), None)
        if name is None:
            fail(f"no register {register}")
        return instances[name][1]["Q"]

    width = 9
    commit = [q_net(f"{FIFO}.commit_ptr[{bit}]") for bit in range(width)]
    read = [q_net(f"{FIFO}.read_ptr[{bit}]") for bit in range(width)]
    record_commit = [q_net(f"{FIFO}.record_commit[{engine}]") for engine in range(2)]

    # TRUTH TABLES
    # Every source net is a bit vector over all 2^18 pointer states, so that one
    # evaluation of a gate covers every state at once.
    sources = commit + read + record_commit
    count = 1 << len(sources)
    mask = (1 << count) - 1
    value = {}
    for index, net in enumerate(sources):
        period = 1 << index
        block = ((1 << period) - 1) << period
        word = 0
        for start in range(0, count, 2 * period):
            word |= block << start
        value[net] = word
    equal = mask
    for bit in range(width):
        equal &= ~(value[commit[bit]] ^ value[read[bit]]) & mask
    no_commit = ~(value[record_commit[0]] | value[record_commit[1]]) & mask

    # PROPAGATION
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            loads.setdefault(net, []).append(name)
    pending = [name for net in sources for name in loads.get(net, [])]
    seen = set()
    while pending:
        name = pending.pop()
        cell, pins = instances[name]
        if cell not in library:
            continue
        output, function, inputs = library[cell]
        if output not in pins or any(pins.get(pin) not in value for pin in inputs):
            continue
        if pins[output] in value:
            continue
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        local = {pin: value[pins[pin]] for pin in inputs}
        value[pins[output]] = eval(expression, {"__builtins__": {}}, local) & mask
        seen.add(name)
        pending.extend(loads.get(pins[output], []))

    def matches(table):
        return sorted(net for net, word in value.items() if word == table and net not in sources)

    level_zero = matches(equal)
    commit_none = matches(no_commit)
    if not level_zero:
        fail("no net gives FIFO_LEVEL == 0 (commit_ptr equal to read_ptr)")
    if not commit_none:
        fail("no net gives 'no record commits' (NOR of record_commit)")

    # NEXT STATE OF MESSAGE
    flop = instances.get(STATUS_FLOP)
    if flop is None:
        fail(f"no register {STATUS_FLOP}")
    next_state = flop[1]["D"]
    driver = [name for name, (cell, pins) in instances.items() if cell in library
              and pins.get(library[cell][0]) == next_state]
    if len(driver) != 1:
        fail(f"net {next_state} at {STATUS_FLOP}/D has {len(driver)} drivers")
    driver_name = driver[0]
    driver_cell, driver_pins = instances[driver_name]
    commit_pins = [pin for pin in library[driver_cell][2] if driver_pins.get(pin) in commit_none]
    if library[driver_cell][1] != "!(A*B)" or len(commit_pins) != 1:
        fail(f"{driver_name} ({driver_cell}) at {STATUS_FLOP}/D is not a NAND of the no-commit net")
    hold_pin = next(pin for pin in library[driver_cell][2] if pin != commit_pins[0])

    with open(args.output, "w") as file:
        file.write("role\tname\n")
        file.write(f"level_zero\t{level_zero[0]}\n")
        file.write(f"hold_term\t{driver_pins[hold_pin]}\n")
        file.write(f"status_flop\t{STATUS_FLOP}\n")
        file.write(f"status_gate\t{driver_name}\n")
        file.write(f"status_gate_pin\t{hold_pin}\n")
    print(f"level_zero: {', '.join(level_zero)}")
    print(f"no_commit: {', '.join(commit_none)}")
    print(f"{STATUS_FLOP}/D driven by {driver_name} ({driver_cell}): pin {commit_pins[0]} on {driver_pins[commit_pins[0]]}, "
          f"pin {hold_pin} on the hold term {driver_pins[hold_pin]}")
    print(f"nets of the ECO written: {args.output} ({len(seen)} gates evaluated)")


if __name__ == "__main__":
    main()
