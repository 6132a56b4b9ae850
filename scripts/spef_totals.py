#!/usr/bin/env python3
# ============================================================================
# spef_totals.py    Total capacitance and resistance of two extractions
# ============================================================================
#
# Reads two SPEF files of one layout, the flow's and sign-off's, and gives
# for the nets that both hold the total capacitance (the *D_NET total) and
# the sum of the *RES section's resistors, each in the file's own units
# scaled to pF and kohm. A file without a header unit, without nets, or
# with a line in a net that cannot be read fails the script.

import argparse
import re
import sys

SCALE_C = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
SCALE_R = {"OHM": 1e-3, "KOHM": 1.0}


class SpefError(Exception):
    pass


def read_spef(path):
    c_scale = r_scale = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_scale = float(words[1]) * SCALE_C[words[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * SCALE_R[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and re.match(r"^\*\d+$", key):
                names[key] = words[1]
            elif key == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise SpefError(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                name = names.get(words[1], words[1])
                net = [float(words[2]) * c_scale, 0.0]
                nets[name] = net
                section = "net"
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net = None
                section = None
            elif section == "res":
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: resistor line not read: {line.strip()}")
                net[1] += float(words[3]) * r_scale
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the layout, for the result lines")
    parser.add_argument("flow", help="the flow's extraction")
    parser.add_argument("signoff", help="sign-off's extraction")
    args = parser.parse_args()
    try:
        flow = read_spef(args.flow)
        signoff = read_spef(args.signoff)
    except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spef_totals {args.name}: {error}")
        return 1
    common = sorted(set(flow) & set(signoff))
    if not common:
        print(f"FAIL spef_totals {args.name}: no net in both files")
        return 1
    flow_c = sum(flow[name][0] for name in common)
    signoff_c = sum(signoff[name][0] for name in common)
    flow_r = sum(flow[name][1] for name in common)
    signoff_r = sum(signoff[name][1] for name in common)
    print(f"{args.name}: nets flow {len(flow)}, sign-off {len(signoff)}, both {len(common)}")
    print(f"{args.name}: capacitance flow {flow_c:.3f} pF, sign-off {signoff_c:.3f} pF, "
          f"flow {100 * (flow_c / signoff_c - 1):+.1f}%")
    print(f"{args.name}: resistance flow {flow_r:.1f} kohm, sign-off {signoff_r:.1f} kohm, "
          f"flow {100 * (flow_r / signoff_r - 1):+.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
