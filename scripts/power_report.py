#!/usr/bin/env python3
# ============================================================================
# power_report.py    Power of the sign-off runs and their hold cells
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib

KINDS = ("internal", "switching", "leakage")

# Parts must add up to power_mw within this share
TOLERANCE = 0.01

# Hold cells as scripts/hold_buffers.tcl counts them, the instances that
# hold repair names holdN and every delay cell wherever it stands
REPAIR_PATTERN = re.compile(r"^hold[0-9]+$")
DELAY_PATTERN = re.compile(r"^HB[0-9]")

OWN_RUN_NOTE = re.compile(r"^each (\S+) counts with the (\S+) mW of its own run$")
TOTAL_ITEM = re.compile(r"on the run (\S+), mode (\S+), corner (\S+)$")


class ReportError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Power of the sign-off configurations")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR", required=True)
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=DEF", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--command", default="make power-report")
    return parser.parse_args()


def pairs(items, what):
    found = {}
    for item in items:
        level, _, path = item.partition("=")
        if not level or not path:
            raise ReportError(f"{item} is not LEVEL={what}")
        if level in found:
            raise ReportError(f"{level} is given twice as LEVEL={what}")
        found[level] = path
    return found


def digest(path, kind):
    value = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else None


def work_tree_state(output):
    commit = (git("rev-parse", "--short", "HEAD") or "").strip() or None
    status = git("status", "--porcelain", "--untracked-files=no")
    if commit is None or status is None:
        return "an unknown commit (git gave no answer)"
    changed = [line[3:] for line in status.splitlines() if line[3:] != output]
    if not changed:
        return f"commit {commit}, work tree clean"
    listed = ", ".join(changed[:4]) + (", ..." if len(changed) > 4 else "")
    files = "file" if len(changed) == 1 else "files"
    return f"commit {commit}, work tree with {len(changed)} changed {files} ({listed})"


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def read_report(folder):
    if not os.path.isdir(folder):
        raise ReportError(f"run folder {folder} not found")
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{path} can't be read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON ({error})")

    power = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(power, dict):
        raise ReportError(f"{path} holds no power check, so the run left power out")
    figures = power.get("figures") or {}
    if not is_number(figures.get("power_mw", {}).get("value")):
        raise ReportError(f"the power check of {path} gave no power_mw (status {power.get('status')})")
    if report.get("figures", {}).get("power_mw") != figures["power_mw"]["value"]:
        raise ReportError(f"{path} gives power_mw twice, with different values")
    return report, power


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and value == value


def power_parts(power, path):
    kinds, groups = {}, {}
    for name, figure in power["figures"].items():
        match = re.fullmatch(r"(\w+)_power_mw", name)
        if not match or name == "power_mw":
            continue
        if not is_number(figure.get("value")):
            raise ReportError(f"{name} in {path} is not a number")
        part = match.group(1)
        (kinds if part in KINDS else groups)[part] = figure["value"]
    missing = [kind for kind in KINDS if kind not in kinds]
    if missing:
        raise ReportError(f"the power check of {path} gives no {', '.join(missing)} power")
    if not groups:
        raise ReportError(f"the power check of {path} gives no power by group of cells")
    return kinds, groups


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle, delimiter="\t")
            if next(rows, None) != header:
                raise ReportError(f"{path} does not start with the header {' '.join(header)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    raise ReportError(f"{path} line {number} has {len(row)} fields, not {len(header)}")
                try:
                    watts = [float(value) for value in row[2:]]
                except ValueError:
                    raise ReportError(f"{path} line {number} has a figure that is not a number")
                instances[row[0]] = {"cell": row[1], **dict(zip(("internal", "switching", "leakage", "total"), watts))}
    except OSError as error:
        raise ReportError(f"{path} can't be read ({error.strerror})")
    if not instances:
        raise ReportError(f"{path} lists no instance")
    return path, instances


# ----------------------------------------------------------------------------
# Power that sign-off adds to macros
# ----------------------------------------------------------------------------

# Sign-off puts the power of a hardened block's own run, and any
# power.macro_mw of the configuration, on each copy of the macro. Neither
# is split into kinds, so each stands as its own line beside them. The
# configuration is read from the work tree because report.json does not
# keep it, and a change since the run shows as a sum that fails.
def configured_macro_power(name):
    path = os.path.join("signoff", f"{name}.toml")
    if not os.path.exists(path):
        raise ReportError(f"{path} not found, so power.macro_mw of {name} is not known")
    found = {}
    waiting = [path]
    while waiting:
        current = waiting.pop()
        try:
            with open(current, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ReportError(f"{current} can't be read ({error})")
        included = config.get("include", [])
        waiting += [included] if isinstance(included, str) else included
        found |= config.get("power", {}).get("macro_mw", {})
    return found


def macro_additions(report, power, instances):
    added = {}
    for note in power.get("notes", []):
        match = OWN_RUN_NOTE.match(note)
        if match:
            added[match.group(1)] = ("own run", float(match.group(2)))
    for master, milliwatts in configured_macro_power(report["name"]).items():
        added[master] = ("power.macro_mw", float(milliwatts))

    lines = []
    for master, (source, milliwatts) in sorted(added.items()):
        copies = sum(1 for instance in instances.values() if instance["cell"] == master)
        if copies == 0:
            raise ReportError(f"sign-off adds power to {master}, but the per-instance figures hold no copy of it")
        lines.append({"master": master, "source": source, "each_mw": milliwatts, "copies": copies,
                      "total_mw": copies * milliwatts})
    return lines


# ----------------------------------------------------------------------------
# Instances and hold cells of the layout
# ----------------------------------------------------------------------------

def read_layout(path):
    names = set()
    cells = {}
    declared = None
    seen = 0
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    declared = line.split()[1]
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    if len(fields) < 3:
                        raise ReportError(f"{path} has a component without its master: {line.strip()}")
                    seen += 1
                    # Sign-off names instances without DEF escapes
                    name = fields[1].replace("\\", "")
                    names.add(name)
                    if REPAIR_PATTERN.match(name) or DELAY_PATTERN.match(fields[2]):
                        cells[name] = fields[2]
    except OSError as error:
        raise ReportError(f"{path} can't be read ({error.strerror})")
    if declared is None:
        raise ReportError(f"{path} has no COMPONENTS section")
    if str(seen) != declared:
        raise ReportError(f"{path} lists {seen} components of the {declared} it declares")
    return names, cells


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def some(names):
    return ", ".join(names[:5]) + (", ..." if len(names) > 5 else "") if names else "none"


def agrees(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def measure(level, folder, layout):
    report, power = read_report(folder)
    report_path = os.path.join(folder, "report.json")
    if report.get("name") != level:
        raise ReportError(f"{report_path} is a run of {report.get('name')}, not {level}")
    total = power["figures"]["power_mw"]["value"]
    kinds, groups = power_parts(power, report_path)

    # The DEF must be the layout that the run signed off
    if not os.path.exists(layout):
        raise ReportError(f"{layout} not found")
    if digest(layout, "sha256") not in report.get("inputs", {}).values():
        raise ReportError(f"{layout} is not among the inputs of {report_path}, so it is not the layout of that run")

    instances_path, instances = read_instances(folder)
    names, cells = read_layout(layout)
    unknown = sorted(name for name in cells if name not in instances)
    if unknown:
        raise ReportError(f"{len(unknown)} hold cells of {layout} have no per-instance figure in {instances_path} "
                          f"({some(unknown)})")

    # An ECO run also reads the layout it started from, so the inputs alone
    # can't tell the two DEFs apart. The instances must be those of the run.
    if names != instances.keys():
        only_layout = sorted(names - instances.keys())
        only_figures = sorted(instances.keys() - names)
        raise ReportError(f"{layout} and {instances_path} name different instances ({len(only_layout)} only in "
                          f"the DEF, such as {some(only_layout)}, and {len(only_figures)} only in the figures, "
                          f"such as {some(only_figures)})")

    hold = {kind: 1e3 * sum(instances[name][kind] for name in cells) for kind in (*KINDS, "total")}

    # Parts against the total
    additions = macro_additions(report, power, instances)
    added = sum(line["total_mw"] for line in additions)
    kind_sum = sum(kinds.values()) + added
    group_sum = sum(groups.values())
    listed = 1e3 * sum(instance["total"] for instance in instances.values()) + added
    checks = [
        ("internal, switching and leakage power and the macro additions", kind_sum),
        ("groups of cells", group_sum),
        (f"per-instance figures of {instances_path} and the macro additions", listed),
    ]
    for what, value in checks:
        if not agrees(value, total):
            raise ReportError(f"the {what} add up to {value:.4f} mW, not power_mw {total:.4f} mW within "
                              f"{100 * TOLERANCE:g}%")

    return {
        "level": level, "folder": folder, "layout": layout, "md5": digest(layout, "md5"),
        "verdict": report.get("verdict", "unknown"), "status": power.get("status", "unknown"),
        "total": total, "kinds": kinds, "groups": groups, "additions": additions, "kind_sum": kind_sum,
        "group_sum": group_sum, "workload_ns": power["figures"].get("workload_ns", {}).get("value"),
        "energy_nj": power["figures"].get("workload_energy_nj", {}).get("value"),
        "notes": power.get("notes", []), "hold_count": len(cells), "hold": hold, "workload": workload(power),
    }


def workload(power):
    for item in power.get("items", []):
        match = TOTAL_ITEM.search(item.get("text", "")) if item.get("name") == "total" else None
        if match:
            return match.groups()
    return ("-", "-", "-")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule, *[line(row) for row in rows], rule]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False)


def section(title):
    return ["", title, "=" * len(title), ""]


def milliwatts(value):
    return f"{value:.4f}" if is_number(value) else "-"


def write_report(results, arguments):
    name = os.path.basename(arguments.output)
    state = work_tree_state(arguments.output)
    rule = ".. " + "=" * 75
    text = [rule, f".. {name}    Generated power report of the sign-off runs", rule, ""]
    text += textwrap.wrap(
        f"Generated by ``{arguments.command}`` (scripts/power_report.py) at {state}, from these sign-off runs "
        "and layouts (DEF md5):", width=78, initial_indent=".. ", subsequent_indent="   ", break_on_hyphens=False)
    for result in results:
        text += [f"   {result['level']} run {result['folder']}",
                 f"   {result['level']} DEF {result['layout']} {result['md5']}"]
    text += ["   Run the target again rather than edit this file.", ""]

    text += ["==========================", "Power of the sign-off runs", "==========================", ""]
    levels = ", ".join(f"``{result['level']}``" for result in results)
    text += paragraph(
        f"The power of {levels} is taken from the power check of sign-off, which measures the final netlist "
        "with its extracted parasitics on a simulated workload at the signed-off period. Nothing is measured "
        "again here. The hold cells are those of the hold-buffer report, and their power is summed from the run's "
        f"per-instance figures. The report was generated by ``{arguments.command}`` at {state}.")
    text += ["", "The runs and layouts that were read are listed below.", ""]
    text += rst_table("sources", ("configuration", "run", "verdict", "power check", "DEF", "md5"),
                      [(result["level"], result["folder"], result["verdict"], result["status"], result["layout"],
                        result["md5"]) for result in results])

    text += section("1. Power by configuration")
    text += paragraph("The power of each configuration is given below with the workload, mode and corner that "
                      "it was measured on.")
    text += [""]
    text += rst_table("power of the workload",
                      ("configuration", "power (mW)", "workload", "mode", "corner", "length (ns)", "energy (nJ)"),
                      [(result["level"], milliwatts(result["total"]), *result["workload"],
                        f"{result['workload_ns']:.1f}" if is_number(result["workload_ns"]) else "-",
                        f"{result['energy_nj']:.3f}" if is_number(result["energy_nj"]) else "-")
                       for result in results])

    text += section("2. Power by kind")
    text += paragraph(
        "Sign-off splits the power of the cells that Liberty describes into internal, switching and leakage "
        "power. The power it puts on macros from a hardened block's own run or from power.macro_mw of the "
        "configuration is not split, and is listed as macro additions. Internal, switching and leakage power "
        "and the additions must add up to the total within 1%.")
    text += [""]
    text += rst_table("power by kind (mW)", ("configuration", *KINDS, "additions", "sum", "total"),
                      [(result["level"], *[milliwatts(result["kinds"][kind]) for kind in KINDS],
                        milliwatts(sum(line["total_mw"] for line in result["additions"])),
                        milliwatts(result["kind_sum"]), milliwatts(result["total"])) for result in results])
    additions = [(result["level"], line) for result in results for line in result["additions"]]
    if additions:
        text += ["", "The macro additions are listed below.", ""]
        text += rst_table("macro additions", ("configuration", "macro", "source", "copies", "each (mW)", "total (mW)"),
                          [(level, line["master"], line["source"], line["copies"], milliwatts(line["each_mw"]),
                            milliwatts(line["total_mw"])) for level, line in additions])

    groups = []
    for result in results:
        groups += [group for group in result["groups"] if group not in groups]
    text += section("3. Power by group of cells")
    text += paragraph(
        "Sign-off also divides the power by group of cells, with each instance in one group and the macro "
        "additions in the macro group. The groups must add up to the total within 1%.")
    text += [""]
    text += rst_table("power by group (mW)", ("configuration", *groups, "sum", "total"),
                      [(result["level"], *[milliwatts(result["groups"].get(group)) for group in groups],
                        milliwatts(result["group_sum"]), milliwatts(result["total"])) for result in results])

    text += section("4. Hold cells")
    text += paragraph(
        "Hold cells are the instances that hold repair names ``holdN`` and every delay cell (``HB*``) in the "
        "level's own DEF. The hold cells inside a placed partition belong to the partition's DEF, so each level "
        "lists only its own. Their power and its share of the level's total are given below.")
    text += [""]
    text += rst_table("power of the hold cells",
                      ("configuration", "cells", *[f"{kind} (mW)" for kind in KINDS], "total (mW)", "share"),
                      [(result["level"], f"{result['hold_count']:,}",
                        *[milliwatts(result["hold"][kind]) for kind in KINDS], milliwatts(result["hold"]["total"]),
                        f"{100 * result['hold']['total'] / result['total']:.2f}%") for result in results])

    noted = [(result["level"], note) for result in results for note in result["notes"]]
    if noted:
        text += section("5. Notes of the power check")
        text += ["The power check of sign-off left these notes:", ""]
        for level, note in noted:
            text += textwrap.wrap(f"{level}: {note}", width=78, initial_indent="* ", subsequent_indent="  ",
                                  break_on_hyphens=False)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    arguments = parse_arguments()
    try:
        runs = pairs(arguments.run, "DIR")
        layouts = pairs(arguments.layouts, "DEF")
        if runs.keys() != layouts.keys():
            raise ReportError("every level needs both --run and --def")
    except ReportError as error:
        print(f"FAIL power_report: {error}")
        return 1

    results = []
    failed = False
    for level, folder in runs.items():
        try:
            results.append(measure(level, folder, layouts[level]))
        except ReportError as error:
            print(f"FAIL power_report {level}: {error}")
            failed = True
            continue
        result = results[-1]
        print(f"{level:<11} {result['total']:9.3f} mW, {result['hold_count']:5d} hold cells "
              f"{result['hold']['total']:7.3f} mW ({100 * result['hold']['total'] / result['total']:.2f}%)")

    # A level that can't be read leaves no report at all
    if failed:
        return 1
    write_report(results, arguments)
    print(f"PASS power_report: {arguments.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
