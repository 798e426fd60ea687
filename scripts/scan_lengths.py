#!/usr/bin/python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8

HEADER = re.compile(r"chain (\d+) length (\d+)")
FLOP = re.compile(r"(\d+) (\d+) (\S+) flop (\S+) (rising|falling)")
LOCKUP = re.compile(r"(\d+) - (\S+) lockup (\S+)")


# Each chain becomes its length and the clock edges of its listed flops in
# order. Lockup latches are checked for their chain and otherwise skipped.
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        where = f"{path}:{number}"
        header = HEADER.fullmatch(text)
        flop = FLOP.fullmatch(text)
        lockup = LOCKUP.fullmatch(text)
        if header:
            current = int(header.group(1))
            if current in chains:
                sys.exit(f"{where}: chain {current} listed twice")
            chains[current] = {"length": int(header.group(2)), "edges": []}
        elif current is None:
            sys.exit(f"{where}: member line before the first chain")
        elif flop:
            edges = chains[current]["edges"]
            if int(flop.group(1)) != current or int(flop.group(2)) != len(edges):
                sys.exit(f"{where}: expected flop {len(edges)} of chain {current}")
            edges.append(flop.group(5))
        elif lockup:
            if int(lockup.group(1)) != current:
                sys.exit(f"{where}: lockup of chain {lockup.group(1)} listed under chain {current}")
        else:
            sys.exit(f"{where}: cannot read '{text}'")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths as testbench plusargs")
    parser.add_argument("chains", help="scan_chains.txt of the chip level")
    parser.add_argument("--engine", help="scan_chains.txt of the engine, whose two chains lead chip chains 0 to 3")
    arguments = parser.parse_args()

    for path in filter(None, [arguments.chains, arguments.engine]):
        if not Path(path).is_file():
            sys.exit(f"{path}: no such file")
    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{arguments.chains}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # The engine's segments are not listed at the chip level. Without the
    # engine's own list they are taken as rising-edge flops that fill the
    # length up.
    segments = {}
    if arguments.engine:
        engine = read_chains(arguments.engine)
        if sorted(engine) != [0, 1]:
            sys.exit(f"{arguments.engine}: chains {sorted(engine)}, expected 0 and 1")
        for chain, segment in engine.items():
            if segment["length"] != len(segment["edges"]):
                sys.exit(f"{arguments.engine}: chain {chain} has length {segment['length']} "
                         f"and lists {len(segment['edges'])} flops")

    for chain in range(CHAINS):
        entry = chains[chain]
        listed = len(entry["edges"])
        if chain < 4 and arguments.engine:
            segment = engine[chain % 2]["edges"]
        elif chain < 4:
            segment = ["rising"] * (entry["length"] - listed)
        else:
            segment = []
        if entry["length"] != listed + len(segment) or listed == 0:
            sys.exit(f"{arguments.chains}: chain {chain} has length {entry['length']}, "
                     f"lists {listed} flops and {len(segment)} in the engine")
        segments[chain] = segment + entry["edges"]

    for chain in range(CHAINS):
        edges = segments[chain]
        falling_runs = sum(1 for index, edge in enumerate(edges)
                           if edge == "falling" and (index == 0 or edges[index - 1] != "falling"))
        print(f"+chain{chain}_length={len(edges)} +chain{chain}_falling={falling_runs}")
        print(f"chain {chain}: {len(edges)} flops, {edges.count('falling')} on the falling edge "
              f"in {falling_runs} runs", file=sys.stderr)


if __name__ == "__main__":
    main()
