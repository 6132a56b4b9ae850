#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py    Scan arcs and func-shift differences of timing models
# ============================================================================

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
          "rise_transition", "fall_transition")
SCAN_PORTS = ("scan_in", "scan_out", "scan_enable", "test_mode")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = r'"[^"]*"|[A-Za-z0-9_.\[\]\-+!&|*:]+|[(){};,]'
    for match in re.finditer(pattern, text):
        yield match.group(0)


def parse(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(stream_tokens):
            token = stream_tokens[position]
            position += 1
            if token == "}":
                return (kind, arguments, attributes, children)
            name = token
            following = stream_tokens[position]
            if following == ":":
                value = stream_tokens[position + 1].strip('"')
                position += 2
                if stream_tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif following == "(":
                position += 1
                values = []
                while stream_tokens[position] != ")":
                    if stream_tokens[position] != ",":
                        values.append(stream_tokens[position].strip('"'))
                    position += 1
                position += 1
                if stream_tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if stream_tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, values)
        return (kind, arguments, attributes, children)

    top = group("file", [])
    return top[3][0]


def numbers(values):
    found = []
    for value in values:
        found.extend(float(item) for item in value.split(",") if item.strip())
    return found


def arcs(path):
    """{pin: {arc: {table: [values]}}} with arc = (related_pin, timing_type, timing_sense)."""
    library = parse(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"FAIL liberty_arcs: {path} holds {len(cells)} cells, not one")
    found = {}
    pending = [cells[0]]
    while pending:
        node = pending.pop()
        for child in node[3]:
            if child[0] == "bus":
                pending.append(child)
            elif child[0] == "pin":
                for name in child[1]:
                    found.setdefault(name, {})
                    for timing in child[3]:
                        if timing[0] != "timing":
                            continue
                        attributes = timing[2]
                        arc = (attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                               attributes.get("timing_sense", "-"))
                        tables = {table[0]: numbers(table[2].get("values", []))
                                  for table in timing[3] if table[0] in TABLES}
                        found[name][arc] = tables
    return library[1][0], cells[0][1][0], found


def port_group(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


def scan_check(name, pins):
    faults = []
    print(f"{name}: scan ports")
    print(f"  {'ports':<16} {'pins':>5} {'with arcs':>10}  arcs")
    for port in SCAN_PORTS:
        members = sorted(pin for pin in pins if re.fullmatch(rf"{port}(\[\d+\])?", pin))
        if not members:
            continue
        kinds = sorted({f"{arc[1]} {arc[0]}" for pin in members for arc in pins[pin]})
        timed = sum(1 for pin in members if pins[pin])
        print(f"  {port:<16} {len(members):>5} {timed:>10}  {', '.join(kinds) if kinds else 'none'}")
        if port in ("scan_in", "scan_out") and timed < len(members):
            faults.append(f"{name}: {len(members) - timed} {port} pins without arcs")
    return faults


def compare(func_path, shift_path, threshold):
    func_library, func_cell, func = arcs(func_path)
    shift_library, shift_cell, shift = arcs(shift_path)
    faults = []
    if func_cell != shift_cell:
        faults.append(f"cell {shift_cell} of {shift_path} is not {func_cell}")
    if func_library == shift_library:
        faults.append(f"both models are library {func_library}")
    print(f"{func_path} ({func_library}) against {shift_path} ({shift_library}), cell {func_cell}")

    faults += scan_check(func_library, func)
    faults += scan_check(shift_library, shift)

    # Differences gathered by port group and arc
    rows = {}
    for pin in sorted(set(func) | set(shift)):
        for arc in set(func.get(pin, {})) | set(shift.get(pin, {})):
            key = (port_group(pin), arc[0], arc[1])
            row = rows.setdefault(key, {"func only": 0, "shift only": 0, "differ": 0, "same": 0, "largest": 0.0,
                                        "tables": set()})
            if arc not in shift.get(pin, {}):
                row["func only"] += 1
            elif arc not in func.get(pin, {}):
                row["shift only"] += 1
            else:
                largest = 0.0
                one_sided = False
                for table in sorted(set(func[pin][arc]) | set(shift[pin][arc])):
                    values = func[pin][arc].get(table)
                    other = shift[pin][arc].get(table)
                    if values is None or other is None or len(other) != len(values):
                        row["tables"].add(f"{table} in {'shift' if values is None else 'func'} only")
                        one_sided = True
                        continue
                    largest = max([largest] + [abs(a - b) for a, b in zip(values, other)])
                if largest > threshold or one_sided:
                    row["differ"] += 1
                    row["largest"] = max(row["largest"], largest)
                else:
                    row["same"] += 1

    print(f"  arcs that differ by more than {threshold} ps, or stand in one model only")
    print(f"  {'pins':<22} {'related':<12} {'type':<16} {'func only':>9} {'shift only':>10} "
          f"{'differ':>6} {'same':>5} {'largest':>8}  tables")
    shown = 0
    for (group, related, kind), row in sorted(rows.items()):
        if row["func only"] or row["shift only"] or row["differ"]:
            shown += 1
            print(f"  {group:<22} {related:<12} {kind:<16} {row['func only']:>9} {row['shift only']:>10} "
                  f"{row['differ']:>6} {row['same']:>5} {row['largest']:>8.2f}  {', '.join(sorted(row['tables']))}")
    if not shown:
        print("  none")
    total = sum(sum(row[key] for key in ("func only", "shift only", "differ", "same")) for row in rows.values())
    print(f"  {total} arcs in all")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", metavar="FUNC.lib=SHIFT.lib")
    parser.add_argument("--threshold", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    faults = []
    for pair in args.pairs:
        func_path, _, shift_path = pair.partition("=")
        if not shift_path:
            sys.exit(f"FAIL liberty_arcs: {pair} is not FUNC.lib=SHIFT.lib")
        faults += compare(func_path, shift_path, args.threshold)
        print()
    for fault in faults:
        print(f"FAIL liberty_arcs: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS liberty_arcs: every scan_in and scan_out pin has arcs in the {2 * len(args.pairs)} models")


if __name__ == "__main__":
    main()
