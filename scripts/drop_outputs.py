#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Turns outputs of a netlist's module into internal wires.")
parser.add_argument("netlist")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# PORT LIST
header = re.search(r"^module\s+" + re.escape(arguments.module) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"drop_outputs: module {arguments.module} not found in {arguments.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in arguments.port if port not in names]
if missing:
    sys.exit(f"drop_outputs: {', '.join(missing)} not among the ports of {arguments.module}")
kept = [name for name in names if name not in arguments.port]
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# DECLARATIONS
for port in arguments.port:
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {port} in {arguments.module}")

module = text[:header.start()] + f"module {arguments.module} (" + ",\n    ".join(kept) + ");" + body
open(arguments.output, "w").write(module + text[body_end:])
