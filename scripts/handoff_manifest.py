#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys

import time_stamps


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A file that carries the time of writing also gets a SHA-256 without it, so
# that a rebuild can be compared with the file handed off.
def time_stamp_of(view, path):
    if view.endswith(".spef"):
        return time_stamps.SPEF_LEAVES_OUT
    if view.endswith(".gds"):
        dates = time_stamps.gds_dates(open(path, "rb").read())
        if dates != [(0,) * 12]:
            return time_stamps.GDS_LEAVES_OUT
    return None


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


# A view whose source a sign-off run judged carries that run's verdict, and
# the manifest fails if the source has changed since.
def signed_off_inputs(runs):
    inputs = {}
    for level, folder in runs.items():
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            continue
        data = json.load(open(report))
        for path, digest in data.get("inputs", {}).items():
            inputs[path] = (digest, level, data.get("verdict", "unknown"))
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="tab-separated view, source, command")
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"))
    parser.add_argument("--root", help="folder of the views; default: the manifest's")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    root = args.root or os.path.dirname(args.output)
    inputs = signed_off_inputs(dict(args.signoff))
    status = git("status", "--porcelain")
    manifest = {
        "run": args.run,
        "commit": git("rev-parse", "HEAD"),
        "clean": status == "",
        "signoff": {},
        "files": [],
    }
    for level, folder in args.signoff:
        report = os.path.join(folder, "report.json")
        verdict = json.load(open(report)).get("verdict", "unknown") if os.path.exists(report) else "not run"
        manifest["signoff"][level] = {"run": folder, "verdict": verdict}

    failures = []
    for line in open(args.sources):
        view, source, command = line.rstrip("\n").split("\t")
        path = os.path.join(root, view)
        entry = {"file": view, "size": os.path.getsize(path), "sha256": sha256(path),
                 "command": f"make handoff: {command}", "source": source, "source_sha256": sha256(source)}
        leaves_out = time_stamp_of(view, path)
        if leaves_out:
            entry["leaves_out"] = leaves_out
            entry["content_sha256"] = time_stamps.content_sha256(path, leaves_out)
        if command == "cp" and entry["sha256"] != entry["source_sha256"]:
            failures.append(f"{view} is not a copy of {source}")
        if source in inputs:
            digest, level, verdict = inputs[source]
            entry["signoff"] = {"level": level, "verdict": verdict, "same_file": digest == entry["source_sha256"]}
            if digest != entry["source_sha256"]:
                failures.append(f"{source} has changed since sign-off run {level} judged it")
        manifest["files"].append(entry)

    with open(args.output, "w") as out:
        json.dump(manifest, out, indent=1)
        out.write("\n")

    state = "clean" if manifest["clean"] else "with local changes"
    print(f"hand-off {args.run}: commit {manifest['commit']}, {state}")
    for entry in manifest["files"]:
        print(f"{entry['sha256']}  {entry['size']:>11}  {entry['file']}")
        if "content_sha256" in entry:
            print(f"{entry['content_sha256']}  {'':>11}  {entry['file']} without the {entry['leaves_out']}")
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
