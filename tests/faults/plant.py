#!/usr/bin/python3
import re
import sys
from pathlib import Path


# RING TURNED AWAY
# Stream 0's ring macro is turned from FS to N in the placed DEF, so that its
# pin edge faces away from the core's centre.
def turn_ring(lines):
    pattern = re.compile(r"^(\s*- u_core\.u_rx_front\.g_stream\\\[0\\\]\.u_ring\.u_ring\.g_512x64\.u_macro "
                         r"\S+ \+ FIXED \( \d+ \d+ \)) FS ;")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)} N ;\n"
            print("stream 0 ring macro turned from FS to N")
            return lines
    sys.exit("stream 0 ring macro not found facing FS")


# ENGINE CLOCK GATE STUCK OPEN
# The trellis clock gate's GATE pin leaves its enable net for the net of a
# tie-high cell, so the trellis registers are clocked in every state.
def open_clock_gate(lines):
    term = "( u_trellis_gate.u_cell GATE ) "
    tie = re.compile(r"^\s*- (\S+) \( (\S+) L_HI \)")
    moved = False
    tied = False
    for index, line in enumerate(lines):
        if not moved and term in line:
            lines[index] = line.replace(term, "", 1)
            moved = True
        elif not tied and tie.match(line):
            name = tie.match(line).group(1)
            lines[index] = line.replace(" ) ", f" ) {term}", 1)
            tied = True
    if not (moved and tied):
        sys.exit("trellis clock gate or tie-high net not found")
    print(f"GATE of u_trellis_gate.u_cell moved onto tie-high net {name}")
    return lines


# A_BIST_EN LEFT HIGH
# The message FIFO macro's A_BIST_EN is tied high in the netlist, so the macro
# serves only its BIST port.
def bist_enable_high(lines):
    text = "".join(lines)
    instance = re.search(r"RM_IHPSG13_1P_256x32_c2_bm_bist \\u_core\.u_msg_fifo\.u_ram\.g_256x32\.u_macro \s*\(", text)
    if not instance:
        sys.exit("message FIFO macro not found")
    end = text.index(";", instance.end())
    pins = text[instance.end():end]
    tied, count = re.subn(r"\.A_BIST_EN\(\s*[^()]*?\s*\)", ".A_BIST_EN(1'b1)", pins, count=1)
    if count != 1:
        sys.exit("A_BIST_EN of the message FIFO macro not found")
    print("A_BIST_EN of the message FIFO macro tied high")
    return [text[:instance.end()] + tied + text[end:]]


def main():
    plants = {"ring-turned": turn_ring, "clock-gate-open": open_clock_gate, "bist-enable-high": bist_enable_high}
    if len(sys.argv) != 3 or sys.argv[1] not in plants:
        sys.exit(f"usage: plant.py {'|'.join(plants)} FILE")
    path = Path(sys.argv[2])
    original = path.read_text()
    planted = "".join(plants[sys.argv[1]](original.splitlines(keepends=True)))
    if planted == original:
        sys.exit("the file did not change")
    path.write_text(planted)


if __name__ == "__main__":
    main()
