#!/usr/bin/env python3
"""Find the endpoints whose logic differs between two synthesized netlists, and plan their cones for the routed database."""
import argparse
import collections
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile


class EcoError(Exception):
    pass


# LIBERTY

Pin = collections.namedtuple("Pin", "direction function clock")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info.direction == "output"]

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info.direction == "input"]


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
PIN_START = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
TYPE_GROUP = re.compile(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', re.S)
ATTRIBUTE = re.compile(r'^\s*(direction|function|clock|bus_type)\s*:\s*"?([^";]*)"?\s*;', re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError("cannot read Liberty %s: %s" % (path, error))
        widths = {}
        for name, body in TYPE_GROUP.findall(text):
            low = re.search(r"bit_to\s*:\s*(\d+)", body)
            high = re.search(r"bit_from\s*:\s*(\d+)", body)
            if low and high:
                widths[name] = (int(high.group(1)), int(low.group(1)))
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        if not starts:
            raise EcoError("Liberty %s defines no cell" % path)
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            if name in cells:
                continue
            cells[name] = parse_cell(name, text[start:end], widths)
    return cells


def parse_cell(name, text, widths):
    cell = Cell(name)
    pins = list(PIN_START.finditer(text))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        attributes = {}
        for key, value in ATTRIBUTE.findall(body):
            attributes.setdefault(key, value.strip())
        kind, pin = match.group(1), match.group(2)
        direction = attributes.get("direction")
        if direction is None:
            continue
        info = Pin(direction, attributes.get("function"), attributes.get("clock") == "true")
        if kind == "bus":
            bits = widths.get(attributes.get("bus_type"))
            if bits is None:
                raise EcoError("cell %s: bus %s has no known width" % (name, pin))
            for bit in range(min(bits), max(bits) + 1):
                cell.pins["%s[%d]" % (pin, bit)] = info
        elif re.match(r"^\w+\[\d+\]$", pin) or pin not in cell.pins:
            cell.pins[pin] = info
    if re.search(r"^\s*clock_gating_integrated_cell\s*:", text, re.M):
        cell.kind = "clock_gate"
    elif re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text, re.M):
        cell.kind = "register"
    elif cell.outputs() and not cell.inputs() and \
            all(cell.pins[pin].function in ("0", "1") for pin in cell.outputs()):
        cell.kind = "tie"
    elif any(cell.pins[pin].function is None for pin in cell.outputs()):
        cell.kind = "macro"
    return cell


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


class Netlist:
    """A flat netlist: ports, cells and their pin connections by bit."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}          # bit name -> direction
        self.cells = {}          # name -> [master, {pin: net}]
        self.escaped = set()     # names written as escaped identifiers
        self.vectors = {}        # name -> (msb, lsb)
        self.alias = {}
        self.read()

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A port's name wins, so that nets are known by their ports.
        if second in self.ports and first not in self.ports:
            first, second = second, first
        self.alias[second] = first

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError("cannot read netlist %s: %s" % (self.path, error))
        tokens = TOKEN.findall(COMMENTS.sub(" ", text))
        if "endmodule" not in tokens:
            raise EcoError("%s: no complete module" % self.path)
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            word = self.next()
            if word != "module":
                raise EcoError("%s: expected module, found %r" % (self.path, word))
            modules += 1
            if modules > 1:
                raise EcoError("%s: holds more than one module; a flat netlist is needed" % self.path)
            self.read_module()
        del self.tokens
        for cell in self.cells.values():
            cell[1] = {pin: self.find(net) for pin, net in cell[1].items()}

    def next(self):
        if self.position >= len(self.tokens):
            raise EcoError("%s: ends early" % self.path)
        word = self.tokens[self.position]
        self.position += 1
        return word

    def expect(self, word):
        found = self.next()
        if found != word:
            raise EcoError("%s: expected %r, found %r near token %d" % (self.path, word, found, self.position))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self, word):
        if word.startswith("\\"):
            plain = word[1:]
            self.escaped.add(plain)
            return plain
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", word):
            raise EcoError("%s: unexpected %r near token %d" % (self.path, word, self.position))
        return word

    def read_range(self):
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def read_module(self):
        self.module = self.name(self.next())
        if self.peek() == "(":
            while self.next() != ")":
                pass
        self.expect(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration(word)
            elif word == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise EcoError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
                for target, source in zip(left, right):
                    self.join(source, target)
            else:
                self.read_instance(word)

    def read_declaration(self, kind):
        bits = None
        if self.peek() == "[":
            bits = self.read_range()
        while True:
            name = self.name(self.next())
            if bits is not None:
                self.vectors[name] = bits
            if kind != "wire":
                step = -1 if bits and bits[0] >= bits[1] else 1
                members = [name] if bits is None else \
                    ["%s[%d]" % (name, bit) for bit in range(bits[0], bits[1] + step, step)]
                for member in members:
                    self.ports[member] = kind
            word = self.next()
            if word == ";":
                return
            if word != ",":
                raise EcoError("%s: unexpected %r in a declaration" % (self.path, word))

    def read_expression(self):
        word = self.next()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.read_expression())
                word = self.next()
                if word == "}":
                    return bits
                if word != ",":
                    raise EcoError("%s: unexpected %r in a concatenation" % (self.path, word))
        if re.match(r"^\d+'", word):
            value = word.split("'")[1].lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            width = int(word.split("'")[0])
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]
        name = self.name(word)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def read_instance(self, master):
        master = self.name(master)
        if self.peek() == "#":
            raise EcoError("%s: parameterized instance of %s" % (self.path, master))
        name = self.name(self.next())
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = self.name(self.next())
                self.expect("(")
                bits = [] if self.peek() == ")" else self.read_expression()
                self.expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                word = self.next()
                if word == ")":
                    break
                if word != ",":
                    raise EcoError("%s: unexpected %r in instance %s" % (self.path, word, name))
        self.expect(";")
        if name in self.cells:
            raise EcoError("%s: instance %s appears twice" % (self.path, name))
        self.cells[name] = [master, pins]

    def database_name(self, name):
        """The name as the layout database keeps it: an escaped identifier keeps its brackets escaped."""
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name


class Graph:
    """Drivers and loads of a netlist's nets, by the pin directions of the Liberty."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            if direction == "input":
                self.drive(net, ("port", port))
            elif direction == "output":
                self.loads[net].append(("port", port))
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                if pins:
                    raise EcoError("%s: no Liberty for cell %s (%s)" % (netlist.path, master, name))
                continue
            for pin, net in pins.items():
                info = cell.pins.get(pin)
                if info is None:
                    raise EcoError("%s: %s has no pin %s (instance %s)" % (netlist.path, master, pin, name))
                if info.direction == "output":
                    self.drive(net, (name, pin))
                else:
                    self.loads[net].append((name, pin))

    def drive(self, net, source):
        if net.startswith("1'b"):
            raise EcoError("%s: a constant is driven by %s" % (self.netlist.path, source))
        if net in self.driver:
            raise EcoError("%s: net %s has two drivers, %s and %s" % (self.netlist.path, net, self.driver[net], source))
        self.driver[net] = source

    def cell(self, name):
        return self.library[self.netlist.cells[name][0]]


# CONES

SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def register_key(name):
    return SUFFIX.sub("", name)


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).hexdigest()


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def patterns(*key):
    """Drawn values of a boundary point, the same in both netlists: half at even odds, a quarter each at 1 in 4 and 3 in 4."""
    draw = random.Random(repr(key))
    half, quarter = PATTERNS // 2, PATTERNS // 4
    even = draw.getrandbits(half)
    low = draw.getrandbits(quarter) & draw.getrandbits(quarter)
    high = draw.getrandbits(quarter) | draw.getrandbits(quarter)
    return even | (low << half) | (high << (half + quarter))


FUNCTION_TOKENS = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]|\s+")


def compile_function(text, pins):
    """A Liberty function as a Python function of the pins' values; ! * + map to ~ & | at the same precedence."""
    words = []
    for token in FUNCTION_TOKENS.findall(text):
        if token.isspace():
            continue
        if token in pins:
            words.append("v[%d]" % pins.index(token))
        elif token in ("0", "1"):
            words.append("0" if token == "0" else "MASK")
        else:
            words.append({"!": "~", "*": "&", "+": "|", "(": "(", ")": ")"}[token])
    if "".join(FUNCTION_TOKENS.findall(text)).replace(" ", "") != text.replace(" ", ""):
        raise EcoError("cannot read the Liberty function %r" % text)
    return eval("lambda v: (%s) & MASK" % " ".join(words), {"MASK": MASK})


class Cones:
    """Structural hashes and simulated values of every net, down to registers, clock gates, macros, ties and input ports."""

    def __init__(self, graph):
        self.graph = graph
        self.hash = {}
        self.value = {}
        self.keys = {}
        self.functions = {}
        for name, (master, pins) in graph.netlist.cells.items():
            kind = graph.library[master].kind if master in graph.library else None
            if kind == "register":
                self.keys[name] = register_key(name)
            elif kind in ("clock_gate", "macro"):
                self.keys[name] = name
        counts = collections.Counter(self.keys.values())
        for name, key in self.keys.items():
            if counts[key] > 1:
                self.keys[name] = name
        self.by_key = {key: name for name, key in self.keys.items()}

    def boundary(self, net):
        """The boundary point that drives a net, or None where logic drives it."""
        if net.startswith("1'b"):
            return ("tie", net[-1])
        source = self.graph.driver.get(net)
        if source is None:
            return ("open",)
        name, pin = source
        if name == "port":
            return ("port", pin)
        cell = self.graph.cell(name)
        if cell.kind == "tie":
            return ("tie", cell.pins[pin].function)
        if cell.kind in ("register", "clock_gate", "macro"):
            return (cell.kind, self.keys[name], pin)
        return None

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            cell = self.graph.library[master]
            self.functions[(master, pin)] = compile_function(cell.pins[pin].function, cell.inputs())
        return self.functions[(master, pin)]

    def settle(self, point, net):
        self.hash[net] = digest(*point)
        if point[0] == "tie":
            self.value[net] = MASK if point[1] == "1" else 0
        elif point[0] == "open":
            self.value[net] = 0
        else:
            self.value[net] = patterns(*point)

    def evaluate(self, net):
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.hash:
                stack.pop()
                continue
            point = self.boundary(current)
            if point is not None:
                self.settle(point, current)
                stack.pop()
                continue
            name, pin = self.graph.driver[current]
            master, pins = self.graph.netlist.cells[name]
            cell = self.graph.library[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs()
                       if input_pin in pins and pins[input_pin] not in self.hash]
            if waiting:
                if current in active:
                    raise EcoError("%s: combinational loop through %s" % (self.graph.netlist.path, name))
                active.add(current)
                stack.extend(waiting)
                continue
            inputs = tuple(sorted((input_pin, self.hash[pins[input_pin]] if input_pin in pins else "open")
                                  for input_pin in cell.inputs()))
            self.hash[current] = digest("logic", cell.pins[pin].function, inputs)
            self.value[current] = self.function(master, pin)(
                [self.value[pins[input_pin]] if input_pin in pins else 0 for input_pin in cell.inputs()])
            active.discard(current)
            stack.pop()

    def of(self, net):
        if net not in self.hash:
            self.evaluate(net)
        return self.hash[net]

    def simulated(self, net):
        if net not in self.value:
            self.evaluate(net)
        return self.value[net]

    def endpoints(self):
        """Every data input of a register, clock gate or macro, and every output port, with its net."""
        found = {}
        for name, key in self.keys.items():
            master, pins = self.graph.netlist.cells[name]
            cell = self.graph.library[master]
            for pin in cell.inputs():
                kind = "clock" if cell.pins[pin].clock else cell.kind
                found[(kind, key, pin)] = pins.get(pin)
        for port, direction in self.graph.netlist.ports.items():
            if direction == "output":
                found[("port", port, "")] = self.graph.netlist.find(port)
        return found

    def hash_of(self, net):
        return digest("open") if net is None else self.of(net)

    def value_of(self, net):
        return 0 if net is None else self.simulated(net)


# PROOF
# Equal values on drawn patterns do not make two cones equal: a decode that
# differs on one address in 2^12 passes 4,096 patterns. Every pair that
# simulation finds equal is therefore proved equal by SAT, with ABC, on an
# and-inverter graph of both cones over their shared boundary points. A pair
# that ABC refutes or leaves undecided counts as different.

def parse_function(text):
    """A Liberty function as a tree: ("pin", name), ("const", 0 or 1), ("not", x), ("and", x, y), ("or", x, y)."""
    tokens = [token for token in FUNCTION_TOKENS.findall(text) if not token.isspace()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        tree = term()
        while peek() == "+":
            take()
            tree = ("or", tree, term())
        return tree

    def term():
        tree = factor()
        while peek() == "*":
            take()
            tree = ("and", tree, factor())
        return tree

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", factor())
        if token == "(":
            tree = expression()
            if take() != ")":
                raise EcoError("cannot read the Liberty function %r" % text)
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError("cannot read the Liberty function %r" % text)
        return ("pin", token)

    tree = expression()
    if position[0] != len(tokens):
        raise EcoError("cannot read the Liberty function %r" % text)
    return tree


class Aig:
    """An and-inverter graph with structural hashing; literal 0 is false and 1 true."""

    def __init__(self):
        self.count = 0
        self.inputs = {}
        self.nodes = {}
        self.table = {}

    def input(self, key):
        if key not in self.inputs:
            self.count += 1
            self.inputs[key] = 2 * self.count
        return self.inputs[key]

    def conjoin(self, first, second):
        if first == 0 or second == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        if second == 1:
            return first
        pair = (min(first, second), max(first, second))
        if pair not in self.table:
            self.count += 1
            self.nodes[self.count] = pair
            self.table[pair] = 2 * self.count
        return self.table[pair]

    def disjoin(self, first, second):
        return self.conjoin(first ^ 1, second ^ 1) ^ 1

    def differ(self, first, second):
        return self.disjoin(self.conjoin(first, second ^ 1), self.conjoin(first ^ 1, second))

    def write(self, path, outputs):
        """Binary AIGER: inputs first, then the and-nodes in the order made, which is topological."""
        number = {}
        for literal in self.inputs.values():
            number[literal >> 1] = len(number) + 1
        for variable in sorted(self.nodes):
            number[variable] = len(number) + 1

        def renamed(literal):
            return literal if literal < 2 else 2 * number[literal >> 1] + (literal & 1)

        def encoded(value):
            data = bytearray()
            while value & ~0x7F:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as handle:
            handle.write(("aig %d %d 0 %d %d\n" % (len(number), len(self.inputs), len(outputs), len(self.nodes))).encode())
            for literal in outputs:
                handle.write(("%d\n" % renamed(literal)).encode())
            for variable in sorted(self.nodes):
                first, second = sorted((renamed(self.nodes[variable][0]), renamed(self.nodes[variable][1])), reverse=True)
                result = 2 * number[variable]
                handle.write(bytes(encoded(result - first)) + bytes(encoded(first - second)))


class Prover:
    """Proves pairs of nets of two netlists equal, over boundary points that both name alike."""

    ABC_SCRIPT = "&r miter.aig; &st; &fraig -x -C 1000; &sat -a -z -v -C 10000; &w rest.aig"
    SAT_CALLS = re.compile(r"^(Unsat|Sat|Undef)\s+calls\s+(\d+)", re.M)

    def __init__(self, abc="yosys-abc", work=None):
        self.abc = abc
        self.work = work
        self.aig = Aig()
        self.literals = {}
        self.trees = {}
        self.calls = []

    def tree(self, library, master, pin):
        if (master, pin) not in self.trees:
            self.trees[(master, pin)] = parse_function(library[master].pins[pin].function)
        return self.trees[(master, pin)]

    def literal(self, cones, net):
        """The graph's literal of a net of one netlist, built down to its boundary points."""
        memo = self.literals.setdefault(id(cones), {})
        if net is None:
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            point = cones.boundary(current)
            if point is not None:
                if point[0] == "tie":
                    memo[current] = 1 if point[1] == "1" else 0
                elif point[0] == "open":
                    memo[current] = 0
                else:
                    memo[current] = self.aig.input(point)
                stack.pop()
                continue
            name, pin = cones.graph.driver[current]
            master, pins = cones.graph.netlist.cells[name]
            cell = cones.graph.library[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs()
                       if input_pin in pins and pins[input_pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {input_pin: memo[pins[input_pin]] if input_pin in pins else 0 for input_pin in cell.inputs()}
            memo[current] = self.build(self.tree(cones.graph.library, master, pin), values)
            stack.pop()
        return memo[net]

    def build(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            if tree[1] not in values:
                raise EcoError("a Liberty function names %s, which is no input pin" % tree[1])
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values) ^ 1
        first, second = self.build(tree[1], values), self.build(tree[2], values)
        return self.aig.conjoin(first, second) if kind == "and" else self.aig.disjoin(first, second)

    def prove(self, pairs):
        """For each (cones, net, cones, net), True where the two nets are proved equal."""
        if not pairs:
            return []
        outputs = [self.aig.differ(self.literal(first, first_net), self.literal(second, second_net))
                   for first, first_net, second, second_net in pairs]
        folder = tempfile.mkdtemp(prefix="eco_proof_", dir=self.work)
        self.aig.write(os.path.join(folder, "miter.aig"), outputs)
        try:
            run = subprocess.run([self.abc, "-c", self.ABC_SCRIPT], cwd=folder, capture_output=True, text=True,
                                 timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise EcoError("ABC did not run on %s: %s" % (folder, error))
        with open(os.path.join(folder, "abc.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        rest = os.path.join(folder, "rest.aig")
        if run.returncode != 0 or not os.path.exists(rest):
            raise EcoError("ABC failed on %s (exit %d), see abc.log there" % (folder, run.returncode))
        with open(rest, "rb") as handle:
            header = handle.readline().split()
            if len(header) < 6 or header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
                raise EcoError("%s: %d outputs expected, header %r" % (rest, len(outputs), header))
            left = [int(handle.readline()) for _ in outputs]
        # The SAT solver's tally splits what sweeping left into refuted pairs and undecided ones
        tally = {kind: int(count) for kind, count in self.SAT_CALLS.findall(run.stdout)}
        if set(tally) != {"Unsat", "Sat", "Undef"}:
            raise EcoError("ABC's SAT statistics are missing from %s/abc.log" % folder)
        if tally["Sat"] + tally["Undef"] != len(left) - left.count(0):
            raise EcoError("%s: %d pairs left unproved, but the SAT solver counts %d refuted and %d undecided"
                           % (folder, len(left) - left.count(0), tally["Sat"], tally["Undef"]))
        self.calls.append({"outputs": len(outputs), "proved": left.count(0), "refuted": tally["Sat"],
                           "undecided": tally["Undef"]})
        return [literal == 0 for literal in left]



def family(master):
    """A master's function family: drive strength and threshold flavour taken off."""
    return re.sub(r"x[0-9p]+[a-z]*_.*$", "", master)


# PLAN

PORT_BUFFER = re.compile(r"^(input|output)[0-9]+$|^port_buffer_|^scan_out_buffer_")


class Plan:
    def __init__(self, old, new, routed, prefix, prover):
        self.old, self.new, self.routed = old, new, routed
        self.prefix = prefix
        self.prover = prover
        self.proved_reuse = {}
        self.reused_by_proof = 0
        self.nets = []
        self.cells = []
        self.copied = {}
        self.resolved = {}
        self.reused = 0
        self.added_registers = {}
        self.outputs = []
        self.values = {}
        # Nets of the routed database by what they compute. Repair has
        # rebuilt some of the release's gates under their old names, so the
        # routed netlist is simulated itself rather than trusted by name.
        self.by_hash = collections.defaultdict(list)
        self.by_value = collections.defaultdict(list)
        for net, (name, pin) in routed.graph.driver.items():
            if name == "port" or net in routed.netlist.ports or routed.graph.cell(name).kind == "tie":
                continue
            self.by_hash[routed.of(net)].append(net)
            if routed.value[net] not in (0, MASK):
                self.by_value[routed.value[net]].append(net)

    def new_net(self):
        name = "%snet_%d" % (self.prefix, len(self.nets))
        self.nets.append(name)
        return name

    def routed_net(self, name, pin):
        """The net on a pin of the routed database, or a new net that the pin will drive."""
        if name not in self.routed.netlist.cells:
            raise EcoError("%s is not in the routed database" % name)
        net = self.routed.netlist.cells[name][1].get(pin)
        if net is None:
            net = self.new_net()
            self.outputs.append({"instance": self.routed.netlist.database_name(name), "pin": pin, "net": net})
            self.routed.netlist.cells[name][1][pin] = net
            return net
        self.values[self.routed.netlist.database_name(net)] = self.routed.simulated(net)
        return self.routed.netlist.database_name(net)

    def leaf(self, point, net):
        kind = point[0]
        if kind == "port":
            port_net = self.routed.netlist.find(point[1])
            buffers = sorted(name for name, pin in self.routed.graph_loads(port_net)
                             if name != "port" and PORT_BUFFER.match(name))
            if buffers:
                return self.routed_net(buffers[0], "Y")
            self.values[self.routed.netlist.database_name(port_net)] = self.routed.simulated(port_net)
            return self.routed.netlist.database_name(port_net)
        if kind == "open":
            raise EcoError("net %s of the new netlist has no driver" % net)
        if kind in ("register", "clock_gate", "macro"):
            key, pin = point[1], point[2]
            if key in self.added_registers:
                entry = self.added_registers[key]
                if pin not in entry["pins"]:
                    entry["pins"][pin] = self.new_net()
                    self.values[entry["pins"][pin]] = self.new.simulated(net)
                return entry["pins"][pin]
            if key not in self.old.by_key:
                raise EcoError("boundary point %s/%s of the new netlist is neither old nor added" % (key, pin))
            found = self.routed_net(self.old.by_key[key], pin)
            self.values.setdefault(found, self.new.simulated(net))
            return found
        return None

    def resolve(self, net):
        """The database net that carries a net of the new netlist, copying cells where none does."""
        order = [net]
        while order:
            current = order[-1]
            if current in self.resolved:
                order.pop()
                continue
            point = self.new.boundary(current)
            if point is not None and point[0] != "tie":
                self.resolved[current] = self.leaf(point, current)
                order.pop()
                continue
            if point is not None:
                self.resolved[current] = self.copy_tie(current)
                order.pop()
                continue
            name, pin = self.new.graph.driver[current]
            master, pins = self.new.graph.netlist.cells[name]
            cell = self.new.graph.library[master]
            # Buffers are passed: the timing repair of the layout buffers as it needs.
            if cell.pins[pin].function.strip() in pins and len(cell.inputs()) == 1:
                source = pins[cell.pins[pin].function.strip()]
                if source not in self.resolved:
                    order.append(source)
                    continue
                self.resolved[current] = self.resolved[source]
                order.pop()
                continue
            reuse = self.reusable(current)
            if reuse is not None:
                self.resolved[current] = reuse
                self.reused += 1
                order.pop()
                continue
            waiting = [pins[input_pin] for input_pin in cell.inputs()
                       if input_pin in pins and pins[input_pin] not in self.resolved]
            if waiting:
                order.extend(waiting)
                continue
            entry = self.copy(name)
            output = self.new_net()
            entry["pins"][pin] = output
            self.values[output] = self.new.function(master, pin)(
                [self.values[self.resolved[pins[input_pin]]] if input_pin in pins else 0 for input_pin in cell.inputs()])
            self.resolved[current] = output
            order.pop()
        return self.resolved[net]

    def check(self, net, planned, where):
        """The planned logic must give the new netlist's values at an endpoint, on every drawn pattern."""
        if self.values.get(planned) != self.new.value_of(net):
            raise EcoError("the planned logic for %s differs from the new netlist in simulation" % where)

    def prepare(self, roots):
        """Proves, for every net that resolve may meet below the roots and that no routed net matches by
        structure, the routed net that simulation finds equal; only a proved one is reused."""
        seen = set()
        stack = [net for net in roots if net is not None]
        pairs = []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.new.boundary(net) is not None or self.by_hash.get(self.new.of(net)):
                continue
            name, pin = self.new.graph.driver[net]
            master, pins = self.new.graph.netlist.cells[name]
            stack.extend(pins[input_pin] for input_pin in self.new.graph.library[master].inputs() if input_pin in pins)
            candidates = sorted(self.by_value.get(self.new.simulated(net), []), key=self.rank)
            if candidates:
                pairs.append((self.new, net, self.routed, candidates[0]))
        for (_, net, _, candidate), equal in zip(pairs, self.prover.prove(pairs)):
            if equal:
                self.proved_reuse[net] = candidate

    def reusable(self, net):
        """A net of the routed database that computes the same, by structure or else by a proof."""
        candidates = sorted(self.by_hash.get(self.new.of(net), []), key=self.rank)
        if not candidates and net in self.proved_reuse:
            candidates = [self.proved_reuse[net]]
            self.reused_by_proof += 1
        if candidates:
            self.values[self.routed.netlist.database_name(candidates[0])] = self.routed.value[candidates[0]]
            return self.routed.netlist.database_name(candidates[0])
        return None

    def rank(self, net):
        """Nets behind buffers come last, since repair placed those for the timing of their own loads."""
        master = self.routed.graph.netlist.cells[self.routed.driver[net][0]][0]
        return (1 if re.match(r"(BUF|HB)", master) else 0, net)

    def copy(self, name):
        if name in self.copied:
            return self.copied[name]
        master, pins = self.new.graph.netlist.cells[name]
        cell = self.new.graph.library[master]
        entry = {"name": "%s%d" % (self.prefix, len(self.cells)), "master": master, "source": name, "pins": {}}
        for pin in cell.inputs():
            if pin in pins:
                entry["pins"][pin] = self.resolved[pins[pin]]
        self.cells.append(entry)
        self.copied[name] = entry
        return entry

    def copy_tie(self, net):
        source = self.new.graph.driver.get(net)
        if source is None:
            raise EcoError("constant %s of the new netlist needs a tie cell of the routed database's kind" % net)
        entry = self.copy(source[0])
        output = self.new_net()
        entry["pins"][source[1]] = output
        self.values[output] = self.new.simulated(net)
        return output


class Routed(Cones):
    """The routed database's netlist, as the final stage wrote it."""

    def __init__(self, netlist, library):
        super().__init__(Graph(netlist, library))
        self.netlist = netlist
        self.driver = self.graph.driver

    def graph_loads(self, net):
        return self.graph.loads.get(net, [])


# SWEEP ESTIMATE

def estimate_removed(routed, endpoint_pins, removed_registers):
    """Cells that the database will lose: the endpoints' old logic that nothing else reads, and the removed registers."""
    graph = routed.graph
    loads = {net: set(pins) for net, pins in graph.loads.items()}
    for name, pin in endpoint_pins:
        net = routed.netlist.cells[name][1].get(pin) if name != "port" else routed.netlist.find(pin)
        if net is not None and net in loads:
            loads[net].discard((name, pin))
    removed = set()
    pending = []
    for name in removed_registers:
        removed.add(name)
        for pin, net in routed.netlist.cells[name][1].items():
            if net in loads:
                loads[net].discard((name, pin))
                pending.append(net)
    pending.extend(routed.netlist.cells[name][1].get(pin) if name != "port" else None
                   for name, pin in endpoint_pins)
    while pending:
        net = pending.pop()
        if net is None or net not in graph.driver or loads.get(net):
            continue
        name, pin = graph.driver[net]
        if name == "port" or name in removed or PORT_BUFFER.match(name) or name.startswith("clk"):
            continue
        master, pins = routed.netlist.cells[name]
        cell = graph.library[master]
        if cell.kind != "logic" or net.startswith("clknet"):
            continue
        if any(loads.get(pins.get(output)) for output in cell.outputs()):
            continue
        removed.add(name)
        for input_pin in cell.inputs():
            input_net = pins.get(input_pin)
            if input_net in loads:
                loads[input_net].discard((name, input_pin))
                pending.append(input_net)
    return removed


# MAIN

def compare(old, new, limit, prover):
    """Changed, added and removed endpoints, and the register pairing."""
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_registers = {key for name, key in old.keys.items() if old.graph.cell(name).kind == "register"}
    new_registers = {key for name, key in new.keys.items() if new.graph.cell(name).kind == "register"}
    kept = old_registers & new_registers
    renamed = sorted(key for key in kept if old.by_key[key] != new.by_key[key])
    replaced = sorted(key for key in kept
                      if family(old.graph.netlist.cells[old.by_key[key]][0]) !=
                      family(new.graph.netlist.cells[new.by_key[key]][0]))
    added = sorted((new_registers - old_registers) | set(replaced))
    removed = sorted((old_registers - new_registers) | set(replaced))
    if len(added) + len(removed) > limit * max(len(old_registers), 1):
        raise EcoError("%d registers added and %d removed out of %d: the netlists do not keep register names"
                       % (len(added), len(removed), len(old_registers)))
    others_old = set(old.keys.values()) - old_registers
    others_new = set(new.keys.values()) - new_registers
    if others_old != others_new:
        raise EcoError("clock gates or macros differ: %s" % ", ".join(sorted(others_old ^ others_new)[:5]))

    # Synthesis draws the cells anew after any change of the text, so a cone
    # whose structure differs is compared by simulation first, and a cone
    # that simulation finds equal is then proved equal by SAT; one that is
    # not proved counts as changed.
    changed = []
    counts = collections.Counter()
    structure = 0
    simulated_equal = []
    for point, old_net in sorted(old_points.items()):
        kind, key, pin = point
        if key in removed or point not in new_points:
            continue
        counts[kind] += 1
        if old.hash_of(old_net) == new.hash_of(new_points[point]):
            continue
        structure += 1
        if old.value_of(old_net) != new.value_of(new_points[point]):
            changed.append(point)
        else:
            simulated_equal.append(point)
    proved = prover.prove([(old, old_points[point], new, new_points[point]) for point in simulated_equal])
    unproved = [point for point, equal in zip(simulated_equal, proved) if not equal]
    changed = sorted(changed + unproved)
    for kind, key, pin in changed:
        if kind == "clock":
            raise EcoError("the clock of %s/%s changed, which a functional ECO does not mend" % (key, pin))
    return {"changed": changed, "counts": counts, "added": added, "removed": removed, "structure": structure,
            "simulated_equal": len(simulated_equal), "unproved": len(unproved),
            "renamed": renamed, "replaced": replaced, "kept": len(kept)}


def database_pin(routed, old, point):
    kind, key, pin = point
    if kind == "port":
        net = routed.netlist.find(key)
        source = routed.driver.get(net)
        if source is not None and PORT_BUFFER.match(source[0]):
            buffer_input = routed.graph.cell(source[0]).inputs()[0]
            return {"instance": routed.netlist.database_name(source[0]), "pin": buffer_input}, (source[0], buffer_input)
        return {"port": key}, ("port", key)
    name = old.by_key[key]
    if name not in routed.netlist.cells:
        raise EcoError("endpoint %s of the synthesized netlist is not in the routed database" % name)
    return {"instance": routed.netlist.database_name(name), "pin": pin}, (name, pin)


def clock_siblings(new, old, routed, name, pin):
    """Registers of the routed database on the same clock net of the new netlist, own unit first."""
    net = new.graph.netlist.cells[name][1].get(pin)
    if net is None:
        raise EcoError("added register %s has no clock" % name)
    parent = name.rsplit(".", 1)[0] if "." in name else ""
    unit = name.split(".", 1)[0]
    ranked = []
    for load, load_pin in new.graph.loads.get(net, []):
        if load == "port" or load == name or new.graph.cell(load).kind != "register":
            continue
        key = new.keys.get(load)
        old_name = old.by_key.get(key)
        if old_name is None or old_name not in routed.netlist.cells:
            continue
        rank = 0 if load.rsplit(".", 1)[0] == parent else 1 if load.split(".", 1)[0] == unit else 2
        ranked.append((rank, old_name, load_pin))
    if not ranked:
        raise EcoError("added register %s: no register of the routed database shares its clock" % name)
    best = min(rank for rank, _, _ in ranked)
    return [{"instance": routed.netlist.database_name(other), "pin": other_pin}
            for rank, other, other_pin in sorted(ranked) if rank == best]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--routed", required=True, help="netlist written with the routed database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--output", required=True, help="change list (JSON)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", help="the change list again, as a Tcl dict for the layout stages")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--register-limit", type=float, default=0.1,
                        help="largest share of registers that may be added or removed")
    args = parser.parse_args(argv)

    try:
        library = read_liberty(args.liberty)
        old = Cones(Graph(Netlist(args.old), library))
        new = Cones(Graph(Netlist(args.new), library))
        routed = Routed(Netlist(args.routed), library)
        if old.graph.netlist.module != new.graph.netlist.module:
            raise EcoError("top modules differ: %s and %s" % (old.graph.netlist.module, new.graph.netlist.module))
        if set(old.graph.netlist.ports.items()) != set(new.graph.netlist.ports.items()):
            raise EcoError("the ports differ, which a functional ECO does not mend")
        prefixed = [name for name in routed.netlist.cells if name.startswith(args.prefix)]
        if prefixed:
            raise EcoError("the routed database already holds cells named %s*, such as %s" % (args.prefix, prefixed[0]))

        prover = Prover(work=os.path.dirname(os.path.abspath(args.report)))
        result = compare(old, new, args.register_limit, prover)
        plan = Plan(old, new, routed, args.prefix, prover)
        for key in result["added"]:
            name = new.by_key[key]
            plan.added_registers[key] = {"name": new.graph.netlist.database_name(name), "master":
                                         new.graph.netlist.cells[name][0], "source": name, "pins": {}}

        roots = []
        for kind, key, pin in result["changed"]:
            roots.append(new.graph.netlist.find(key) if kind == "port" else
                         new.graph.netlist.cells[new.by_key[key]][1].get(pin))
        for key in result["added"]:
            roots.extend(new.graph.netlist.cells[new.by_key[key]][1].values())
        plan.prepare(roots)
        result["proofs"] = prover.calls

        endpoints = []
        endpoint_pins = []
        for point in result["changed"]:
            kind, key, pin = point
            target, routed_pin = database_pin(routed, old, point)
            if kind == "port":
                new_net = new.graph.netlist.find(key)
            else:
                new_net = new.graph.netlist.cells[new.by_key[key]][1].get(pin)
            entry = {"kind": kind, "key": key, "pin": pin}
            entry.update(target)
            entry["net"] = plan.resolve(new_net) if new_net is not None else None
            plan.check(new_net, entry["net"], "%s/%s" % (key, pin))
            endpoints.append(entry)
            endpoint_pins.append(routed_pin)

        registers_added = []
        for key in result["added"]:
            name = new.by_key[key]
            entry = plan.added_registers[key]
            master, pins = new.graph.netlist.cells[name]
            cell = library[master]
            clock = None
            for pin in cell.inputs():
                if cell.pins[pin].clock:
                    clock = {"pin": pin, "siblings": clock_siblings(new, old, routed, name, pin)}
                elif pin in pins:
                    entry["pins"][pin] = plan.resolve(pins[pin])
                    plan.check(pins[pin], entry["pins"][pin], "%s/%s" % (name, pin))
            if clock is None:
                raise EcoError("added register %s has no clock pin" % name)
            entry["clock"] = clock
            registers_added.append(entry)

        registers_removed = []
        for key in result["removed"]:
            name = old.by_key[key]
            if name not in routed.netlist.cells:
                raise EcoError("removed register %s is not in the routed database" % name)
            registers_removed.append({"name": routed.netlist.database_name(name), "source": name})

        swept = estimate_removed(routed, endpoint_pins, [entry["source"] for entry in registers_removed])
        change = {
            "old_netlist": args.old, "new_netlist": args.new, "routed_netlist": args.routed, "prefix": args.prefix,
            "nets": plan.nets, "cells": plan.cells, "outputs": plan.outputs, "endpoints": endpoints,
            "registers_added": registers_added, "registers_removed": registers_removed,
        }
        tcl_text = tcl_value(change)[1:-1] if args.tcl else None
    except EcoError as error:
        print("eco_cones: %s" % error, file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        json.dump(change, handle, indent=1)
        handle.write("\n")
    if tcl_text is not None:
        with open(args.tcl, "w") as handle:
            handle.write(tcl_text + "\n")

    lines = write_report(args, old, new, result, plan, endpoints, registers_added, registers_removed, swept, routed)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    return 0


def tcl_value(value):
    """A JSON value as Tcl dicts and lists, every word in braces."""
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl_value(key), tcl_value(item)) for key, item in value.items())
    if isinstance(value, list):
        return "{%s}" % " ".join(tcl_value(item) for item in value)
    if value is None:
        return "{}"
    text = str(value)
    if "{" in text or "}" in text or text.endswith("\\"):
        raise EcoError("name %r cannot be written for Tcl" % text)
    return "{%s}" % text


def write_report(args, old, new, result, plan, endpoints, registers_added, registers_removed, swept, routed):
    lines = ["old netlist     %s (%d cells)" % (args.old, len(old.graph.netlist.cells)),
             "new netlist     %s (%d cells)" % (args.new, len(new.graph.netlist.cells)),
             "routed netlist  %s (%d cells)" % (args.routed, len(routed.netlist.cells)),
             "registers       %d kept, %d under another suffix, %d added, %d removed, %d of another kind"
             % (result["kept"], len(result["renamed"]), len(result["added"]), len(result["removed"]),
                len(result["replaced"])),
             "endpoints       %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(result["counts"].items())),
             "structure       %d endpoints differ in structure, %d of them equal in %d drawn patterns, "
             "%d of those not proved equal by SAT"
             % (result["structure"], result["simulated_equal"], PATTERNS, result["unproved"]),
             "changed         %d endpoints" % len(endpoints),
             "proofs          %s" % "; ".join("%d pairs: %d proved equal, %d refuted, %d undecided"
                                              % (call["outputs"], call["proved"], call["refuted"], call["undecided"])
                                              for call in result["proofs"]),
             "cells to add    %d (%d nets of the new netlist found in the database, %d of them by a proof)"
             % (len(plan.cells), plan.reused, plan.reused_by_proof),
             "cells to remove about %d, registers included" % len(swept),
             ""]
    lines.append("CHANGED ENDPOINTS")
    for entry in endpoints:
        where = entry.get("port") or "%s/%s" % (entry["instance"], entry["pin"])
        lines.append("  %-12s %s <- %s" % (entry["kind"], where, entry["net"]))
    lines.append("")
    lines.append("REGISTERS ADDED")
    for entry in registers_added:
        lines.append("  %s %s, clock from %s" % (entry["name"], entry["master"], entry["clock"]["siblings"][0]["instance"]))
    lines.append("")
    lines.append("REGISTERS REMOVED")
    for entry in registers_removed:
        lines.append("  %s" % entry["name"])
    if result["renamed"]:
        lines.append("")
        lines.append("REGISTERS UNDER ANOTHER SUFFIX (kept under the old name)")
        for key in result["renamed"]:
            lines.append("  %s -> %s" % (old.by_key[key], new.by_key[key]))
    lines.append("")
    lines.append("CELLS TO ADD BY MASTER")
    for master, count in sorted(collections.Counter(cell["master"] for cell in plan.cells).items()):
        lines.append("  %-28s %d" % (master, count))
    lines.append("")
    lines.append("CELLS TO REMOVE BY MASTER")
    for master, count in sorted(collections.Counter(routed.netlist.cells[name][0] for name in swept).items()):
        lines.append("  %-28s %d" % (master, count))
    return lines


if __name__ == "__main__":
    sys.exit(main())
