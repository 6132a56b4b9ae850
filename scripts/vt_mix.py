#!/usr/bin/env python3
# ============================================================================
# vt_mix.py    Share of SLVT cells in each level's layout
# ============================================================================

import re
import sys

SLVT_LIMIT = 35.0

# ASAP7 flavour by master suffix
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_MASTER = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = {"fakeregfile_64x64", "fec_lane"}


def components(path):
    """Yield (instance, master) from the COMPONENTS section of a DEF."""
    inside = False
    declared = None
    seen = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                seen += 1
                yield fields[1], fields[2]
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{path}: {seen} components read, {declared} declared")


def count_level(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    macros = 0
    unknown = set()
    for _, master in components(path):
        if PHYSICAL_ONLY.match(master):
            continue
        if master in MACROS:
            macros += 1
            continue
        match = CELL_MASTER.match(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown.add(master)
    return counts, macros, unknown


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print("usage: vt_mix.py LEVEL=DEF ...")
        print("FAIL vt_mix: no layout given")
        return 1

    rows = []
    failed = []
    for argument in arguments:
        level, path = argument.split("=", 1)
        try:
            counts, macros, unknown = count_level(path)
        except (OSError, ValueError) as error:
            rows.append((level, "-", "-", "-", "-", "-", f"FAIL {error}"))
            failed.append(level)
            continue
        total = sum(counts.values())
        if unknown:
            verdict = f"FAIL unknown masters {sorted(unknown)[:3]}"
            failed.append(level)
        elif total == 0:
            verdict = "FAIL no standard cells"
            failed.append(level)
        else:
            share = 100.0 * counts["SLVT"] / total
            verdict = "pass" if share <= SLVT_LIMIT else "FAIL"
            if share > SLVT_LIMIT:
                failed.append(level)
        share_text = f"{100.0 * counts['SLVT'] / total:.1f}%" if total else "-"
        rows.append((level, str(total), str(counts["LVT"]), str(counts["SLVT"]),
                     str(counts["RVT"]), share_text, verdict))
        print(f"{level}: {path}, {macros} macros left out")

    print()
    template = "{:<10} {:>8} {:>8} {:>8} {:>6} {:>7}  {}"
    print(template.format("level", "cells", "LVT", "SLVT", "RVT", "SLVT", "verdict"))
    for row in rows:
        print(template.format(*row))
    print()
    if failed:
        print(f"FAIL vt_mix: {', '.join(failed)} over {SLVT_LIMIT:.0f}% SLVT or unreadable")
        return 1
    print(f"PASS vt_mix: SLVT at most {SLVT_LIMIT:.0f}% of cells at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
