#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

import time_stamps

LAYOUT_FILES = ["def/engine.def", "gds/engine.gds", "def/aisrx.def", "gds/aisrx.gds"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_source(view):
    folder, name = view.split("/")
    level = os.path.splitext(name)[0]
    return f"build/{level}/final/{name}"


# RECORD
def entry_of(view, source, size, digest, leaves_out=None, content=None):
    entry = {"file": view, "source": source, "size": size, "sha256": digest}
    if leaves_out:
        entry["leaves_out"] = leaves_out
        entry["content_sha256"] = content
    return entry


def record_from_manifest(path, release):
    manifest = json.load(open(path))
    files = [entry_of(one["file"], one["source"], one["size"], one["sha256"], one.get("leaves_out"), one.get("content_sha256"))
             for one in manifest["files"]]
    return {
        "release": release,
        "commit": manifest["commit"],
        "run": manifest["run"],
        "tree_clean": manifest["clean"],
        "signoff": {level: run["verdict"] for level, run in manifest.get("signoff", {}).items()},
        "generated": f"by make release-record (scripts/release.py record) from the hand-off manifest of run {manifest['run']}",
        "files": files,
    }


def record_from_layout(root, release, commit):
    files = []
    for view in LAYOUT_FILES:
        source = layout_source(view)
        path = os.path.join(root, source)
        leaves_out = None
        if view.endswith(".gds") and time_stamps.gds_dates(open(path, "rb").read()) != [(0,) * 12]:
            leaves_out = time_stamps.GDS_LEAVES_OUT
        content = time_stamps.content_sha256(path, leaves_out) if leaves_out else None
        files.append(entry_of(view, source, os.path.getsize(path), sha256(path), leaves_out, content))
    return {
        "release": release,
        "commit": commit,
        "generated": f"by scripts/release.py record from the layout in {root}",
        "files": files,
    }


# CHECK
# A file passes on its SHA-256, or on its content SHA-256 where the record
# says which time stamp that leaves out. Anything the record cannot hold the
# file to is a failure.
def check_file(view, entry, root):
    if entry is None:
        return False, "not in the release's manifest"
    path = os.path.join(root, entry.get("source", layout_source(view)))
    if not os.path.exists(path):
        return False, f"{path} is missing"
    leaves_out = entry.get("leaves_out")
    if not leaves_out:
        got = sha256(path)
        if got == entry["sha256"]:
            return True, f"SHA-256 {got}"
        return False, f"SHA-256 {got} differs from the release's {entry['sha256']}"
    if not entry.get("content_sha256"):
        reason = entry.get("content_note", "none recorded")
        return False, f"the release gives no content SHA-256 without the {leaves_out} ({reason})"
    try:
        got = time_stamps.content_sha256(path, leaves_out)
    except ValueError as error:
        return False, f"no content SHA-256: {error}"
    if got == entry["content_sha256"]:
        return True, f"content SHA-256 {got} without the {leaves_out}"
    return False, f"content SHA-256 {got} without the {leaves_out} differs from the release's {entry['content_sha256']}"


def check(record, root):
    entries = {entry["file"]: entry for entry in record["files"]}
    passed = 0
    for view in LAYOUT_FILES:
        good, message = check_file(view, entries.get(view), root)
        passed += good
        print(f"{'PASS' if good else 'FAIL'}  {view}: {message}")
    verdict = "PASS" if passed == len(LAYOUT_FILES) else "FAIL"
    print(f"RELEASE CHECK {verdict} {record['release']}: {passed} of {len(LAYOUT_FILES)} layout files match "
          f"the rebuild of commit {record['commit']} in {root}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("record", help="write a release record")
    write.add_argument("--release", required=True)
    origin = write.add_mutually_exclusive_group(required=True)
    origin.add_argument("--manifest", help="the hand-off manifest of the release's run")
    origin.add_argument("--layout", help="a checkout with a built layout, whose own files are recorded")
    write.add_argument("--commit", help="the layout's commit, with --layout")
    write.add_argument("-o", "--output", required=True)
    compare = commands.add_parser("check", help="compare a rebuilt layout with a release record")
    compare.add_argument("record")
    compare.add_argument("--root", required=True, help="the checkout that holds the rebuilt layout")
    commit = commands.add_parser("commit", help="print the commit of a release record")
    commit.add_argument("record")
    args = parser.parse_args()

    if args.command == "commit":
        print(json.load(open(args.record))["commit"])
        return 0
    if args.command == "check":
        return check(json.load(open(args.record)), args.root)

    if args.manifest:
        record = record_from_manifest(args.manifest, args.release)
    else:
        if not args.commit:
            parser.error("--layout needs --commit")
        record = record_from_layout(args.layout, args.release, args.commit)
    missing = [view for view in LAYOUT_FILES if view not in {entry["file"] for entry in record["files"]}]
    if missing:
        print(f"FAIL  the manifest has no {', '.join(missing)}")
        return 1
    with open(args.output, "w") as out:
        json.dump(record, out, indent=1)
        out.write("\n")
    print(f"release {record['release']}: commit {record['commit']}, {len(record['files'])} files, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
