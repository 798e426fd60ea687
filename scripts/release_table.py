#!/usr/bin/env python3
"""Prints a release record (releases/NAME.json) as the reStructuredText
manifest table of doc/release.rst. The table in the document is generated
by this script and is written again when the record changes."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    args = parser.parse_args()
    record = json.load(open(args.record))
    files = record.get("files")
    if not files:
        sys.exit(f"release_table: {args.record} lists no files")
    verdicts = ", ".join(f"{'chip' if level == 'aisrx' else level} {verdict}"
                         for level, verdict in sorted(record.get("signoff", {}).items()))
    print(f"Record ``{args.record}``: release {record['release']}, run ``{record['run']}``, "
          f"commit ``{record['commit']}``, tree clean: {'yes' if record['tree_clean'] else 'no'}; "
          f"sign-off verdicts: {verdicts or 'none recorded'}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - File")
    print("     - Bytes")
    print("     - SHA-256")
    for entry in files:
        for key in ("file", "size", "sha256"):
            if key not in entry:
                sys.exit(f"release_table: an entry of {args.record} has no {key}")
        digest = f"``{entry['sha256']}``"
        if entry.get("leaves_out"):
            digest += f"; without the ``{entry['leaves_out']}``: ``{entry['content_sha256']}``"
        print(f"   * - ``{entry['file']}``")
        print(f"     - {entry['size']:,}")
        print(f"     - {digest}")


if __name__ == "__main__":
    main()
