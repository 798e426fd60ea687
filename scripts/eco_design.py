#!/usr/bin/env python3
"""Write the design file of the patched copy: every source, bench file and
data folder that the copy holds is named by its path in the copy."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the design file of the copy, patched")
    parser.add_argument("--copy", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--now", help="where the copy lies while it is written (default: --copy)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        if not os.path.exists(os.path.join(args.now or args.copy, path)):
            sys.exit(f"ECO DESIGN FAIL: {path} is not in the copy")
        return os.path.join(args.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"design file of the patched copy written: {args.output}")


if __name__ == "__main__":
    main()
