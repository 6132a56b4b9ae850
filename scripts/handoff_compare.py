#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py    Hand-off timing sessions against the sign-off run
# ============================================================================

import argparse
import json
import os
import re
import statistics
import sys

CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = {("max", "setup"): "setup", ("max", "latch setup"): "setup", ("max", "output setup"): "output_setup",
         ("max", "recovery"): "recovery", ("min", "hold"): "hold", ("min", "output hold"): "output_hold",
         ("min", "removal"): "removal"}
SHOWN = ("setup", "hold", "output_setup", "output_hold")


# An endpoint reached in several path groups is listed once for each
def keep(slacks, pin, slack):
    slacks[pin] = min(slack, slacks.get(pin, slack))


def handoff_endpoints(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            side, role, slack, pin = line.rstrip("\n").split("\t")
            keep(found.setdefault(KINDS[(side, role)], {}), pin, float(slack))
    return found


def signoff_endpoints(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = KINDS.get((fields[1], fields[2]))
            if kind is None:
                raise SystemExit(f"FAIL handoff_compare: unknown check {fields[2]} in {path}")
            keep(found.setdefault(kind, {}), fields[5], 1000 * float(fields[4]))
    return found


def signoff_items(path):
    with open(path) as stream:
        report = json.load(stream)
    items = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", item["text"])
        if match:
            items[item["name"]] = 1000 * float(match.group(1))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the hand-off timing sessions")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--details", type=int, default=3)
    args = parser.parse_args()

    report = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report):
        sys.exit(f"FAIL handoff_compare {args.level}: no sign-off report at {report}")
    items = signoff_items(report)

    order = list(CODES)
    sessions = sorted((name for name in os.listdir(args.sessions)
                       if re.fullmatch(r"endpoints\.\w+\.\w+\.(slow|typical|fast)\.tsv", name)),
                      key=lambda name: (name.split(".")[1:3], order.index(name.split(".")[3])))
    if not sessions:
        sys.exit(f"FAIL handoff_compare {args.level}: no session results in {args.sessions}")

    print(f"{'level':<8} {'mode':<6} {'lane':<5} {'corner':<7} {'check':<13} {'handoff':>9} {'signoff':>9} "
          f"{'diff':>7} {'median':>7} {'spread':>7}  worst endpoint")
    faults = []
    notes = []
    for name in sessions:
        _, mode, model, corner, _ = name.split(".")
        code = CODES[corner]
        lane = model if args.level == "fec_rx" else "-"
        ours = handoff_endpoints(os.path.join(args.sessions, name))
        tsv = os.path.join(args.signoff, "timing", mode, code, "sta.tsv")
        if not os.path.isfile(tsv):
            faults.append(f"no sign-off endpoints at {tsv}")
            continue
        theirs = signoff_endpoints(tsv)
        for kind in SHOWN:
            mine = ours.get(kind, {})
            other = theirs.get(kind, {})
            item = items.get(f"{kind}/{mode}/{code}")
            if not mine or item is None:
                faults.append(f"{mode} {corner} {kind}: {'no sign-off item' if item is None else 'no endpoint'}")
                continue
            worst_pin = min(mine, key=mine.get)
            shared = [mine[pin] - other[pin] for pin in mine if pin in other]
            median = statistics.median(shared) if shared else float("nan")
            spread = max(abs(value - median) for value in shared) if shared else float("nan")
            print(f"{args.level:<8} {mode:<6} {lane:<5} {corner:<7} {kind:<13} {mine[worst_pin]:>9.1f} {item:>9.1f} "
                  f"{mine[worst_pin] - item:>7.1f} {median:>7.1f} {spread:>7.1f}  {worst_pin}")

            # The endpoints whose slack moved most against the median shift
            only_mine = len(set(mine) - set(other))
            only_other = len(set(other) - set(mine))
            if only_mine or only_other:
                notes.append(f"{mode} {lane} {corner} {kind}: {only_mine} endpoints in the hand-off session alone, "
                             f"{only_other} in sign-off alone")
            moved = sorted(((mine[pin] - other[pin] - median, pin) for pin in mine if pin in other),
                           key=lambda pair: -abs(pair[0]))
            for delta, pin in moved[:args.details]:
                notes.append(f"{mode} {lane} {corner} {kind}: {pin} hand-off {mine[pin]:.1f}, sign-off "
                             f"{other[pin]:.1f}, {delta:+.1f} against the median")
            signoff_worst = min(other, key=other.get) if other else None
            if signoff_worst and signoff_worst != worst_pin:
                notes.append(f"{mode} {lane} {corner} {kind}: sign-off's worst {signoff_worst} reads "
                             f"{mine.get(signoff_worst, float('nan')):.1f} here")

    print()
    print("diff is the hand-off figure less sign-off's item; median and spread are those of the")
    print("endpoint-by-endpoint differences, the spread counted from the median")
    print()
    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL handoff_compare {args.level}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS handoff_compare {args.level}: {len(sessions)} sessions set beside sign-off")


if __name__ == "__main__":
    main()
