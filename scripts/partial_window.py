#!/usr/bin/python3
import argparse
import mmap
import re
import sys

from power_estimate import CLOCK_PERIOD_NS, figures

ENGINE = "u_core.g_engine[0].u_engine"
IDLE_CYCLES = 2        # cycles that job_busy may be low at the window's end
UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class WindowError(Exception):
    pass


# VCD HEADER

def header(text, engine):
    end = text.find(b"$enddefinitions")
    if end < 0:
        raise WindowError("the dump has no $enddefinitions")
    scale_ps = None
    scopes = []
    found = []
    definitions = text[:end].decode(errors="replace")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", definitions)
    if match:
        scale_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
    for line in definitions.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2].lstrip("\\"))
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and words[4] == "job_busy" and words[2] == "1":
            path = ".".join(scopes)
            if path == engine or path.endswith("." + engine):
                found.append((path, words[3]))
    if scale_ps is None:
        raise WindowError("the dump gives no timescale")
    if len(found) != 1:
        raise WindowError(f"the dump has {len(found)} one-bit job_busy signals in a scope {engine}, not one")
    return end, scale_ps, found[0][0], found[0][1].encode()


# VALUE CHANGES

def time_at(text, position, scale_ps):
    mark = text.rfind(b"\n#", 0, position)
    if mark < 0:
        raise WindowError("a value change comes before the dump's first time")
    stop = text.find(b"\n", mark + 1)
    return int(text[mark + 2:stop]) * scale_ps / 1000.0


def last_busy_ns(text, start, code, scale_ps):
    """Time at which job_busy last fell in the dump, or None when it is high at the dump's end."""
    rise = text.rfind(b"\n1" + code + b"\n", start)
    if rise < 0:
        return -1.0
    falls = [text.find(b"\n" + value + code + b"\n", rise) for value in (b"0", b"x", b"z", b"X", b"Z")]
    falls = [fall for fall in falls if fall >= 0]
    if not falls:
        return None
    return time_at(text, min(falls), scale_ps)


def check(log_path, vcd_path, engine, idle_cycles):
    values = figures(log_path)
    for name in ("partial_start_ns", "partial_end_ns"):
        if name not in values:
            raise WindowError(f"{log_path} has no FIGURE {name}")
    start_ns, end_ns = values["partial_start_ns"], values["partial_end_ns"]
    with open(vcd_path, "rb") as vcd:
        text = mmap.mmap(vcd.fileno(), 0, access=mmap.ACCESS_READ)
        definitions_end, scale_ps, path, code = header(text, engine)
        first = text.find(b"\n#", definitions_end)
        last = text.rfind(b"\n#")
        if first < 0:
            raise WindowError(f"{vcd_path} holds no value change")
        dump_start_ns = time_at(text, first + 2, scale_ps)
        dump_end_ns = time_at(text, len(text), scale_ps) if last >= first else dump_start_ns
        for what, dumped, wanted in (("starts", dump_start_ns, start_ns), ("ends", dump_end_ns, end_ns)):
            if abs(dumped - wanted) > CLOCK_PERIOD_NS:
                raise WindowError(f"the dump {what} at {dumped:.0f} ns and the log's window at {wanted} ns")
        fall_ns = last_busy_ns(text, definitions_end, code, scale_ps)
        text.close()
    cycles = (end_ns - start_ns) / CLOCK_PERIOD_NS
    window = f"window {start_ns} to {end_ns} ns ({cycles:.0f} cycles)"
    if fall_ns is not None and fall_ns < 0:
        raise WindowError(f"{path}.job_busy is never high in the {window}")
    idle = 0.0 if fall_ns is None else (end_ns - fall_ns) / CLOCK_PERIOD_NS
    if idle > idle_cycles:
        raise WindowError(f"{path}.job_busy fell at {fall_ns:.0f} ns, {idle:.0f} cycles before the end of the {window},"
                          f" over the {idle_cycles} allowed")
    busy = "is high at the end" if fall_ns is None else f"fell at {fall_ns:.0f} ns, {idle:.1f} cycles before the end"
    return f"{path}.job_busy {busy} of the {window}"


def main():
    parser = argparse.ArgumentParser(description="Holds the partial-load window to the decoding engine's last job.")
    parser.add_argument("log", help="the run's log, with FIGURE partial_start_ns and partial_end_ns")
    parser.add_argument("vcd", help="the dump of that window")
    parser.add_argument("--engine", default=ENGINE, help="instance path of the decoding engine")
    parser.add_argument("--idle-cycles", type=int, default=IDLE_CYCLES)
    options = parser.parse_args()
    try:
        result = check(options.log, options.vcd, options.engine, options.idle_cycles)
    except (WindowError, OSError, ValueError, IndexError) as error:
        print(f"PARTIAL WINDOW FAIL: {error}")
        sys.exit(1)
    print(f"PARTIAL WINDOW PASS: {result}")


if __name__ == "__main__":
    main()
