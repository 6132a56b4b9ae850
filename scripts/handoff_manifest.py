#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py    Size and checksum of every hand-off view
# ============================================================================

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--missing", action="append", default=[], metavar="VIEW=REASON")
    args = parser.parse_args()

    reasons = {}
    for item in args.missing:
        view, _, reason = item.partition("=")
        if not reason.strip():
            sys.exit(f"handoff: no reason given for {view}")
        reasons[view] = reason.strip()

    rows = []
    faults = []
    for view in args.views:
        path = os.path.join(args.folder, view)
        if os.path.isfile(path):
            source = os.readlink(path) if os.path.islink(path) else ""
            rows.append((view, str(os.path.getsize(path)), sha256(path), source))
            if view in reasons:
                print(f"handoff: {view} is present although listed as missing")
        elif view in reasons:
            rows.append((view, "missing", reasons[view], ""))
        else:
            faults.append(view)

    if faults:
        for view in faults:
            print(f"handoff: {args.level} view {view} is missing and no reason is given")
        sys.exit(1)

    # Links point into the build, given in the last column
    width = max(len(row[0]) for row in rows)
    lines = [f"# {args.level} hand-off views: file, bytes, sha256, link or reason"]
    for view, size, digest, source in rows:
        lines.append(f"{view:<{width}}  {size:>10}  {digest}  {source}".rstrip())
    manifest = os.path.join(args.folder, "MANIFEST.txt")
    with open(manifest + ".tmp", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(manifest + ".tmp", manifest)
    print(f"handoff: {args.level} {len(rows)} views, {sum(r[1] == 'missing' for r in rows)} missing with reasons")


if __name__ == "__main__":
    main()
