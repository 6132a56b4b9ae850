#!/usr/bin/env python3
# ============================================================================
# slack_by_group.py    Worst slack of each path group, two runs
# ============================================================================
"""Usage: slack_by_group.py BEFORE AFTER

Reads the setup and hold reports of two sign-off runs (their folders) in
every mode and corner, and prints the worst slack of each path group in
both, in ps, as a reStructuredText table. A report that is missing, or a
path without a slack, fails.
"""

import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"setup": "SS", "hold": "FF"}
GROUP = re.compile(r"^Path Group: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def worst(path):
    if not os.path.isfile(path):
        raise SystemExit("FAIL slack_by_group: no report %s" % path)
    result = {}
    group = None
    with open(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                group = match.group(1)
                continue
            match = SLACK.match(line)
            if match:
                if group is None:
                    raise SystemExit("FAIL slack_by_group: a slack without a path group in %s" % path)
                value = 1000.0 * float(match.group(1))
                result[group] = min(value, result.get(group, value))
                group = None
    if not result:
        raise SystemExit("FAIL slack_by_group: no path in %s" % path)
    return result


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    before_run, after_run = sys.argv[1:]
    rows = []
    for mode in MODES:
        for check, corner in CORNERS.items():
            name = "%s.rpt" % check
            before = worst(os.path.join(before_run, "timing", mode, corner, name))
            after = worst(os.path.join(after_run, "timing", mode, corner, name))
            for group in sorted(set(before) | set(after)):
                rows.append((mode, check, corner, group,
                             "%.1f" % before[group] if group in before else "none",
                             "%.1f" % after[group] if group in after else "none"))

    headers = ("mode", "check", "corner", "path group", "before (ps)", "after (ps)")
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
