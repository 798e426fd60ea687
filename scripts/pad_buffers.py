#!/usr/bin/env python3
import argparse
import re

# Each signal pad becomes a buffer between its pad pin and its core pin, so
# that inputs held for a comparison reach the core through their pads.
PADS = {
    "sg13g2_IOPadIn": {"pad": "A", "p2c": "X"},
    "sg13g2_IOPadOut16mA": {"c2p": "A", "pad": "X"},
    "sg13g2_IOPadOut30mA": {"c2p": "A", "pad": "X"},
}

parser = argparse.ArgumentParser(description="Reads a netlist's signal pads as buffers.")
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
count = 0


def replace(match):
    global count
    pins = PADS[match.group(1)]
    body = re.sub(r"\.(\w+)\s*\(", lambda pin: "." + pins.get(pin.group(1), pin.group(1)) + "(", match.group(3))
    count += 1
    return "sg13g2_buf_1 " + match.group(2) + body


pattern = r"\b(" + "|".join(PADS) + r")\s+(\\?\S+\s*)(\(.*?\);)"
text = re.sub(pattern, replace, text, flags=re.S)
open(arguments.output, "w").write(text)
print(f"pad_buffers: {count} pads read as buffers in {arguments.netlist}")
