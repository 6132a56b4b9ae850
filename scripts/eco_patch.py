#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Functional ECO from a new netlist onto the layout
# ============================================================================

"""Find by random simulation where a new synthesis netlist differs from the
layout netlist, and write the router edits that make the layout match."""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import os
import re
import sys
import time

KIT_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_FLAVOURS = ("LVT", "SLVT")
KIT_CORNER   = "SS"
KIT_MACROS   = ("fakeregfile_64x64.lib",)
KIT_CELL     = re.compile(r"_ASAP7_75t_[A-Z]+$")

TIE_CELLS    = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}
PORT_BUFFER  = ("BUFx2_ASAP7_75t_L", "A", "Y")
SCAN_TWIN    = re.compile(r"^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$")
CLOCK_TREE   = re.compile(r"^(clkbuf|clkload|clknet|cts|delaybuf)")
CELL_SUFFIX  = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")

# The kit marks no test pins on its scan flops, so they go by name
SCAN_PINS    = {"SE", "SI"}

# A signature needs this many ones and zeros before a net may be reused
EXERCISED    = 64

OPEN         = ("open",)


class EcoError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

CELL_OPEN = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
STATEMENT = re.compile(r'\b(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|\b(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;',
                       re.S)
TERM      = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


class Master:
    def __init__(self, name):
        self.name       = name
        self.directions = {}
        self.functions  = {}
        self.flags      = collections.defaultdict(set)
        self.group      = None
        self.statetable = False
        self.gating     = False
        self.kind       = "box"
        self.state      = {}
        self.data_pins  = []
        self.async_pins = []
        self.clock_pins = []
        self.edge       = None
        self.outputs    = []
        self.inputs     = []

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(pin.split("[")[0])


def parse_cell(name, text, start):
    master = Master(name)
    stack = [("cell", name)]
    for match in STATEMENT.finditer(text, start):
        group, close, key = match.group(1), match.group(3), match.group(4)
        if group:
            label = match.group(2).strip().strip('"')
            stack.append((group, label))
            if len(stack) == 2 and group in ("ff", "latch"):
                master.group = (group, [v.strip() for v in label.split(",")], {})
            elif len(stack) == 2 and group == "statetable":
                master.statetable = True
        elif close:
            stack.pop()
            if not stack:
                return master
        else:
            value = match.group(5).strip()
            if value.startswith('"'):
                value = value[1:-1]
            kind, label = stack[-1]
            if len(stack) == 1:
                if key == "clock_gating_integrated_cell":
                    master.gating = True
            elif len(stack) == 2 and kind in ("pin", "bus", "bundle"):
                if key == "direction":
                    master.directions[label] = value
                elif key in ("function", "state_function"):
                    master.functions[label] = value
                elif value == "true":
                    master.flags[label].add(key)
            elif len(stack) == 2 and kind in ("ff", "latch"):
                master.group[2][key] = value
    raise EcoError(f"liberty: cell {name} is not closed")


def read_liberty(paths, wanted):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in CELL_OPEN.finditer(text):
            if match.start() and (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_"):
                continue
            name = match.group(1)
            if name in wanted and name not in masters:
                masters[name] = parse_cell(name, text, match.end())
    return masters


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise EcoError("no --liberty given and FLOW_HOME is not set")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in KIT_FLAVOURS:
        for family in KIT_FAMILIES:
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour}_{KIT_CORNER}_nldm_*"))
            if len(found) != 1:
                raise EcoError(f"expected one {family} {flavour} {KIT_CORNER} library in {folder}")
            paths.append(found[0])
    paths.extend(os.path.join(folder, macro) for macro in KIT_MACROS)
    return paths


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        stripped = text.rstrip()
        while position < len(stripped):
            match = TERM.match(stripped, position)
            if not match:
                raise EcoError(f"liberty: cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.names = []
        self.code = self.either()
        if self.position != len(self.tokens):
            raise EcoError(f"liberty: cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        code = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            code = f"({code} | {self.both()})"
        return code

    def both(self):
        code = self.exclusive()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return code
            code = f"({code} & {self.exclusive()})"

    def exclusive(self):
        code = self.factor()
        while self.peek() == "^":
            self.take()
            code = f"({code} ^ {self.factor()})"
        return code

    def factor(self):
        token = self.take()
        if token == "!":
            return f"(M ^ {self.factor()})"
        if token == "(":
            code = self.either()
            if self.take() != ")":
                raise EcoError(f"liberty: unbalanced function '{self.text}'")
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "M"
        elif token is None or not (token[0].isalpha() or token[0] == "_"):
            raise EcoError(f"liberty: cannot read function '{self.text}'")
        else:
            if token not in self.names:
                self.names.append(token)
            code = f"a{self.names.index(token)}"
        while self.peek() == "'":
            self.take()
            code = f"(M ^ {code})"
        return code

    def compile(self, mask):
        arguments = "".join(f"a{i}, " for i in range(len(self.names)))
        return eval(f"lambda {arguments}M=M: {self.code}", {"M": mask})


def names_of(text):
    return Expression(text).names if text else []


def evaluate(text, values, mask):
    expression = Expression(text)
    return expression.compile(mask)(*[values[name] for name in expression.names])


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

def classify(master):
    master.inputs = [p for p, d in master.directions.items() if d == "input"]
    master.outputs = [p for p, d in master.directions.items() if d == "output"]
    probe, mask = 0b1100, 0b1111
    if master.group:
        kind, variables, attributes = master.group
        master.kind = "flop" if kind == "ff" else "latch"
        data = attributes.get("next_state" if kind == "ff" else "data_in", "")
        clock = attributes.get("clocked_on" if kind == "ff" else "enable", "")
        master.clock_pins = names_of(clock)
        master.async_pins = sorted(set(names_of(attributes.get("clear"))) | set(names_of(attributes.get("preset"))))
        master.data_pins = [n for n in names_of(data) if n not in SCAN_PINS and n not in variables]
        values = collections.defaultdict(int, {master.data_pins[0] if master.data_pins else "": probe})
        if master.clock_pins:
            probes = collections.defaultdict(int, {master.clock_pins[0]: probe})
            master.edge = "rise" if evaluate(clock, probes, mask) == probe else "fall"
        polarity = +1
        if len(master.data_pins) == 1:
            result = evaluate(data, values, mask)
            polarity = +1 if result == probe else -1 if result == mask ^ probe else None
        master.state = {variables[0]: polarity or +1}
        if len(variables) > 1:
            master.state[variables[1]] = -(polarity or +1)
    elif master.gating and master.statetable:
        master.kind = "gate"
        master.state = {p: +1 for p, d in master.directions.items() if d == "internal"}
        master.clock_pins = [p for p in master.inputs if "clock_gate_clock_pin" in master.flags[p]]
        master.data_pins = [p for p in master.inputs
                            if "clock_gate_enable_pin" in master.flags[p] and p not in SCAN_PINS]
        master.edge = "rise"
    elif master.outputs and all(p in master.functions for p in master.outputs):
        master.kind = "logic"


def output_polarity(master, pin):
    text = master.functions.get(pin)
    if master.kind not in ("flop", "latch") or not text:
        return None
    names = names_of(text)
    if any(n not in master.state for n in names):
        return None
    values = {n: (0b1100 if p > 0 else 0b0011) for n, p in master.state.items()}
    result = evaluate(text, values, 0b1111)
    return +1 if result == 0b1100 else -1 if result == 0b0011 else None


class Library:
    def __init__(self, masters):
        self.masters = masters
        self.compiled = {}
        for master in masters.values():
            classify(master)

    def get(self, name):
        return self.masters.get(name)

    def function(self, text, mask):
        key = (text, mask)
        if key not in self.compiled:
            expression = Expression(text)
            self.compiled[key] = (expression.compile(mask), expression.names)
        return self.compiled[key]


# ============================================================================
# Netlist
# ============================================================================

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VTOKEN  = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
PLAIN   = re.compile(r"[A-Za-z_][\w$]*\Z")
CONST   = {"0": "1'b0", "1": "1'b1"}
ESCAPED, NUMBER_CONST, WORD, NUMBER, SYMBOL = 1, 2, 3, 4, 5


class Cell:
    __slots__ = ("master", "pins")

    def __init__(self, master, pins):
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path    = path
        self.module  = None
        self.ports   = {}
        self.widths  = {}
        self.inputs  = []
        self.outputs = []
        self.cells   = {}
        self.assigns = []
        self.wires   = set()
        self.read(path)
        self.index()

    def index(self):
        self.net_pins = collections.defaultdict(set)
        for name, cell in self.cells.items():
            for pin, net in cell.pins.items():
                self.net_pins[net].add((name, pin))

    # ------------------------------------------------------------------
    # Reading

    def read(self, path):
        with open(path) as stream:
            text = COMMENT.sub(" ", stream.read())
        tokens = [(m.lastindex, m.group(m.lastindex)) for m in VTOKEN.finditer(text)]

        # Statements
        position, pending = 0, []
        while position < len(tokens):
            kind, word = tokens[position]
            if kind == WORD and word == "endmodule":
                position += 1
                continue
            end = self.statement_end(tokens, position)
            body = tokens[position + 1:end]
            if kind == WORD and word == "module":
                if self.module:
                    raise EcoError(f"{path}: more than one module")
                self.module = body[0][1]
            elif kind == WORD and word in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declare(word, body)
            elif kind == WORD and word == "assign":
                pending.append(("assign", body))
            elif kind in (WORD, ESCAPED):
                pending.append(("cell", tokens[position:end]))
            else:
                raise EcoError(f"{path}: cannot read statement at '{word}'")
            position = end + 1
        if not self.module:
            raise EcoError(f"{path}: no module")

        # Assigns and instances
        for kind, body in pending:
            if kind == "assign":
                split = next(i for i, t in enumerate(body) if t == (SYMBOL, "="))
                left, right = self.bits(body[:split]), self.bits(body[split + 1:])
                if len(left) != len(right):
                    raise EcoError(f"{path}: assign widths differ")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(body)

    def statement_end(self, tokens, position):
        while tokens[position] != (SYMBOL, ";"):
            position += 1
            if position == len(tokens):
                raise EcoError(f"{self.path}: statement without ';'")
        return position

    def declare(self, kind, body):
        width = None
        if body and body[0] == (SYMBOL, "["):
            close = body.index((SYMBOL, "]"))
            numbers = [int(t[1]) for t in body[1:close] if t[0] == NUMBER]
            width = (numbers[0], numbers[1])
            body = body[close + 1:]
        for token_kind, word in body:
            if token_kind in (WORD, ESCAPED):
                name = self.net_name(token_kind, word)
                if width:
                    self.widths[name] = width
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
                    target = self.inputs if kind == "input" else self.outputs
                    target.extend(self.whole(name))
                else:
                    self.wires.update(self.whole(name))

    @staticmethod
    def net_name(kind, word):
        if kind == ESCAPED and not PLAIN.match(word):
            return "\\" + word
        return word

    def whole(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def instance(self, tokens):
        master = tokens[0][1]
        position = 1
        if tokens[position] == (SYMBOL, "#"):
            depth, position = 0, position + 1
            while True:
                word = tokens[position][1]
                depth += word == "("
                depth -= word == ")"
                position += 1
                if depth == 0:
                    break
        name = tokens[position][1]
        if tokens[position + 1] != (SYMBOL, "(") or tokens[-1] != (SYMBOL, ")"):
            raise EcoError(f"{self.path}: cannot read instance {name}")
        if name in self.cells:
            raise EcoError(f"{self.path}: instance {name} appears twice")
        pins = {}
        position += 2
        while position < len(tokens) - 1:
            if tokens[position] == (SYMBOL, ","):
                position += 1
                continue
            if tokens[position] != (SYMBOL, "."):
                raise EcoError(f"{self.path}: instance {name} has connections by position")
            pin = tokens[position + 1][1]
            depth, start = 0, position + 2
            position = start
            while True:
                word = tokens[position]
                if word == (SYMBOL, "("):
                    depth += 1
                elif word == (SYMBOL, ")"):
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            bits = self.bits(tokens[start + 1:position])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    if bit is not None:
                        pins[f"{pin}[{index}]"] = bit
            position += 1
        self.cells[name] = Cell(master, {p: n for p, n in pins.items() if n is not None})

    def bits(self, tokens):
        bits, position = self.expression(tokens, 0)
        if position != len(tokens):
            raise EcoError(f"{self.path}: cannot read '{' '.join(t[1] for t in tokens)}'")
        return bits

    def expression(self, tokens, position):
        if position == len(tokens):
            return [], position
        kind, word = tokens[position]
        if word == "{" and kind == SYMBOL:
            if tokens[position + 1][0] == NUMBER and tokens[position + 2] == (SYMBOL, "{"):
                count = int(tokens[position + 1][1])
                inner, position = self.expression(tokens, position + 2)
                return inner * count, position + 1
            bits, position = [], position + 1
            while True:
                part, position = self.expression(tokens, position)
                bits.extend(part)
                word = tokens[position][1]
                position += 1
                if word == "}":
                    return bits, position
        if kind == NUMBER_CONST:
            return self.constant(word), position + 1
        if kind in (WORD, ESCAPED):
            name = self.net_name(kind, word)
            position += 1
            if position < len(tokens) and tokens[position] == (SYMBOL, "["):
                close = position
                while tokens[close] != (SYMBOL, "]"):
                    close += 1
                numbers = [int(t[1]) for t in tokens[position + 1:close] if t[0] == NUMBER]
                if len(numbers) == 1:
                    return [f"{name}[{numbers[0]}]"], close + 1
                high, low = numbers
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], close + 1
            return self.whole(name), position
        if kind == NUMBER:
            return self.constant(f"32'd{word}"), position + 1
        raise EcoError(f"{self.path}: cannot read connection at '{word}'")

    @staticmethod
    def constant(text):
        size, _, value = text.partition("'")
        base, digits = value.lstrip("sS")[0].lower(), value.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        if any(c in "xXzZ?" for c in digits):
            return [None] * width
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [CONST[str((number >> i) & 1)] for i in range(width - 1, -1, -1)]

    # ------------------------------------------------------------------
    # Editing

    def add_cell(self, name, master):
        if name in self.cells:
            raise EcoError(f"instance {name} exists in the layout")
        self.cells[name] = Cell(master, {})

    def connect(self, name, pin, net):
        cell = self.cells[name]
        if pin in cell.pins:
            raise EcoError(f"{name}/{pin} is connected already")
        cell.pins[pin] = net
        self.net_pins[net].add((name, pin))

    def disconnect(self, name, pin):
        net = self.cells[name].pins.pop(pin)
        self.net_pins[net].discard((name, pin))
        return net

    def remove_cell(self, name):
        for pin in list(self.cells[name].pins):
            self.disconnect(name, pin)
        del self.cells[name]

    def rename(self, names):
        self.cells = {names.get(n, n): c for n, c in self.cells.items()}
        self.index()

    def is_port(self, net):
        return net.split("[")[0] in self.ports or net in self.ports


# ============================================================================
# Simulation
# ============================================================================

class Simulation:
    """Values of every net of a netlist under random free inputs."""

    def __init__(self, netlist, library, settings):
        self.netlist    = netlist
        self.library    = library
        self.patterns   = settings.patterns
        self.seed       = settings.seed
        self.mask       = (1 << self.patterns) - 1
        self.scan_names = set(settings.scan_names)
        self.held       = {settings.scan_enable}
        self.values     = {"1'b0": 0, "1'b1": self.mask}
        self.source     = {"1'b0": ("const", None, None), "1'b1": ("const", None, None)}
        self.points     = {}
        self.clocks     = {}
        self.sequential = {}
        self.boxes      = {}
        self.undriven   = []
        self.scan       = set()
        self.inferred   = set()
        self.directions = self.box_directions()
        self.run()

    def vector(self, *key):
        text = "|".join((str(self.seed),) + key).encode()
        digest = hashlib.shake_128(text).digest((self.patterns + 7) // 8)
        return int.from_bytes(digest, "little") & self.mask

    def master(self, cell):
        return self.library.get(cell.master)

    def direction(self, name, pin):
        cell = self.netlist.cells[name]
        master = self.master(cell)
        if master is not None:
            found = master.direction(pin)
            if found:
                return found
        return self.directions.get((cell.master, pin.split("[")[0]), "input")

    # Macros without a Liberty view take a pin as an input when some
    # other pin or port drives any net on it, and as an output otherwise
    def box_directions(self):
        netlist = self.netlist
        driven = set(netlist.inputs) | {"1'b0", "1'b1"} | {left for left, _ in netlist.assigns}
        unknown = []
        for cell in netlist.cells.values():
            master = self.master(cell)
            for pin, net in cell.pins.items():
                found = master.direction(pin) if master else None
                if found == "output":
                    driven.add(net)
                elif found is None:
                    unknown.append((cell.master, pin.split("[")[0], net))
        directions = {}
        for master, base, net in unknown:
            if net in driven:
                directions[(master, base)] = "input"
            else:
                directions.setdefault((master, base), "output")
        self.inferred = {m for m, _, _ in unknown}
        return directions

    def run(self):
        netlist, mask = self.netlist, self.mask
        values, source = self.values, self.source

        # Ports and assigns
        for bit in netlist.inputs:
            values[bit] = 0 if bit in self.held or bit.split("[")[0] in self.held else self.vector("port", bit)
            source[bit] = ("port", None, bit)
        operations = []
        for left, right in netlist.assigns:
            if right is not None:
                operations.append((lambda a: a, left, [right]))
                source[left] = ("assign", None, right)

        # Cells
        for name, cell in netlist.cells.items():
            master = self.master(cell)
            kind = master.kind if master else "box"
            if kind == "box":
                self.boxes[name] = cell
                for pin, net in cell.pins.items():
                    if self.direction(name, pin) == "output":
                        values[net] = self.vector("box", name, pin)
                        source[net] = ("box", name, pin)
                continue
            if kind != "logic":
                self.sequential[name] = cell
                state = self.vector("state", name)
                for variable, polarity in master.state.items():
                    values[f"\0{name}\0{variable}"] = state if polarity > 0 else mask ^ state
            for pin in master.outputs:
                net = cell.pins.get(pin)
                if net is None:
                    continue
                function, names = self.library.function(master.functions[pin], mask)
                arguments = [self.argument(name, cell, master, n) for n in names]
                operations.append((function, net, arguments))
                if kind == "logic":
                    buffer = len(names) == 1 and function(0b1100) & 0b1111 == 0b1100
                    source[net] = ("buffer" if buffer else "logic" if names else "const", name, pin)
                else:
                    source[net] = ("seq", name, pin)

        self.evaluate(operations)
        self.collect()

    def argument(self, name, cell, master, variable):
        if variable in master.state:
            return f"\0{name}\0{variable}"
        net = cell.pins.get(variable)
        if net is None:
            key = f"\0{name}\0{variable}\0open"
            self.values[key] = self.vector("open", name, variable)
            return key
        return net

    def evaluate(self, operations):
        values = self.values

        # Levels
        waiting = collections.defaultdict(list)
        missing = []
        ready = collections.deque()
        driven = {op[1] for op in operations}
        for index, (_, _, arguments) in enumerate(operations):
            count = 0
            for argument in set(arguments):
                if argument in values:
                    continue
                if argument not in driven:
                    values[argument] = self.vector("net", argument)
                    self.source[argument] = ("undriven", None, argument)
                    self.undriven.append(argument)
                    continue
                waiting[argument].append(index)
                count += 1
            missing.append(count)
            if count == 0:
                ready.append(index)

        # Values
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            function, net, arguments = operations[index]
            if net in values:
                raise EcoError(f"{self.netlist.path}: net {net} has more than one driver")
            values[net] = function(*[values[a] for a in arguments])
            for waiter in waiting.pop(net, ()):
                missing[waiter] -= 1
                if missing[waiter] == 0:
                    ready.append(waiter)
        if len(order) != len(operations):
            stuck = [operations[i][1] for i, count in enumerate(missing) if count][:5]
            raise EcoError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")

        # Nets that follow the scan ports are never reused
        self.scan = {b for b in self.netlist.inputs if b.split("[")[0] in self.held | self.scan_names}
        for index in order:
            _, net, arguments = operations[index]
            if any(a in self.scan for a in arguments):
                self.scan.add(net)

    def collect(self):
        for name, cell in self.sequential.items():
            master = self.master(cell)
            for pin in master.data_pins + master.async_pins:
                net = cell.pins.get(pin)
                value = self.vector("open", name, pin) if net is None else self.value(net)
                self.points[("cell", name, pin)] = value
            clock = master.clock_pins[0] if master.clock_pins else None
            net = cell.pins.get(clock) if clock else None
            self.clocks[name] = (master.edge, self.value(net) if net else None)
        for name, cell in self.boxes.items():
            for pin, net in cell.pins.items():
                if pin.split("[")[0] in self.scan_names or self.direction(name, pin) != "input":
                    continue
                self.points[("cell", name, pin)] = self.value(net)
        for bit in self.netlist.outputs:
            if bit.split("[")[0] in self.scan_names:
                continue
            self.points[("port", bit)] = self.value(bit)

    def value(self, net):
        if net not in self.values:
            self.values[net] = self.vector("net", net)
            self.source[net] = ("undriven", None, net)
            self.undriven.append(net)
        return self.values[net]

    def exercised(self, net):
        value = self.values.get(net)
        if value is None:
            return False
        ones = value.bit_count()
        return ones >= EXERCISED and self.patterns - ones >= EXERCISED

    # Sequential cells whose outputs reach only scan pins, such as lockup
    # latches, stand outside the comparison
    def scan_only(self, name):
        netlist = self.netlist
        seen = {}

        def net_is_scan(net, depth):
            if net in seen:
                return seen[net]
            seen[net] = True
            if netlist.is_port(net) and net.split("[")[0] not in self.scan_names:
                seen[net] = False
                return False
            result = True
            for load, pin in netlist.net_pins.get(net, ()):
                if self.direction(load, pin) != "input":
                    continue
                cell = netlist.cells[load]
                master = self.master(cell)
                if master and master.kind in ("flop", "latch", "gate") and pin in SCAN_PINS:
                    continue
                if master is None or master.kind == "box":
                    if pin.split("[")[0] in self.scan_names:
                        continue
                    result = False
                elif master.kind == "logic" and depth < 8:
                    outputs = [cell.pins[p] for p in master.outputs if p in cell.pins]
                    result = all(net_is_scan(n, depth + 1) for n in outputs)
                else:
                    result = False
                if not result:
                    break
            seen[net] = result
            return result

        cell = netlist.cells[name]
        master = self.master(cell)
        outputs = [cell.pins[p] for p in master.outputs if p in cell.pins]
        return bool(outputs) and all(net_is_scan(n, 0) for n in outputs)


def point_name(key):
    return key[1] if key[0] == "port" else f"{key[1]}/{key[2]}"


# ============================================================================
# Comparison
# ============================================================================

def compare(first, second):
    """Points and sequential cells of two simulations, side by side."""
    result = {"compared": 0, "changed": [], "only_first": [], "only_second": [],
              "sequential_first": [], "sequential_second": [], "clocks": [], "open_clocks": []}
    for key in sorted(first.points.keys() | second.points.keys()):
        if key not in second.points:
            if key[0] == "cell" and key[1] not in second.netlist.cells:
                continue
            result["only_first"].append(key)
        elif key not in first.points:
            if key[0] == "cell" and key[1] not in first.netlist.cells:
                continue
            result["only_second"].append(key)
        else:
            result["compared"] += 1
            if first.points[key] != second.points[key]:
                result["changed"].append(key)
    for name in sorted(first.sequential.keys() - second.sequential.keys()):
        if not first.scan_only(name):
            result["sequential_first"].append(name)
    for name in sorted(second.sequential.keys() - first.sequential.keys()):
        if not second.scan_only(name):
            result["sequential_second"].append(name)
    for name in sorted(first.sequential.keys() & second.sequential.keys()):
        (edge_a, clock_a), (edge_b, clock_b) = first.clocks[name], second.clocks[name]
        if clock_a is None or clock_b is None:
            result["open_clocks"].append(name)
        elif edge_a != edge_b or clock_a != clock_b:
            result["clocks"].append(name)
    return result


def differences(result, first, second):
    lines = []
    lines += [f"changed            {point_name(k)}" for k in result["changed"]]
    lines += [f"only in {first:<10} {point_name(k)}" for k in result["only_first"]]
    lines += [f"only in {second:<10} {point_name(k)}" for k in result["only_second"]]
    lines += [f"register only in {first}: {n}" for n in result["sequential_first"]]
    lines += [f"register only in {second}: {n}" for n in result["sequential_second"]]
    lines += [f"clock differs      {n}" for n in result["clocks"]]
    return lines


# ============================================================================
# Patch
# ============================================================================

def database_name(name):
    if "\\" in name.lstrip("\\") or "/" in name:
        raise EcoError(f"cannot name '{name}' in the database")
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]") if name.startswith("\\") else name


def instance_name(name):
    if "\\" in name or "/" in name:
        raise EcoError(f"cannot name '{name}' in the database")
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    def __init__(self, layout_sim, new_sim, library, settings):
        self.layout       = layout_sim.netlist
        self.new          = new_sim.netlist
        self.layout_sim   = layout_sim
        self.new_sim      = new_sim
        self.library      = library
        self.settings     = settings
        self.memo         = {}
        self.copies       = {}
        self.new_outputs  = {}
        self.counter      = 0
        self.created_nets = []
        self.fresh        = set()
        self.seed_cells   = []
        self.created      = []
        self.connects     = []
        self.disconnects  = []
        self.removed      = []
        self.removed_nets = []
        self.reused       = set()
        self.seeds        = []
        self.registers    = []
        self.clock_groups = None
        self.table        = self.signatures()
        self.supports     = {}
        self.on_new       = self.follows_new_registers()

    # ------------------------------------------------------------------
    # Layout signatures

    def signatures(self):
        sim, table = self.layout_sim, {}
        order = {"port": 0, "seq": 0, "box": 0, "logic": 1, "buffer": 2}
        for net, value in sim.values.items():
            kind, name, _ = sim.source.get(net, ("", None, None))
            if kind not in order or net in sim.scan or net.startswith("\0"):
                continue
            if name and CLOCK_TREE.match(name) or net.startswith("clknet"):
                continue
            if not sim.exercised(net):
                continue
            rank = (order[kind], len(net), net)
            held = table.get(value)
            if held is None or rank < held[0]:
                table[value] = (rank, net)
        return {value: held[1] for value, held in table.items()}

    # Nets of the new netlist that a register absent from the layout feeds.
    # No layout net can carry them, however alike their signatures: a carry
    # into a high counter bit is set by too few patterns to tell it apart.
    def follows_new_registers(self):
        sim, found, done = self.new_sim, set(), set()
        for root in list(sim.source):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in done:
                    stack.pop()
                    continue
                kind, name, right = sim.source.get(net, ("undriven", None, net))
                if kind == "seq":
                    if name not in self.layout_sim.sequential:
                        found.add(net)
                    inputs = []
                elif kind == "assign":
                    inputs = [right]
                elif kind in ("logic", "buffer"):
                    cell = self.new.cells[name]
                    master = self.library.get(cell.master)
                    inputs = [cell.pins[p] for p in master.inputs if p in cell.pins]
                else:
                    inputs = []
                pending = [n for n in inputs if n not in done]
                if pending:
                    stack.extend(pending)
                    continue
                if any(n in found for n in inputs):
                    found.add(net)
                done.add(net)
                stack.pop()
        return found

    # Registers, ports and macro pins that a net depends on. Equal
    # signatures from nets of different support mean that a term set by
    # too few patterns went unseen: a net that also reads the uncorrectable
    # counter's carry matched one that does not.
    def support(self, sim, root):
        memo = self.supports.setdefault(id(sim), {})
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            kind, name, right = sim.source.get(net, ("undriven", None, net))
            if kind == "seq":
                memo[net] = frozenset([("seq", name)])
            elif kind in ("port", "box", "undriven"):
                memo[net] = frozenset([(kind, name, right)])
            elif kind == "const":
                memo[net] = frozenset()
            else:
                if kind == "assign":
                    inputs = [right]
                else:
                    cell = sim.netlist.cells[name]
                    master = self.library.get(cell.master)
                    inputs = [cell.pins[p] for p in master.inputs if p in cell.pins]
                pending = [n for n in inputs if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[net] = frozenset().union(*(memo[n] for n in inputs))
            stack.pop()
        return memo[root]

    # ------------------------------------------------------------------
    # Layout edits

    def next_number(self):
        while True:
            self.counter += 1
            k = self.counter
            if f"eco_cell_{k}" not in self.layout.cells and f"eco_net_{k}" not in self.layout.net_pins:
                return k

    def new_net(self, name):
        if name in self.layout.net_pins and self.layout.net_pins[name] or name in self.layout.wires:
            raise EcoError(f"net {name} exists in the layout")
        self.layout.net_pins[name] = set()
        self.created_nets.append(name)
        self.fresh.add(name)
        return name

    def new_cell(self, name, master):
        if self.library.get(master) is None:
            raise EcoError(f"no Liberty view of {master}")
        self.layout.add_cell(name, master)
        self.created.append((name, master))

    def connect(self, name, pin, net):
        self.layout.connect(name, pin, net)
        self.connects.append((name, pin, net))

    def disconnect(self, name, pin):
        net = self.layout.disconnect(name, pin)
        self.disconnects.append((name, pin, net))
        self.seeds.append(net)
        return net

    def tie(self, value):
        master, pin = TIE_CELLS[value]
        k = self.next_number()
        self.new_cell(f"eco_cell_{k}", master)
        net = self.new_net(f"eco_net_{k}")
        self.connect(f"eco_cell_{k}", pin, net)
        return net

    # One tie cell for each constant load, as the flow's tie repair leaves them
    def attach(self, name, pin, target):
        if target is OPEN:
            return
        if isinstance(target, tuple):
            target = self.tie(target[1])
        elif target not in self.fresh:
            self.reused.add(target)
        self.connect(name, pin, target)

    def output_net(self, name, pin):
        net = self.layout.cells[name].pins.get(pin)
        if net is None:
            net = self.new_net(f"eco_net_{self.next_number()}")
            self.connect(name, pin, net)
        return net

    # ------------------------------------------------------------------
    # Mapping onto the layout

    def resolve(self, net):
        sim = self.new_sim
        if net in ("1'b0", "1'b1"):
            return ("tie", int(net == "1'b1"))
        kind, name, pin = sim.source.get(net, ("undriven", None, net))
        if kind == "const":
            return ("tie", int(sim.values[net] != 0))
        if kind == "port":
            if pin not in self.layout.inputs:
                raise EcoError(f"input port {pin} is not in the layout")
            return pin
        if kind == "assign":
            return None
        if kind == "undriven":
            raise EcoError(f"net {net} of the new netlist has no driver")
        if kind == "box":
            if name not in self.layout.cells:
                raise EcoError(f"macro {name} is not in the layout")
            return self.output_net(name, pin)
        if kind == "seq":
            if (name, pin) in self.new_outputs:
                return self.new_outputs[(name, pin)]
            found = self.sequential_pin(name, pin)
            if found:
                return found
        if sim.exercised(net) and net not in self.on_new:
            found = self.table.get(sim.values[net])
            if found and self.support(self.layout_sim, found) == self.support(sim, net):
                return found
        if kind == "seq":
            raise EcoError(f"no layout net carries {name}/{pin}")
        return None

    def sequential_pin(self, name, pin):
        cell = self.layout.cells.get(name)
        if cell is None:
            raise EcoError(f"register {name} is not in the layout")
        new_master = self.library.get(self.new.cells[name].master)
        master = self.library.get(cell.master)
        wanted = output_polarity(new_master, pin)
        for candidate in master.outputs:
            if candidate == pin or (wanted and output_polarity(master, candidate) == wanted):
                return self.output_net(name, candidate)
        return None

    def map(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            found = self.resolve(net)
            if found is not None:
                self.memo[net] = found
                stack.pop()
                continue
            kind, name, right = self.new_sim.source[net]
            if kind == "assign":
                if right not in self.memo:
                    stack.append(right)
                    continue
                self.memo[net] = self.memo[right]
                stack.pop()
                continue
            cell = self.new.cells[name]
            master = self.library.get(cell.master)
            pending = [cell.pins[p] for p in master.inputs if p in cell.pins and cell.pins[p] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[net] = self.copy(name, net)
            stack.pop()
        return self.memo[root]

    def copy(self, name, net):
        cell = self.new.cells[name]
        master = self.library.get(cell.master)
        if name not in self.copies:
            k = self.next_number()
            self.new_cell(f"eco_cell_{k}", cell.master)
            for pin in master.inputs:
                if pin in cell.pins:
                    self.attach(f"eco_cell_{k}", pin, self.memo[cell.pins[pin]])
            self.copies[name] = k
        k = self.copies[name]
        pin = next(p for p in master.outputs if cell.pins.get(p) == net)
        copy = self.layout.cells[f"eco_cell_{k}"]
        primary = not any(p in copy.pins for p in master.outputs)
        target = self.new_net(f"eco_net_{k}" if primary else f"eco_net_{k}_{pin}")
        self.connect(f"eco_cell_{k}", pin, target)
        return target

    # ------------------------------------------------------------------
    # Changes

    def target(self, name, pin):
        net = self.new.cells[name].pins.get(pin)
        return OPEN if net is None else self.map(net)

    def add_registers(self, names):
        scan_enable = self.settings.scan_enable
        if scan_enable not in self.layout.inputs:
            raise EcoError(f"scan enable port {scan_enable} is not in the layout")
        for name in names:
            cell = self.new.cells[name]
            master = self.library.get(cell.master)
            if master.kind != "flop":
                raise EcoError(f"new {master.kind} {name} ({cell.master}) is not supported")
            match = SCAN_TWIN.match(cell.master)
            twin_name = f"SDF{match.group(1)}{match.group(2)}_{match.group(3)}" if match else cell.master
            twin = self.library.get(twin_name)
            if twin is None or twin.kind != "flop":
                raise EcoError(f"no scan twin {twin_name} for {name}")
            self.new_cell(name, twin_name)
            for pin in master.outputs:
                if pin in cell.pins:
                    if pin not in twin.outputs or output_polarity(twin, pin) != output_polarity(master, pin):
                        raise EcoError(f"{twin_name} has no pin {pin} like {cell.master}")
                    net = self.new_net(f"eco_net_{self.next_number()}")
                    self.connect(name, pin, net)
                    self.new_outputs[(name, pin)] = net
            if "SE" in twin.inputs:
                self.connect(name, "SE", scan_enable)
            self.registers.append({"name": name, "master": twin_name, "scan_twin_of": cell.master,
                                   **self.clock_source(name, master)})

    def clock_source(self, name, master):
        cell = self.new.cells[name]
        clock = cell.pins.get(master.clock_pins[0]) if master.clock_pins else None
        port, net = None, clock
        while net is not None:
            kind, driver, pin = self.new_sim.source.get(net, ("", None, None))
            if kind == "port":
                port = pin
                break
            if kind != "buffer":
                break
            driver_master = self.library.get(self.new.cells[driver].master)
            net = self.new.cells[driver].pins.get(driver_master.inputs[0])
        found = {"clock_pin": master.clock_pins[0] if master.clock_pins else None,
                 "clock_net": clock, "clock_port": port, "clock_edge": master.edge}
        twin = self.clock_neighbour(name, clock)
        if twin:
            layout_cell = self.layout.cells[twin]
            layout_master = self.library.get(layout_cell.master)
            found["clock_like"] = twin
            found["clock_like_net"] = layout_cell.pins.get(layout_master.clock_pins[0])
        return found

    # Suggests a leaf for the clock step: the nearest-named register on that clock
    def clock_neighbour(self, name, clock):
        if clock is None:
            return None
        best, best_length = None, -1
        for other in self.same_clock().get(clock, ()):
            length = len(os.path.commonprefix([name, other]))
            if length > best_length:
                best, best_length = other, length
        return best

    def same_clock(self):
        if self.clock_groups is None:
            self.clock_groups = collections.defaultdict(list)
            for other, cell in self.new.cells.items():
                if other not in self.layout_sim.sequential or other not in self.new_sim.sequential:
                    continue
                master = self.library.get(cell.master)
                if master.clock_pins:
                    self.clock_groups[cell.pins.get(master.clock_pins[0])].append(other)
        return self.clock_groups

    def fix_point(self, key):
        if key[0] == "port":
            self.fix_port(key[1])
            return
        _, name, pin = key
        target = self.target(name, pin)
        if pin in self.layout.cells[name].pins:
            self.disconnect(name, pin)
        self.attach(name, pin, target)

    # Port buffers are dont_touch in the database, so a port keeps its
    # buffer and only the buffer input moves
    def fix_port(self, bit):
        drivers = [(n, p) for n, p in self.layout.net_pins.get(bit, ())
                   if self.layout_sim.direction(n, p) == "output"]
        if not drivers:
            raise EcoError(f"output port {bit} has no driver in the layout")
        net = self.map(bit)
        kind, name, _ = self.layout_sim.source.get(bit, ("", None, None))
        if kind == "buffer" and len(drivers) == 1:
            master = self.library.get(self.layout.cells[name].master)
            pin = next(p for p in master.inputs if p in self.layout.cells[name].pins)
            self.disconnect(name, pin)
            self.attach(name, pin, net)
            return
        for name, pin in drivers:
            self.disconnect(name, pin)
            self.seed_cells.append(name)
        master, input_pin, output_pin = PORT_BUFFER
        k = self.next_number()
        self.new_cell(f"eco_cell_{k}", master)
        self.attach(f"eco_cell_{k}", input_pin, net)
        self.connect(f"eco_cell_{k}", output_pin, bit)

    # ------------------------------------------------------------------
    # Dead logic

    def sweep(self):
        layout, sim = self.layout, self.layout_sim
        created = {name for name, _ in self.created}
        touched = set(self.seeds)

        def unloaded(net):
            return not layout.is_port(net) and all(sim.direction(n, p) == "output"
                                                   for n, p in layout.net_pins.get(net, ()))

        def remove(name):
            cell = layout.cells.get(name)
            master = self.library.get(cell.master) if cell else None
            if name in created or master is None or master.kind != "logic" or CLOCK_TREE.match(name):
                return []
            outputs = [cell.pins[p] for p in master.outputs if p in cell.pins]
            if not all(unloaded(net) for net in outputs):
                return []
            inputs = [cell.pins[p] for p in master.inputs if p in cell.pins]
            layout.remove_cell(name)
            self.removed.append((name, cell.master))
            touched.update(inputs + outputs)
            return inputs

        work = list(self.seeds)
        for name in self.seed_cells:
            work.extend(remove(name))
        while work:
            net = work.pop()
            if unloaded(net):
                for name, _ in list(layout.net_pins.get(net, ())):
                    work.extend(remove(name))
        for net in sorted(touched):
            if not layout.is_port(net) and not layout.net_pins.get(net) and net not in ("1'b0", "1'b1"):
                layout.net_pins.pop(net, None)
                self.removed_nets.append(net)

    # ------------------------------------------------------------------
    # Tcl

    def tcl(self):
        lines = [
            "# ECO edits written by eco_patch.py",
            f"# layout {self.layout.path}",
            f"# new    {self.new.path}",
            "",
            "set block [ord::get_db_block]",
            "set db [ord::get_db]",
            "",
            "proc eco_inst {name} {",
            "  set inst [$::block findInst $name]",
            '  if {$inst == "NULL"} { error "eco: no instance $name" }',
            "  return $inst",
            "}",
            "",
            "proc eco_net {name} {",
            "  set net [$::block findNet $name]",
            '  if {$net == "NULL"} { error "eco: no net $name" }',
            "  return $net",
            "}",
            "",
            "proc eco_pin {name pin} {",
            "  set iterm [[eco_inst $name] findITerm $pin]",
            '  if {$iterm == "NULL"} { error "eco: no pin $name/$pin" }',
            "  return $iterm",
            "}",
            "",
            "proc eco_add_net {name} {",
            '  if {[$::block findNet $name] != "NULL"} { error "eco: net $name exists" }',
            "  odb::dbNet_create $::block $name",
            "}",
            "",
            "proc eco_add_inst {master name} {",
            "  set found [$::db findMaster $master]",
            '  if {$found == "NULL"} { error "eco: no master $master" }',
            '  if {[$::block findInst $name] != "NULL"} { error "eco: instance $name exists" }',
            "  set inst [odb::dbInst_create $::block $found $name]",
            '  if {$inst == "NULL"} { error "eco: cannot create $name" }',
            "  $inst setPlacementStatus UNPLACED",
            "}",
            "",
            "# Port buffers are dont_touch: the mark is lifted for one pin and set again",
            "proc eco_touch {name script} {",
            "  set inst [eco_inst $name]",
            "  set keep [$inst isDoNotTouch]",
            "  if {$keep} { incr ::eco_touched }",
            "  $inst setDoNotTouch 0",
            "  uplevel 1 $script",
            "  $inst setDoNotTouch $keep",
            "}",
            "set eco_touched 0",
            "",
            "proc eco_connect {name pin net} {",
            "  set iterm [eco_pin $name $pin]",
            '  if {[$iterm getNet] != "NULL"} { error "eco: $name/$pin is connected" }',
            "  set target [eco_net $net]",
            "  eco_touch $name { $iterm connect $target }",
            "}",
            "",
            "proc eco_disconnect {name pin net} {",
            "  set iterm [eco_pin $name $pin]",
            "  set found [$iterm getNet]",
            '  if {$found == "NULL" || [$found getName] != $net} { error "eco: $name/$pin is not on $net" }',
            "  eco_touch $name { $iterm disconnect }",
            "}",
            "",
            "proc eco_remove_inst {name} {",
            "  set inst [eco_inst $name]",
            '  if {[$inst isDoNotTouch]} { error "eco: $name is dont_touch" }',
            "  odb::dbInst_destroy $inst",
            "}",
            "",
            "proc eco_remove_net {name} {",
            "  set net [eco_net $name]",
            '  if {[$net getITermCount] || [$net getBTermCount]} { error "eco: net $name is in use" }',
            "  odb::dbNet_destroy $net",
            "}",
            "",
        ]

        def quote(name):
            if any(c in name for c in "{}") or name.endswith("\\"):
                raise EcoError(f"cannot quote '{name}' for Tcl")
            return "{" + name + "}"

        def inst(name):
            return quote(instance_name(name))

        def net(name):
            return quote(database_name(name))

        removed = {name for name, _ in self.removed}
        created = {name for name, _ in self.created}
        sections = [
            ("Disconnections", [f"eco_disconnect {inst(n)} {p} {net(o)}" for n, p, o in self.disconnects
                                if n not in removed]),
            ("New nets", [f"eco_add_net {net(n)}" for n in self.created_nets if n not in self.removed_nets]),
            ("New instances", [f"eco_add_inst {m} {inst(n)}" for n, m in self.created]),
            ("Connections", [f"eco_connect {inst(n)} {p} {net(o)}" for n, p, o in self.connects]),
            ("Dead logic", [f"eco_remove_inst {inst(n)}" for n, _ in self.removed if n not in created]),
            ("Dead nets", [f"eco_remove_net {net(n)}" for n in self.removed_nets if n not in self.created_nets]),
        ]
        for title, body in sections:
            if body:
                lines += [f"# {title}", *body, ""]
        count = len(self.created) + len(self.removed) + len(self.connects) + len(self.disconnects)
        lines.append(f'puts "eco: {count} edits, $eco_touched on dont_touch instances"')
        return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

class Stopwatch:
    def __init__(self):
        self.steps = {}
        self.start = time.monotonic()

    def lap(self, step):
        now = time.monotonic()
        self.steps[step] = round(now - self.start, 2)
        print(f"eco: {step:<32} {now - self.start:6.2f} s", flush=True)
        self.start = now


# Synthesis names a register after its RTL bit and the cell type it
# inferred, such as $_DFFE_PP_ or $_SDFFE_PP0P_. A register whose type
# changed keeps its bit, so the two are paired when the bit is unique.
def pair_registers(first, second, library):
    def registers(netlist, other):
        found = collections.defaultdict(list)
        for name, cell in netlist.cells.items():
            master = library.get(cell.master)
            if name not in other.cells and master and master.kind in ("flop", "latch", "gate"):
                found[CELL_SUFFIX.sub("", name)].append(name)
        return found

    ours, theirs = registers(first, second), registers(second, first)
    pairs = {}
    for stem, names in ours.items():
        if len(names) == 1 and len(theirs.get(stem, ())) == 1:
            pairs[theirs[stem][0]] = names[0]
    second.rename(pairs)
    return pairs


def load(paths, settings, clock):
    netlists = []
    for path in paths:
        netlists.append(Netlist(path))
        clock.lap(f"read {os.path.basename(path)}")
    wanted = set()
    for netlist in netlists:
        wanted.update(cell.master for cell in netlist.cells.values() if cell.pins)
    wanted.update(master for master, _ in TIE_CELLS.values())
    wanted.add(PORT_BUFFER[0])
    used = set(wanted)
    twins = [SCAN_TWIN.match(name) for name in used]
    wanted.update(f"SDF{m.group(1)}{m.group(2)}_{m.group(3)}" for m in twins if m)
    library = Library(read_liberty(settings.liberty or default_liberty(), wanted))
    clock.lap("read liberty")
    missing = sorted(name for name in used if library.get(name) is None)
    kit = [name for name in missing if KIT_CELL.search(name)]
    if kit:
        raise EcoError(f"no Liberty view of {len(kit)} kit cells, such as {', '.join(kit[:3])}")
    if missing:
        print(f"eco: black boxes {', '.join(missing)}", flush=True)
    for master, pin in TIE_CELLS.values():
        if library.get(master) is None or pin not in library.get(master).outputs:
            raise EcoError(f"no Liberty view of tie cell {master}")
    pairs = pair_registers(netlists[0], netlists[1], library)
    if pairs:
        print(f"eco: {len(pairs)} registers paired by RTL bit, such as "
              f"{min(pairs)} with {pairs[min(pairs)]}", flush=True)
    simulations = []
    for netlist in netlists:
        simulations.append(Simulation(netlist, library, settings))
        clock.lap(f"simulate {os.path.basename(netlist.path)}")
    for simulation in simulations:
        unknown = sorted(simulation.inferred)
        if unknown:
            print(f"eco: {simulation.netlist.path}: pin directions of {', '.join(unknown)} "
                  "taken from the netlist", flush=True)
        if simulation.undriven:
            print(f"eco: {simulation.netlist.path}: {len(simulation.undriven)} undriven nets, "
                  f"such as {simulation.undriven[0]}", flush=True)
    return library, simulations, pairs


def run_compare(settings):
    clock = Stopwatch()
    _, (first, second), pairs = load(settings.compare, settings, clock)
    result = compare(first, second)
    clock.lap("compare")
    names = ("first", "second")
    lines = differences(result, *names)
    for line in lines:
        print(line)
    if pairs:
        print(f"eco: {len(pairs)} registers of the second netlist go by the names of the first")
    print(f"eco: {result['compared']} points compared, {len(lines)} differences")
    if result["open_clocks"]:
        print(f"eco: {len(result['open_clocks'])} registers with an open clock pin, "
              f"such as {result['open_clocks'][0]}")
    return 1 if lines else 0


def run_patch(settings):
    clock = Stopwatch()
    library, (layout_sim, new_sim), pairs = load([settings.layout, settings.new], settings, clock)
    result = compare(layout_sim, new_sim)
    clock.lap("compare")

    # Faults
    faults = []
    faults += [f"point only in the layout: {point_name(k)}" for k in result["only_first"]]
    faults += [f"clock differs: {n}" for n in result["clocks"]]
    faults += [f"register only in the layout: {n}" for n in result["sequential_first"]]
    for fault in faults[:20]:
        print(f"eco: {fault}")
    if len(faults) > 20:
        print(f"eco: {len(faults) - 20} more faults in {settings.report}")

    # Edits
    patch = Patch(layout_sim, new_sim, library, settings)
    if not faults:
        patch.add_registers(result["sequential_second"])
        for key in result["changed"] + result["only_second"]:
            patch.fix_point(key)
        for register in patch.registers:
            cell = patch.new.cells[register["name"]]
            master = library.get(cell.master)
            for pin in master.data_pins + master.async_pins:
                patch.attach(register["name"], pin, patch.target(register["name"], pin))
    clock.lap("patch")
    patch.sweep()
    clock.lap("sweep")

    # Simulate the edited layout again: it must now match the new netlist
    check = compare(Simulation(patch.layout, library, settings), new_sim)
    leftover = differences(check, "layout", "new")
    clock.lap("verify")

    # Report
    added = collections.Counter(master for _, master in patch.created)
    report = {
        "layout":                settings.layout,
        "new":                   settings.new,
        "patterns":              settings.patterns,
        "seed":                  settings.seed,
        "compared_points":       result["compared"],
        "changed_points":        [point_name(k) for k in result["changed"] + result["only_second"]],
        "changed_count":         len(result["changed"]) + len(result["only_second"]),
        "new_registers":         patch.registers,
        "layout_only_registers": result["sequential_first"],
        "registers_paired":      [{"layout": layout_name, "new": new_name}
                                  for new_name, layout_name in sorted(pairs.items())],
        "macro_pins_changed":    [point_name(k) for k in result["changed"] + result["only_second"]
                                  if k[0] == "cell" and k[1] in layout_sim.boxes],
        "clock_changes":         result["clocks"],
        "faults":                faults,
        "cells_added":           dict(sorted(added.items())),
        "cells_added_count":     len(patch.created),
        "cells_removed":         [{"name": n, "master": m} for n, m in patch.removed],
        "cells_removed_count":   len(patch.removed),
        "nets_added":            [n for n in patch.created_nets if n not in patch.removed_nets],
        "nets_removed":          patch.removed_nets,
        "nets_reused":           sorted(patch.reused),
        "nets_reused_count":     len(patch.reused),
        "pins_disconnected":     [f"{n}/{p}" for n, p, _ in patch.disconnects],
        "verify_differences":    leftover,
        "open_clocks_after":     len(check["open_clocks"]),
        "seconds":               clock.steps,
    }
    if not faults and not leftover:
        with open(settings.tcl, "w") as stream:
            stream.write(patch.tcl())
    clock.lap("write")
    report["seconds"] = clock.steps
    with open(settings.report, "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")

    print(f"eco: {result['compared']} points compared, {report['changed_count']} changed, "
          f"{len(patch.registers)} new registers")
    print(f"eco: {len(patch.created)} cells added, {len(patch.removed)} removed, "
          f"{len(report['nets_added'])} nets added, {len(patch.removed_nets)} removed, "
          f"{len(patch.reused)} reused")
    if faults or leftover:
        for line in leftover[:20]:
            print(f"eco: after the edits: {line}")
        print("eco: no Tcl written", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", help="netlist written from the routed database")
    parser.add_argument("--new", help="netlist from synthesis of the changed design")
    parser.add_argument("--compare", nargs=2, metavar=("FIRST", "SECOND"))
    parser.add_argument("--liberty", nargs="+", help="kit SS libraries under FLOW_HOME when left out")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-enable", default="scan_enable")
    parser.add_argument("--scan-names", nargs="+", default=["scan_in", "scan_out"],
                        help="ports and macro pins of the scan chains, left out of the comparison")
    settings = parser.parse_args()
    if settings.patterns < 4 * EXERCISED:
        parser.error(f"--patterns must be at least {4 * EXERCISED}")
    try:
        if settings.compare:
            return run_compare(settings)
        if not (settings.layout and settings.new and settings.tcl and settings.report):
            parser.error("--layout, --new, --tcl and --report are needed, or --compare")
        return run_patch(settings)
    except EcoError as error:
        print(f"eco: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
