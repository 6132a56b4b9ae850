#!/usr/bin/env python3
# ============================================================================
# cell_census.py    Placed cells of a level by origin
# ============================================================================

"""Count the instances of a DEF and their area by the step that made them,
which the flow's instance names tell."""

import argparse
import re
import sys

CLASSES = [
    ("port buffers", r"^(input|output)\d+$"),
    ("placement repair", r"^rebuffer\d+$"),
    ("design repair", r"^(load_slew|max_length|wire|split|max_cap|fanout)\d+$"),
    ("timing repair rebuilds", r"^(remap|clone|split_gate)\d+$"),
    ("hold repair", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf|clkload|clknet|cts|delaybuf)\w*$"),
    ("lockup latches", r"^scan_lockup_\d+_\d+$"),
    ("taps", r"^(TAP|PHY)_"),
    ("fillers", r"^FILLER_"),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def components(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"FAIL cell_census: no COMPONENTS in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters counted as macros")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    census = {}
    for name, master in components(args.def_file):
        if master not in sizes:
            sys.exit(f"FAIL cell_census: no LEF size for {master}")
        if master in args.blocks:
            origin = "macros"
        else:
            origin = next((label for label, pattern in CLASSES if re.match(pattern, name)), "synthesized")
        count, area = census.get(origin, (0, 0.0))
        census[origin] = (count + 1, area + sizes[master])

    order = ["synthesized"] + [label for label, _ in CLASSES] + ["macros"]
    cells = [origin for origin in order if origin not in ("taps", "fillers", "macros")]
    print(f"{'origin':24s} {'instances':>10s} {'area_um2':>10s}")
    for origin in order:
        count, area = census.get(origin, (0, 0.0))
        print(f"{origin:24s} {count:10d} {area:10.1f}")
    count = sum(census.get(origin, (0, 0.0))[0] for origin in cells)
    area = sum(census.get(origin, (0, 0.0))[1] for origin in cells)
    print(f"{'cells, taps and fillers out':24s} {count:10d} {area:10.1f}")


if __name__ == "__main__":
    main()
