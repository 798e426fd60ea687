#!/usr/bin/python3
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+\s|[A-Za-z_][\w$]*)\s*\((?P<pins>[^;]*)\);")
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>[^()]*?)\s*\)")


def instances(text, cell_pattern):
    for match in INSTANCE.finditer(text):
        if re.fullmatch(cell_pattern, match.group("cell")):
            yield match


def pins(match):
    return {pin.group("pin"): pin for pin in PIN.finditer(match.group("pins"))}


def net_name(net):
    return net.rstrip() + " " if net.startswith("\\") else net


def retie(text, match, pin, net):
    found = pins(match)[pin]
    start = match.start("pins") + found.start("net")
    end = match.start("pins") + found.end("net")
    return text[:start] + net + text[end:]


# BROKEN CHAIN LINK
# The first scan flop whose scan data comes straight from another scan flop
# gets its SCD tied low, so every flop ahead of it is cut off from scan_out.
def break_scan_link(text):
    flops = list(instances(text, r"sg13g2_sdfrbpq_\d"))
    outputs = {net_name(pins(flop)["Q"].group("net")) for flop in flops if "Q" in pins(flop)}
    for flop in flops:
        flop_pins = pins(flop)
        if "SCD" in flop_pins and net_name(flop_pins["SCD"].group("net")) in outputs:
            print(f"SCD of {flop.group('name').strip()} tied low (was {flop_pins['SCD'].group('net')})")
            return retie(text, flop, "SCD", "1'b0")
    sys.exit(f"no scan flop fed by another scan flop among {len(flops)} scan flops")


# A_BIST_EN ON THE ENABLE
# The first macro's A_BIST_EN is moved onto its own A_BIST_MEN net, so that the
# BIST port is selected exactly in the cycles of a BIST access.
def break_bist_enable(text):
    for macro in instances(text, r"RM_IHPSG13_1P_\w+"):
        macro_pins = pins(macro)
        enable = macro_pins["A_BIST_MEN"].group("net")
        print(f"A_BIST_EN of {macro.group('name').strip()} moved onto {enable}")
        return retie(text, macro, "A_BIST_EN", net_name(enable))
    sys.exit("no SRAM macro found")


def main():
    breaks = {"scan-link": break_scan_link, "bist-enable": break_bist_enable}
    if len(sys.argv) != 4 or sys.argv[1] not in breaks:
        sys.exit("usage: break_netlist.py scan-link|bist-enable NETLIST OUTPUT")
    text = Path(sys.argv[2]).read_text()
    broken = breaks[sys.argv[1]](text)
    if broken == text:
        sys.exit("the netlist did not change")
    Path(sys.argv[3]).write_text(broken)


if __name__ == "__main__":
    main()
