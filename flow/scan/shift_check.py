#!/usr/bin/env python3
# ============================================================================
# shift_check.py    Shift simulation of every scan chain
# ============================================================================
"""Usage: shift_check.py LEVEL NETLIST CHAINS WORKDIR

Simulates the stitched netlist in shift mode, every clock pin on one tester
clock, and shifts a random pattern through every chain that
scan_chains.rpt (CHAINS) lists. A chain passes when its scan output repeats
its input, delayed by exactly as many cycles as the chain has flops and
inverted once for each flop. Exit 0 only when all pass.

The tools come from two command templates in the environment, set by
tools/tools.mk: SHIFT_MODELS writes the cell models of one Liberty file
({lib}) to {output}, and SHIFT_SIM runs the testbench from a file list
({files}) with its top ({top}) in the work folder.
"""

import os
import random
import re
import shlex
import subprocess
import sys

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
FLAVOURS = ["LVT", "SLVT"]
PATTERN_SEED = 20261

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LEVELS = {
    "fec_lane": {
        "clocks": ["lane_clk", "core_clk", "ring_clk"],
        "resets": ["lane_rst_n"],
        "scan_width": 12,
        "boxes": [],
    },
    "fec_rx": {
        "clocks": ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "core_clk", "ring_clk"],
        "resets": ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "core_rst_n", "ring_rst_n"],
        "scan_width": 64,
        "boxes": ["rtl/fec_lane.sv", "tb/models/fakeregfile_64x64.sv"],
    },
}


def template(variable, **fields):
    if not os.environ.get(variable):
        raise SystemExit("shift_check: %s is not set; tools/tools.mk gives it" % variable)
    return [word.format(**fields) for word in shlex.split(os.environ[variable])]


def run(command, log, folder=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    if status != 0:
        with open(log) as handle:
            sys.stderr.write(handle.read()[-3000:])
        raise SystemExit("shift_check: %s failed, see %s" % (command[0], log))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(work):
    """Models from the Liberty functions, with one time unit from clock to
    output so that a lockup latch opening on the capturing edge hands over
    the old bit, as the hardware does."""
    parts = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            names = [name for name in os.listdir(LIB_DIR)
                     if name.startswith("asap7sc7p5t_%s_%s_SS_nldm" % (group, flavour))]
            if len(names) != 1:
                raise SystemExit("shift_check: no single %s %s SS library" % (group, flavour))
            output = os.path.join(work, "models_%s_%s.v" % (group, flavour))
            command = template("SHIFT_MODELS", lib=os.path.join(LIB_DIR, names[0]), output=output)
            run(command, output + ".log")
            with open(output) as handle:
                parts.append(handle.read())

    modules = re.split(r"(?=^module )", "".join(parts), flags=re.M)
    kept = []
    for module in modules:
        if "always" in module:
            module = re.sub(r"^(\s*assign)(\s+Q\w*\s*=\s*IQ\w*;)", r"\1 #1\2", module, flags=re.M)
        kept.append(module)
    models = os.path.join(work, "cells.v")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "".join(kept))
    return models


# ----------------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------------

def stub(source, work):
    """A module with the ports of an ANSI header and every output at 0."""
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, flags=re.S | re.M)
    name, ports = header.group(1), header.group(2)
    lines = ["module %s (" % name]
    declarations = []
    outputs = []
    for port in re.finditer(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", ports):
        direction, width, port_name = port.groups()
        declarations.append("  %s %s%s" % (direction, (width + " ") if width else "", port_name))
        if direction == "output":
            outputs.append(port_name)
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port_name in outputs:
        lines.append("  assign %s = '0;" % port_name)
    lines.append("endmodule")
    path = os.path.join(work, "stub_%s.v" % name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, flags=re.S | re.M).group(1)
    found = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", module, flags=re.M):
        direction, _, high, low, names = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(","):
            found[name.strip().lstrip("\\")] = (direction, width)
    return found


def testbench(level, top_ports, cycles, work):
    plan = LEVELS[level]
    lines = ["`timescale 1ns/1ps", "module shift_tb;", "  reg clk = 1'b0;"]
    for name, (direction, width) in sorted(top_ports.items()):
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        lines.append("  %s %s%s;" % ("reg" if direction == "input" else "wire", vector, name))
    lines.append("  %s dut (%s);" % (level, ", ".join(".%s(%s)" % (name, name) for name in sorted(top_ports))))

    for clock in plan["clocks"]:
        lines.append("  always @(*) %s = clk;" % clock)

    # Tester pattern, one random bit a chain and cycle
    random.seed(PATTERN_SEED)
    width = plan["scan_width"]
    pattern = [random.getrandbits(width) for _ in range(cycles)]
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        handle.write("\n".join("%x" % word for word in pattern) + "\n")
    lines.append("  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1))
    lines.append("  integer cycle, out;")
    lines.append("  initial begin")
    lines.append("    $readmemh(\"pattern.hex\", pattern);")
    lines.append("    out = $fopen(\"scan_out.txt\", \"w\");")
    for name, (direction, _) in sorted(top_ports.items()):
        if direction != "input" or name in plan["clocks"]:
            continue
        value = "1'b1" if name in plan["resets"] + ["scan_enable", "test_mode"] else "'0"
        lines.append("    %s = %s;" % (name, value))
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #5 clk = 1'b1;")
    lines.append("      #4 $fdisplay(out, \"%b\", scan_out);")
    lines.append("      #1 clk = 1'b0;")
    lines.append("      #10;")
    lines.append("    end")
    lines.append("    $fclose(out);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return pattern


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chains[int(fields[0])] = int(fields[1])
    if not chains:
        raise SystemExit("shift_check: no chain in %s" % path)
    return chains


def measured_delay(sent, seen, longest):
    """Every delay at which each seen bit is the sent bit, with whether it
    is inverted. A chain that works has exactly one."""
    found = []
    for delay in range(1, longest + 1):
        for invert in (0, 1):
            window = range(delay, len(seen))
            if all(seen[t] is not None and seen[t] == (sent[t - delay + 1] ^ invert) for t in window):
                found.append((delay, invert))
    return found


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    level, netlist, chain_report, work = sys.argv[1:5]
    if level not in LEVELS:
        raise SystemExit("shift_check: unknown level %s" % level)
    netlist = os.path.realpath(netlist)
    os.makedirs(work, exist_ok=True)
    work = os.path.realpath(work)

    chains = read_chains(chain_report)
    longest = max(chains.values())
    cycles = 2 * longest + 64

    top_ports = ports(netlist, level)
    pattern = testbench(level, top_ports, cycles, work)
    sources = [cell_models(work), os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_L.sv")]
    sources += [stub(box, work) for box in LEVELS[level]["boxes"]]

    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([os.path.join(work, "shift_tb.v"), netlist] + sources) + "\n")
    run(template("SHIFT_SIM", files=files, top="shift_tb"), os.path.join(work, "simulation.log"), work)

    with open(os.path.join(work, "scan_out.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise SystemExit("shift_check: %d samples for %d cycles" % (len(samples), cycles))

    failed = 0
    report = []
    for chain, flops in sorted(chains.items()):
        sent = [(word >> chain) & 1 for word in pattern]
        seen = []
        for sample in samples:
            bit = sample[-1 - chain]
            seen.append(int(bit) if bit in "01" else None)
        found = measured_delay(sent, seen, 2 * longest)
        expected = (flops, flops % 2)
        status = "pass" if found == [expected] else "FAIL"
        if status != "pass":
            failed += 1
        shown = ", ".join("%d%s" % (delay, " inverted" if invert else "") for delay, invert in found) or "none"
        report.append("chain %-3d flops %-4d shift delay %-16s %s" % (chain, flops, shown, status))

    with open(os.path.join(work, "shift_check.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("%d passed, %d failed" % (len(chains) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
