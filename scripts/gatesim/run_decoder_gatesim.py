#!/usr/bin/env python3
# ============================================================================
# run_decoder_gatesim.py    Decoder testbench on RTL or a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "fec_decoder_tb.sv"
TOP = "fec_decoder_tb"
TIME_LIMIT_S = 1800

RTL = ["fec_gf_pkg.sv", "fec_syndrome_sum.sv", "fec_gf_multiplier.sv",
       "fec_gf_inverter.sv", "fec_decoder_position.sv", "fec_decoder.sv"]

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

UDP_FLOP = re.compile(r"^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);$", re.M)
UDP_FLOP_CHECK = re.compile(r"^\s*altos_dff_err \(xcr_0, \w+, \w+\);\n", re.M)


def fail(message):
    print(f"FAIL gatesim: {message}")
    return 1


# ============================================================================
# Kit cell models
# ============================================================================

def kit_models(work, keep_udp):
    """Copies of the kit's RVT models renamed to the LVT and SLVT cells."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    replaced = 0
    for name in KIT_MODELS:
        text = (platform / "verilog" / "stdcell" / name).read_text()

        # Verilator 5.046 turns each edge row of a sequential UDP into a
        # blocking assignment, so a flop's new value reaches the next flop
        # within the same edge. The kit's altos_dff flops are therefore
        # given a nonblocking edge block unless the UDP is asked for.
        if not keep_udp:
            text, count = UDP_FLOP.subn(
                r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;",
                text)
            text = UDP_FLOP_CHECK.sub("", text)
            replaced += count

        for code in ("L", "SL"):
            copy = folder / name.replace("_RVT_", f"_{code}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{code}", text))
            copies.append(copy)
    if not keep_udp:
        print(f"kit models: {replaced} UDP flops given an edge block")
    return copies


# ============================================================================
# Simulators
# ============================================================================

def verilator(work, files, threads):
    build = work / "verilator"
    compile_command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
                       "--top-module", TOP, "-Mdir", str(build)] + [str(path) for path in files]
    return [compile_command, [str(build / f"V{TOP}"), "+vectors=vectors.hex"]]


def icarus(work, files, threads):
    image = work / "icarus.vvp"
    compile_command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)] + [str(path) for path in files]
    return [compile_command, ["vvp", "-n", str(image), "+vectors=vectors.hex"]]


def template(work, files, threads):
    pattern = os.environ.get("GATE_SIM")
    if not pattern:
        raise ValueError("GATE_SIM is not set")
    file_list = work / "sources.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    return [shlex.split(pattern.format(files=file_list, top=TOP) + " +vectors=vectors.hex")]


SIMULATORS = {"verilator": verilator, "icarus": icarus, "template": template}


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder for vectors, builds and logs")
    parser.add_argument("--netlist", help="gate-level netlist of fec_decoder, else the RTL")
    parser.add_argument("--cells", nargs="*", default=[], help="cell model files")
    parser.add_argument("--kit-cells", action="store_true", help="use the kit's Verilog cell models")
    parser.add_argument("--keep-udp", action="store_true", help="leave the kit's flop UDPs in place")
    parser.add_argument("--simulator", choices=sorted(SIMULATORS), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{options.simulator}.log"

    vectors = subprocess.run([sys.executable, str(HERE / "decoder_vectors.py"), str(work / "vectors.hex")],
                             capture_output=True, text=True)
    if vectors.returncode:
        return fail(f"no vectors: {vectors.stdout}{vectors.stderr}")
    print(vectors.stdout.strip())

    if options.netlist:
        design = [Path(options.netlist).resolve()] + [Path(path).resolve() for path in options.cells]
        if options.kit_cells:
            design += kit_models(work, options.keep_udp)
    else:
        design = [ROOT / "rtl" / name for name in RTL]
    missing = [str(path) for path in design if not path.exists()]
    if missing:
        return fail(f"missing sources: {missing}")

    try:
        commands = SIMULATORS[options.simulator](work, design + [BENCH], options.threads)
    except ValueError as error:
        return fail(str(error))

    with open(log, "w") as output:
        for command in commands:
            print("run:", " ".join(command[:8]), "..." if len(command) > 8 else "")
            output.write("run: " + " ".join(command) + "\n")
            output.flush()
            try:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        cwd=work, timeout=TIME_LIMIT_S)
            except subprocess.TimeoutExpired:
                return fail(f"no end after {TIME_LIMIT_S} s, see {log}")
            except OSError as error:
                return fail(f"could not start {command[0]}: {error}")
            if result.returncode:
                return fail(f"{command[0]} ended with {result.returncode}, see {log}")

    lines = log.read_text().splitlines()
    summary = next((line for line in lines if line.startswith("checked ")), "no summary")
    if "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        print(f"PASS gatesim: {summary}")
        return 0
    return fail(f"{summary}, see {log}")


if __name__ == "__main__":
    sys.exit(main())
