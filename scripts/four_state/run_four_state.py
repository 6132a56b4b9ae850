#!/usr/bin/env python3
# ============================================================================
# run_four_state.py    Four-state simulation of fec_rx from unknown
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "fec_rx_four_state_tb.sv"
TOP = "fec_rx_four_state_tb"
TIME_LIMIT_S = 1800


def fail(message):
    print(f"FAIL four_state: {message}")
    return 1


def source_files(replacements):
    """RTL of fec_rx, then the bench's models, then this bench."""
    design = json.loads((ROOT / "designs" / "fec_rx.json").read_text())
    models = [name for name in design["bench"]["files"] if name.startswith("tb/models/")]
    files = []
    for name in design["files"] + models:
        path = replacements.pop(name, ROOT / name)
        files.append(Path(path).resolve())
    if replacements:
        raise ValueError(f"replaced files not among the sources: {sorted(replacements)}")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise ValueError(f"missing sources: {missing}")
    return files + [BENCH]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the source FILE")
    options = parser.parse_args()

    template = os.environ.get("FOUR_STATE_SIM")
    if not template:
        return fail("FOUR_STATE_SIM is not set (tools/tools.mk exports it)")

    replacements = {}
    for item in options.replace:
        original, _, copy = item.partition("=")
        replacements[original] = copy
    try:
        files = source_files(replacements)
    except (ValueError, KeyError, OSError) as error:
        return fail(str(error))
    for original, copy in (item.partition("=")[::2] for item in options.replace):
        print(f"source {original} replaced by {copy}")

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "sources.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log = work / "four_state.log"

    command = shlex.split(template.format(files=file_list, top=TOP, seed=options.seed))
    print("run:", " ".join(command))
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S, cwd=work)
    except subprocess.TimeoutExpired:
        return fail(f"no end after {TIME_LIMIT_S} s, see {log}")
    except OSError as error:
        return fail(f"could not start the simulator: {error}")

    text = log.read_text(errors="replace")
    table = re.search(r"^\s*output\s+checked\s+unknown$.*?^\s*ring messages out\s+\d+$", text, re.M | re.S)
    for line in text.splitlines():
        if line.startswith(("UNKNOWN", "traffic after")):
            print(line)
    if table:
        print()
        print(table.group(0))
        print()
    verdicts = re.findall(r"^(PASS|FAIL) four_state.*$", text, re.M)
    passed = re.search(r"^PASS four_state.*$", text, re.M)

    if result.returncode != 0:
        return fail(f"simulator exit status {result.returncode}, see {log}")
    if not table or len(verdicts) != 1 or not passed:
        return fail(f"no complete result in {log}")
    print(passed.group(0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
