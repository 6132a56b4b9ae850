#!/usr/bin/env python3
# ============================================================================
# layout_image.py    Routed top with its cells coloured by unit
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------

# Legend order, display name and colour
GROUPS = [
    ("ports",    "port buffers",   "#5ff5f0"),
    ("deskew",   "deskew",         "#ffe14d"),
    ("decoder",  "decoder",        "#ff8c1a"),
    ("slices",   "slices",         "#2f74f0"),
    ("ring",     "ring",           "#c56cf0"),
    ("clock",    "clock tree",     "#ff3b3b"),
    ("hold",     "hold buffers",   "#ff9ecf"),
    ("repair",   "repair buffers", "#5ee05e"),
    ("other",    "other logic",    "#9a9a9a"),
]
NEW_GROUP = ("new", "cells of the ECO", "#ffffff")

# Units of the top by instance prefix, first match wins
UNITS = [
    (r"u_deskew",               "deskew"),
    (r"u_decoder",              "decoder"),
    (r"u_slice\d+",             "slices"),
    (r"u_ring",                 "ring"),
    (r"u_broadcast_(west|east)", "other"),
    (r"u_stream",               "other"),
    (r"u_core_reset",           "other"),
]

# Cells added by the flow, by name
ADDED = [
    (r"(input|output)\d+$", "ports"),
    (r"clkbuf_",            "clock"),
    (r"u_lane\d_clock\d*$", "clock"),
    (r".*_write_inverter$", "clock"),
    (r"hold\d+$",           "hold"),
    (r"(rebuffer|load_slew|split|wire)\d+$", "repair"),
    (r"scan_lockup_",       "other"),
]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Nets wider than this, clock nets and scan pins are not followed when
# loose gates are given to a unit, because they join every unit together
MAX_FANOUT = 24
SCAN_PINS = {"SI", "SE"}

BACKGROUND = "#151515"
PARTITION = "#2a2e35"
SRAM = "#2b3a4a"
OUTLINE = "#d8d8d8"
TEXT = "#f0f0f0"
WIRES = "#353e4e"

SWATCH = 3.0
LEGEND_TEXT = 3.0
LEGEND_OFFSET = 8.0
CHARACTER_WIDTH = 0.80
TEXT_WIDTH = 3


def parse_arguments():
    parser = argparse.ArgumentParser(description="Picture of the routed top, coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--new-since", help="DEF of an earlier layout, whose missing cells are drawn as new")
    parser.add_argument("--window", nargs=2, type=float, metavar=("X0", "X1"),
                        help="draw only this span of x, in um")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    components = {}
    nets = []
    die = None
    units = 1000
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] == "COMPONENTS":
                for text in statements(def_file, "END COMPONENTS"):
                    fields = text.split()
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if placed:
                        components[unescape(fields[1])] = (
                            fields[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif words[0] == "NETS":
                for text in statements(def_file, "END NETS"):
                    head = text.split(" + ", 1)[0]
                    pins = [(unescape(inst), pin)
                            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                            if inst != "PIN"]
                    nets.append(("+ USE CLOCK" in text, pins))
    return units, die, components, nets


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

def named_group(name):
    for pattern, group in ADDED:
        if re.match(pattern, name):
            return group
    for pattern, group in UNITS:
        if re.match(pattern + r"([._/]|$)", name):
            return group
    return None


def assign_groups(components, nets):
    groups = {}
    for name, (master, *_) in components.items():
        if PHYSICAL.match(master) or master in ("fec_lane", "fakeregfile_64x64"):
            continue
        groups[name] = named_group(name)

    # Cells on a clock net other than at a clock pin are tree cells
    neighbours = collections.defaultdict(set)
    for clock, pins in nets:
        if clock:
            for inst, pin in pins:
                if inst in groups and pin in ("A", "Y"):
                    groups[inst] = "clock"
            continue
        cells = [inst for inst, pin in pins if inst in groups and pin not in SCAN_PINS]
        if len(cells) > MAX_FANOUT:
            continue
        for inst in cells:
            neighbours[inst].update(cells)

    # Synthesis leaves its gates unnamed, so each takes the unit of the
    # nearest named cell. Buffers of the flow pass the search on but keep
    # their own colour, except port and clock cells, which touch every unit.
    unit = {name: group for name, group in groups.items()
            if group not in (None, "ports", "clock", "hold", "repair")}
    passing = {name for name, group in groups.items() if group in (None, "hold", "repair")}
    order = [key for key, _, _ in GROUPS]
    frontier = sorted(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other in passing and other not in unit:
                    votes[other][unit[name]] += 1
        for name, counter in votes.items():
            unit[name] = max(counter, key=lambda group: (counter[group], -order.index(group)))
        frontier = sorted(votes)

    for name, group in groups.items():
        if group is None:
            groups[name] = unit.get(name, "other")
    return groups


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def read_wires(def_file, lef_files):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.produce_routing = True
    config.produce_via_geometry = False
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = False
    config.produce_fills = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    top.clear_insts()
    return layout, top


def cell_box(sizes, master, x, y, orient, units):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


# The viewer marks every text origin with a dot, so labels are anchored at
# their lower left corner, where a patch in the colour beneath hides it
def add_label(top, layers, under, text, x, y, size, centred=True):
    width = len(text) * size * CHARACTER_WIDTH
    if centred:
        x -= width / 2
        y -= size / 2
    top.shapes(layers["labels"]).insert(db.DText(text, db.DTrans(x, y), size, -1))
    top.shapes(layers[under + " cover"]).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))
    return width


def main():
    arguments = parse_arguments()
    sizes = read_sizes(arguments.lef)
    units, die, components, nets = read_def(arguments.def_file)
    groups = assign_groups(components, nets)
    legend = list(GROUPS)
    if arguments.new_since:
        _, _, earlier, _ = read_def(arguments.new_since)
        for name in groups:
            if name not in earlier:
                groups[name] = NEW_GROUP[0]
        legend.append(NEW_GROUP)

    counts = collections.Counter(groups.values())
    for key, label, _ in legend:
        print(f"{label:16s} {counts[key]:7d}")

    layout, top = read_wires(arguments.def_file, arguments.lef)
    wires = [index for index in layout.layer_indexes() if not top.shapes(index).is_empty()]

    # Drawing order, bottom first
    styles = [("partition", PARTITION), ("sram", SRAM)]
    styles += [("wires", WIRES)]
    styles += [(key, colour) for key, _, colour in legend]
    styles += [("frames", OUTLINE), ("labels", TEXT)]
    styles += [("background cover", BACKGROUND), ("partition cover", PARTITION), ("sram cover", SRAM)]
    layers = {key: layout.layer(1000 + index, 0) for index, (key, _) in enumerate(styles)}

    # Cells
    for name, group in groups.items():
        master, x, y, orient = components[name]
        top.shapes(layers[group]).insert(cell_box(sizes, master, x, y, orient, units))

    # Partitions and SRAMs
    for name, (master, x, y, orient) in sorted(components.items()):
        if master not in ("fec_lane", "fakeregfile_64x64"):
            continue
        box = cell_box(sizes, master, x, y, orient, units)
        centre = box.center().to_dtype(layout.dbu)
        top.shapes(layers["frames"]).insert(box)
        if master == "fec_lane":
            top.shapes(layers["partition"]).insert(box)
            add_label(top, layers, "partition", name, centre.x, centre.y + 3.0, 5.0)
            add_label(top, layers, "partition", master, centre.x, centre.y - 3.5, 3.5)
        else:
            top.shapes(layers["sram"]).insert(box)
            number = re.match(r"u_slice(\d+)", name).group(1)
            add_label(top, layers, "sram", "SRAM", centre.x, centre.y + 2.5, 2.0)
            add_label(top, layers, "sram", number, centre.x, centre.y - 2.0, 3.5)

    die_box = db.Box(*die)
    top.shapes(layers["frames"]).insert(die_box)

    # Legend under the strip
    y = die_box.bottom * layout.dbu - LEGEND_OFFSET
    x = die_box.left * layout.dbu + 2.0
    if arguments.window:
        x = arguments.window[0] + 2.0
    for key, label, _ in legend:
        top.shapes(layers[key]).insert(db.DBox(x, y, x + SWATCH, y + SWATCH))
        x += SWATCH + 1.5
        x += add_label(top, layers, "background", label, x, y + 0.3, LEGEND_TEXT, centred=False) + 7.0

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()

    for key, colour in styles:
        for index in (wires if key == "wires" else [layers[key]]):
            info = layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = node.fill_color
            node.dither_pattern = 1 if key == "frames" else 0
            node.width = TEXT_WIDTH if key == "labels" else 1
            view.insert_layer(view.end_layers(), node)

    bounds = top.dbbox().enlarged(1.5, 1.5)
    if arguments.window:
        bounds = db.DBox(arguments.window[0], bounds.bottom, arguments.window[1], bounds.top)
    height = round(arguments.width * bounds.height() / bounds.width())
    view.zoom_box(bounds)
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0, bounds, False)
    print(f"{arguments.output}: {arguments.width} x {height} px")


if __name__ == "__main__":
    sys.exit(main())
