#!/usr/bin/env python3
# ============================================================================
# outline_measures.py    Band area and edge pin pitches of the strip
# ============================================================================

import argparse
import re
import sys

# Pin shape coordinates turn with the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def fail(message):
    sys.exit(f"FAIL outline_measures: {message}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        fail(f"no {name} section in {path}")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if design is None or units is None or die is None:
        fail(f"no DESIGN, UNITS or rectangular DIEAREA in {path}")
    scale = float(units.group(1))
    layout = {
        "path": path,
        "design": design.group(1),
        "die": [int(value) / scale for value in die.groups()],
        "components": [],
        "pins": [],
    }

    for words in section(text, "COMPONENTS", path):
        if words[0] != "-" or len(words) < 3:
            fail(f"unreadable component in {path}: {' '.join(words[:6])}")
        place = next((i for i, word in enumerate(words) if word in PLACEMENTS), None)
        if place is None:
            continue
        try:
            x, y = int(words[place + 2]) / scale, int(words[place + 3]) / scale
            layout["components"].append((words[1], words[2], x, y, words[place + 5]))
        except (ValueError, IndexError):
            fail(f"unreadable placement of {words[1]} in {path}")

    for words in section(text, "PINS", path):
        if words[0] != "-" or len(words) < 2:
            fail(f"unreadable pin in {path}: {' '.join(words[:6])}")
        use = words[words.index("USE") + 1] if "USE" in words[:-1] else "SIGNAL"
        if "SPECIAL" in words or use in ("POWER", "GROUND"):
            continue
        layout["pins"].append(pin_boxes(words, scale, path))

    return layout


def pin_boxes(words, scale, path):
    try:
        return words[1], port_boxes(words, scale, path)
    except (ValueError, IndexError):
        fail(f"unreadable pin {words[1]} in {path}")


def port_boxes(words, scale, path):
    """Absolute boxes of the shapes of every placed port of a pin."""
    name = words[1]
    ports, shapes = [], []
    i = 0
    while i < len(words):
        if words[i] == "PORT":
            if shapes:
                fail(f"pin {name} in {path} has a port without a placement")
        elif words[i] == "LAYER":
            at = words.index("(", i)
            shapes.append([int(word) / scale for word in (words[at + 1], words[at + 2],
                                                          words[at + 5], words[at + 6])])
            i = at + 7
            continue
        elif words[i] in PLACEMENTS and words[i - 1] == "+":
            x, y = int(words[i + 2]) / scale, int(words[i + 3]) / scale
            turn = ORIENTATIONS.get(words[i + 5])
            if turn is None or not shapes:
                fail(f"pin {name} in {path} has no shape or an unknown orientation")
            for x1, y1, x2, y2 in shapes:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                ports.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            shapes = []
            i += 6
            continue
        i += 1
    if shapes or not ports:
        fail(f"pin {name} in {path} is not placed")
    return ports


def lef_size(path, master):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^MACRO {re.escape(master)}\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
    if match is None:
        fail(f"no SIZE of {master} in {path}")
    return float(match.group(1)), float(match.group(2))


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def edge_pins(layout, edge):
    """Centres along the edge of the pins whose shapes touch it."""
    x_low, y_low, x_high, y_high = layout["die"]
    touches = {
        "north": lambda box: abs(box[3] - y_high) < 1e-6,
        "south": lambda box: abs(box[1] - y_low) < 1e-6,
    }[edge]
    centres = []
    for name, ports in layout["pins"]:
        box = next((box for box in ports if touches(box)), None)
        if box is not None:
            centres.append(((box[0] + box[2]) / 2, name))
    if not centres:
        fail(f"no pin on the {edge} edge of {layout['path']}")
    return sorted(centres)


def spacing(centres):
    positions = [x for x, _ in centres]
    span = positions[-1] - positions[0]
    pitch = span / (len(positions) - 1) if len(positions) > 1 else 0.0
    gaps = [b - a for a, b in zip(positions, positions[1:])] or [0.0]
    return len(positions), positions[0], positions[-1], span, pitch, min(gaps), max(gaps)


def show(label, value, unit=""):
    print(f"{label:48s} {value:>18} {unit}")


def show_pins(label, centres):
    count, first, last, span, pitch, least, most = spacing(centres)
    show(f"{label} pins", count)
    show(f"{label} first and last centre", f"{first:.3f} {last:.3f}", "um")
    show(f"{label} span", f"{span:.3f}", "um")
    show(f"{label} pitch, span / (pins - 1)", f"{pitch:.4f}", "um")
    show(f"{label} least and most centre spacing", f"{least:.3f} {most:.3f}", "um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--strip", required=True, help="final DEF of the strip")
    parser.add_argument("--lane", required=True, help="final DEF of the lane partition")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="fakeregfile_64x64")
    args = parser.parse_args()

    strip = read_def(args.strip)
    lane = read_def(args.lane)
    sram_width, sram_height = lef_size(args.sram_lef, args.sram)

    # Outline
    x_low, y_low, x_high, y_high = strip["die"]
    die_width, die_height = x_high - x_low, y_high - y_low
    print(f"strip {strip['design']} from {args.strip}, partition {lane['design']} from {args.lane}")
    show("die", f"{die_width:.3f} x {die_height:.3f}", "um")

    # Partition row
    lane_width = lane["die"][2] - lane["die"][0]
    lane_height = lane["die"][3] - lane["die"][1]
    partitions = sorted((x, name, placed_box(x, y, orient, lane_width, lane_height))
                        for name, master, x, y, orient in strip["components"]
                        if master == lane["design"])
    if not partitions:
        fail(f"no instance of {lane['design']} in {args.strip}")
    row_top = max(box[3] for _, _, box in partitions)
    show("partitions", len(partitions))
    show("partition outline", f"{lane_width:.3f} x {lane_height:.3f}", "um")
    show("top of the partition row", f"{row_top:.3f}", "um")

    # Band and SRAMs
    band_height = y_high - row_top
    band_area = die_width * band_height
    srams = [placed_box(x, y, orient, sram_width, sram_height)
             for name, master, x, y, orient in strip["components"] if master == args.sram]
    if not srams:
        fail(f"no instance of {args.sram} in {args.strip}")
    outside = [box for box in srams if box[1] < row_top or box[3] > y_high or box[0] < x_low or box[2] > x_high]
    if outside:
        fail(f"{len(outside)} SRAMs lie outside the band above the partition row")
    sram_area = len(srams) * sram_width * sram_height
    show("band, die width x height above the row", f"{die_width:.3f} x {band_height:.3f}", "um")
    show("band area", f"{band_area:.1f}", "um2")
    show("SRAMs", len(srams))
    show("SRAM outline", f"{sram_width:.3f} x {sram_height:.3f}", "um")
    show("SRAM area", f"{sram_area:.1f}", "um2")
    show("band area left beside the SRAMs", f"{band_area - sram_area:.1f}", "um2")
    show("SRAM row, bottom and top", f"{min(box[1] for box in srams):.3f} {max(box[3] for box in srams):.3f}", "um")
    show("height above the SRAM row", f"{y_high - max(box[3] for box in srams):.3f}", "um")

    # North edge
    show_pins("north", edge_pins(strip, "north"))

    # South edge, each pin with the partition nearest to it
    south = edge_pins(strip, "south")
    by_lane = {name: [] for _, name, _ in partitions}
    for centre, pin in south:
        nearest = min(partitions, key=lambda part: max(part[2][0] - centre, centre - part[2][2], 0.0))
        by_lane[nearest[1]].append((centre, pin))
    show("south pins of the strip", len(south))
    for _, name, box in partitions:
        if not by_lane[name]:
            fail(f"no south pin under {name}")
        show_pins(f"south, under {name}", by_lane[name])

    # Partition's own south edge
    show_pins(f"south of {lane['design']}", edge_pins(lane, "south"))


if __name__ == "__main__":
    main()
