#!/usr/bin/env python3
# ============================================================================
# handoff_parasitics.py    Sign-off extraction as hand-off parasitics
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF that sign-off read")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder of the level")
    parser.add_argument("--output", required=True, help="the hand-off folder of the level")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"FAIL handoff_parasitics {args.level}: no sign-off report at {report_path}")
    with open(report_path) as stream:
        report = json.load(stream)

    # The run must be of this very layout, and its parasitics check must
    # have passed
    inputs = report.get("inputs", {})
    # An ECO's run also reads the layout it started from, so the DEF is
    # found by its own path, and must be the one that the run exported
    read = [sha for name, sha in inputs.items() if os.path.normpath(name) == os.path.normpath(args.layout)]
    if len(read) != 1:
        sys.exit(f"FAIL handoff_parasitics {args.level}: the sign-off report names no input {args.layout}")
    export = os.path.join(args.signoff, "layout", "export.tcl")
    analysed = None
    if os.path.isfile(export):
        with open(export) as stream:
            for line in stream:
                match = re.match(r'\s*set ::so::def "(.*)"\s*$', line)
                if match:
                    analysed = match.group(1)
    if analysed is None:
        sys.exit(f"FAIL handoff_parasitics {args.level}: {export} names no analysed DEF")
    if os.path.realpath(analysed) != os.path.realpath(args.layout):
        sys.exit(f"FAIL handoff_parasitics {args.level}: the sign-off run in {args.signoff} analysed {analysed}, "
                 f"not {args.layout}")
    if read[0] != sha256(args.layout):
        sys.exit(f"FAIL handoff_parasitics {args.level}: the sign-off run in {args.signoff} read another layout "
                 f"than {args.layout}")
    status = report.get("checks", {}).get("parasitics", {}).get("status")
    if status != "pass":
        sys.exit(f"FAIL handoff_parasitics {args.level}: the sign-off parasitics check is '{status}', not pass")

    os.makedirs(args.output, exist_ok=True)
    for corner, code in CORNERS.items():
        source = os.path.join(args.signoff, "parasitics", f"{code}.spef")
        if not os.path.isfile(source):
            sys.exit(f"FAIL handoff_parasitics {args.level}: {source} not found")
        target = os.path.join(args.output, f"{args.level}.{corner}.spef")
        shutil.copyfile(source, target)
        print(f"{target} from {source}")
    print(f"PASS handoff_parasitics {args.level}: sign-off extraction of {args.layout}")


if __name__ == "__main__":
    main()
