#!/usr/bin/env python3
# ============================================================================
# hold_report.py    Hold-buffer report of every level by cause
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap
from concurrent.futures import ThreadPoolExecutor

SCRIPT = "scripts/hold_buffers.tcl"

LEVEL_TITLES = {"fec_lane": "Lane partition", "fec_rx": "Receiver strip", "fec_rx_eco": "ECO strip"}

# The ECO strip is checked as a strip, against the strip's budget
CHECK_LEVELS = {"fec_rx_eco": "fec_rx"}

# Hold cells by cause in the earlier releases: cells and share of cell
# area. Release 1.0's come from its report (runs 34 and 36), release 1.1's
# from the same check on its ECO database rebuilt from its tag, which gave
# the 5.56% of run 63.
REFERENCES = {
    "fec_lane": ("release 1.0", {
        "input": (583, 1.99), "boundary": (0, 0.0), "sram": (0, 0.0), "shift": (1277, 3.01),
        "mac_delay": (0, 0.0), "output": (0, 0.0), "internal": (0, 0.0), "unclassified": (0, 0.0),
        "total": (1860, 5.00)}),
    "fec_rx": ("release 1.0", {
        "input": (0, 0.0), "boundary": (17, 0.04), "sram": (0, 0.0), "shift": (281, 0.67),
        "mac_delay": (1606, 4.86), "output": (2, 0.00), "internal": (9, 0.02), "unclassified": (0, 0.0),
        "total": (1915, 5.59)}),
    "fec_rx_eco": ("release 1.1", {
        "input": (0, 0.0), "boundary": (17, 0.04), "sram": (0, 0.0), "shift": (294, 0.67),
        "mac_delay": (1606, 4.68), "output": (100, 0.17), "internal": (9, 0.01), "unclassified": (0, 0.0),
        "total": (2026, 5.56)}),
}

# A MAC output needs a port buffer whatever its hold, and the other output
# ports have this one
PLAIN_PORT_BUFFER = ("BUFx2_ASAP7_75t_L", 0.27 * 0.27)

CAUSES = [
    ("input", "SerDes input pins to their capture registers"),
    ("boundary", "core and ring paths across a partition edge"),
    ("sram", "paths to or from SRAM pins"),
    ("shift", "scan paths alone"),
    ("mac_delay", "delay cells that drive a MAC port"),
    ("output", "other hold cells on paths to the MAC and ring output ports"),
    ("internal", "register to register within one clock"),
    ("unclassified", "hold cells that no cause covers, or on no complete path"),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hold-buffer report of every level")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--time-limit", type=int, default=3600)
    parser.add_argument("--command", default="make hold-report")
    parser.add_argument("--run", default="")
    return parser.parse_args()


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else None


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False)


# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------

def work_tree_state(output):
    commit = (git("rev-parse", "--short", "HEAD") or "").strip() or None
    status = git("status", "--porcelain", "--untracked-files=no")
    if commit is None or status is None:
        return "an unknown commit (git gave no answer)"
    changed = [line[3:] for line in status.splitlines() if line[3:] != output]
    if not changed:
        return f"commit {commit}, work tree clean"
    listed = ", ".join(changed[:4]) + (", ..." if len(changed) > 4 else "")
    return f"commit {commit}, work tree with {len(changed)} changed files ({listed})"


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Check runs
# ----------------------------------------------------------------------------

def run_check(level, database, arguments, tables):
    log_path = os.path.join(arguments.logs, f"hold_buffers.{level}.log")
    table_path = os.path.join(tables, f"{level}.rst")
    environment = dict(os.environ, HOLD_LEVEL=CHECK_LEVELS.get(level, level), HOLD_DEF=database,
                       HOLD_RST=table_path)
    command = ["timeout", str(arguments.time_limit), *shlex.split(arguments.openroad),
               "-no_splash", "-exit", SCRIPT]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log_path) as log:
        lines = log.read().splitlines()
    check_level = CHECK_LEVELS.get(level, level)
    verdicts = [line for line in lines if re.match(rf"(PASS|FAIL) hold_buffers {check_level}\b", line)]
    unclassified = [line.split(" ", 2)[2] for line in lines if line.startswith("unclassified cell ")]
    table = None
    if os.path.exists(table_path):
        with open(table_path) as handle:
            table = handle.read().rstrip("\n")
    return {
        "level": level, "database": database, "log": log_path, "status": status,
        "verdict": verdicts[-1] if verdicts else None, "table": table, "unclassified": unclassified,
    }


def total_row(table):
    return cause_rows(table).get("total")


def cause_rows(table):
    names = {cause for cause, _ in CAUSES} | {"total"}
    rows = {}
    for line in table.splitlines():
        fields = line.split()
        if fields and fields[0] in names:
            rows[fields[0]] = fields[1:5]
    return rows


def reference_lines(level, table):
    if level not in REFERENCES:
        return []
    release, figures = REFERENCES[level]
    rows = cause_rows(table)
    body = []
    for cause in [name for name, _ in CAUSES] + ["total"]:
        cells, _, share, _ = rows[cause]
        before_cells, before_share = figures[cause]
        body.append((cause, f"{int(cells):,}", share, f"{before_cells:,}", f"{before_share:.2f}%"))
    text = ["", f"The same causes in {release} are given below for comparison.", "",
            f".. table:: hold cells of {level} by cause, against {release}", ""]
    text += rst_table(("cause", "cells", "share", f"cells {release.split()[-1]}",
                       f"share {release.split()[-1]}"), body)
    return text


def port_buffer_lines(level, table):
    cells, area, share, _ = cause_rows(table)["mac_delay"]
    if int(cells) == 0:
        return []
    total_cells, total_area, total_share, _ = cause_rows(table)["total"]
    cell_area = float(area) / (float(share.rstrip("%")) / 100.0)
    name, plain_area = PLAIN_PORT_BUFFER
    plain = int(cells) * plain_area
    return [""] + paragraph(
        f"Each of the {int(cells):,} MAC delay cells is also its port's buffer. A plain port buffer "
        f"({name}, as on the other output ports) would take {plain:.2f} um2 of their {float(area):.2f} um2 "
        f"anyway, {100.0 * plain / cell_area:.2f}% of cell area. This is information beside the count, "
        f"which is unchanged.")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(results, arguments):
    name = os.path.basename(arguments.output)
    run = arguments.run or "no numbered run of the run table"
    state = work_tree_state(arguments.output)
    rule = ".. " + "=" * 75
    text = [rule, f".. {name}    Generated hold-buffer report of every level", rule, ""]
    text += textwrap.wrap(
        f"Generated by ``{arguments.command}`` ({SCRIPT} and scripts/hold_report.py) at {state}, "
        f"from the databases of {run}:", width=78, initial_indent=".. ", subsequent_indent="   ",
        break_on_hyphens=False)
    text += [f"   {result['database']}" for result in results]
    text += [
        "   Run the target again rather than edit this file.",
        "",
        "=====================",
        "Hold buffers by cause",
        "=====================",
        "",
    ]
    text += paragraph(
        "The hold cells of every level are measured on the final layouts and sorted by the cause "
        "of the path they lie on, against the hold-buffer budget of the specification (section "
        f"10.1, Hold buffers). The report was generated by ``{arguments.command}`` at {state}, "
        f"from the databases below ({run}).")
    text += ["", ".. table:: databases", ""]
    rows = [(result["level"], result["database"], checksum(result["database"])) for result in results]
    text += rst_table(("level", "DEF", "md5"), rows)
    text += [
        "",
        "1. Causes",
        "=========",
        "",
        "Every hold cell is counted once, under the first cause below that fits its path.",
        "Hold cells are the instances that hold repair names ``holdN`` and every delay",
        "cell (``HB*``).",
        "",
        ".. table:: causes",
        "",
    ]
    text += rst_table(("cause", "path"), CAUSES)
    text += [
        "",
        "The MAC delay cells and the other output cells share the output line of the",
        "budget, and internal cells draw on the margin. Unclassified cells have no",
        "line of their own. The check fails a level when its total is over budget or",
        "when a hold cell lies on no complete path. A cause over its planned share is",
        "noted but does not fail the check.",
    ]
    for number, result in enumerate(results, start=2):
        level = result["level"]
        title = f"{number}. {LEVEL_TITLES.get(level, level)} ({level})"
        cells, area, share, budget = total_row(result["table"])
        verdict = result["verdict"].split()[0]
        text += [
            "",
            title,
            "=" * len(title),
            "",
            f"The hold cells of ``{level}`` are listed below by cause.",
            "",
            result["table"],
            "",
            f"Total of {level}: {int(cells):,} hold cells, {area} um2, {share} of cell area,"
            f" budget {budget}, {verdict}.",
        ]
        text += port_buffer_lines(level, result["table"])
        text += reference_lines(level, result["table"])
        if result["unclassified"]:
            text += ["", "The unclassified cells, with the classes found at the ends of their paths, are:", ""]
            text += [f"* {item}" for item in result["unclassified"][:20]]
            if len(result["unclassified"]) > 20:
                text.append(f"* and {len(result['unclassified']) - 20} more in the check's log")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def main():
    arguments = parse_arguments()
    levels = []
    for item in arguments.levels:
        level, _, database = item.partition("=")
        if not database:
            sys.exit(f"FAIL hold_report: {item} is not LEVEL=DEF")
        levels.append((level, database))
    os.makedirs(arguments.logs, exist_ok=True)

    with tempfile.TemporaryDirectory() as tables, ThreadPoolExecutor(max_workers=len(levels)) as pool:
        futures = [pool.submit(run_check, level, database, arguments, tables) for level, database in levels]
        results = [future.result() for future in futures]

    # A level without a table never ran its check, so no report is written
    failed = False
    for result in results:
        print(f"{result['verdict'] or 'no verdict from ' + result['level']}, see {result['log']}")
        if result["table"] is None or result["verdict"] is None:
            print(f"FAIL hold_report: the check of {result['level']} wrote no table, see {result['log']}")
            return 1
        failed |= result["verdict"].startswith("FAIL") or result["status"] != 0

    write_report(results, arguments)
    print(f"{'FAIL' if failed else 'PASS'} hold_report: {arguments.output} written")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
