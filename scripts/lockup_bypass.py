#!/usr/bin/env python3
# ============================================================================
# lockup_bypass.py    Layout copy with one lockup latch made a buffer
# ============================================================================

"""Turn one lockup latch of a routed netlist and its SPEF into a buffer, so
that the chain hop behind it launches on the rising edge, as a chain
stitched without that latch would."""

import re
import sys

BUFFER = "BUFx2_ASAP7_75t_L"
PIN_MAP = {"D": "A", "Q": "Y"}


def fail(message):
    print(f"FAIL lockup_bypass: {message}")
    sys.exit(1)


def bypass_netlist(text, latch):
    pattern = re.compile(
        r"(\n\s*)(DLLx\d_ASAP7_75t_\w+)\s+" + re.escape(latch)
        + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if match is None:
        fail(f"no lockup latch {latch} in the netlist")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    if set(pins) != {"CLK", "D", "Q"}:
        fail(f"{latch} has pins {sorted(pins)}")
    cell = f"{match.group(1)}{BUFFER} {latch} (.A({pins['D']}),\n    .Y({pins['Q']}));"
    return text[:match.start()] + cell + text[match.end():], match.group(2)


def bypass_spef(text, latch, master):
    found = re.search(r"^\*(\d+) " + re.escape(latch) + r"$", text, re.M)
    if found is None:
        fail(f"no {latch} in the SPEF name map")
    index = found.group(1)
    lines = []
    for line in text.split("\n"):
        if f"*{index}:CLK" in line:
            continue
        for old, new in PIN_MAP.items():
            line = line.replace(f"*{index}:{old} ", f"*{index}:{new} ")
            if line.endswith(f"*{index}:{old}"):
                line = line[: -len(old)] + new
        lines.append(line.replace(f"*D {master}", f"*D {BUFFER}"))
    return "\n".join(lines)


def main():
    if len(sys.argv) != 6:
        fail("usage: lockup_bypass.py LATCH NETLIST SPEF NETLIST_OUT SPEF_OUT")
    latch, netlist, spef, netlist_out, spef_out = sys.argv[1:]
    with open(netlist) as source:
        text, master = bypass_netlist(source.read(), latch)
    with open(netlist_out, "w") as target:
        target.write(text)
    with open(spef) as source:
        text = bypass_spef(source.read(), latch, master)
    with open(spef_out, "w") as target:
        target.write(text)
    print(f"{latch}: {master} replaced by {BUFFER}")


if __name__ == "__main__":
    main()
