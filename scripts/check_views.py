#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

DESIGN = "lyonnesse_deq"
TOP = "view_top"
SCAN_ENABLE = "scan_en"
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")
SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
EXEMPT_REASONS = {
    "reset": "asynchronous reset, bounded by set_max_delay alone (no port budget)",
    "case": "held constant by set_case_analysis",
    "scan": "scan port while set_case_analysis holds scan_en at 0",
    "forwarded": "forwarded clock, checked by its clock arc and arrival instead",
    "open": "reaches no cell in the routed layout (an input that the logic ignores)",
}
SDC_SECTIONS = ["Timing Constraints", "Environment", "Design Rules"]
SDC_QUERIES = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell",
               "get_lib_cells": "library cell", "get_nets": "net"}
SDC_PASSED = {"set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_load", "set_driving_cell",
              "set_false_path", "set_min_delay", "set_multicycle_path"}
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SIZE", "ORIGIN",
                  "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE", "LAYER", "RECT", "DATABASE"}


class CheckError(Exception):
    pass


# ROUTED DEF
# The header, the PINS section and the connections of the NETS section are
# read. Every statement of the PINS section must be understood.

def transform(point, origin, orient):
    x, y = point
    turned = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
              "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turned:
        raise CheckError("unknown pin orientation %s" % orient)
    dx, dy = turned[orient]
    return origin[0] + dx, origin[1] + dy


def parse_def_pin(words, scale):
    if len(words) < 2 or words[0] != "-":
        raise CheckError("PINS statement does not start with a name: %s" % " ".join(words[:6]))
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError("pin %s: unparsed word %s" % (pin["name"], words[index]))
        key = words[index + 1]
        index += 2
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key == "PORT":
            ports.append({"layers": [], "place": None})
        elif key == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            rect = words[index + 1:index + 9]
            if len(rect) != 8 or rect[0] != "(" or rect[3] != ")" or rect[4] != "(" or rect[7] != ")":
                raise CheckError("pin %s: unparsed LAYER shape" % pin["name"])
            box = (int(rect[1]), int(rect[2]), int(rect[5]), int(rect[6]))
            ports[-1]["layers"].append((words[index], box))
            index += 9
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise CheckError("pin %s: unparsed placement" % pin["name"])
            if not ports:
                ports.append({"layers": [], "place": None})
            ports[-1]["place"] = ((int(words[index + 1]), int(words[index + 2])), words[index + 4])
            index += 5
        else:
            raise CheckError("pin %s: unparsed keyword %s" % (pin["name"], key))
    for port in ports:
        if port["place"] is None:
            raise CheckError("pin %s is not placed" % pin["name"])
        origin, orient = port["place"]
        for layer, box in port["layers"]:
            corners = [transform((box[0], box[1]), origin, orient), transform((box[2], box[3]), origin, orient)]
            xs = sorted(point[0] for point in corners)
            ys = sorted(point[1] for point in corners)
            pin["shapes"].append((layer, (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
    if not pin["shapes"]:
        raise CheckError("pin %s has no shape" % pin["name"])
    return pin


def read_def(path):
    layout = {"scale": None, "die": None, "pins": {}, "open": set()}
    expected = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if expected == "done":
                if words[:1] == ["NETS"]:
                    read_open_nets(handle, layout)
                    break
                continue
            if expected is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["scale"] = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [int(word) for word in words if re.match(r"-?\d+$", word)]
                    if len(values) != 4:
                        raise CheckError("%s:%d: DIEAREA is not one rectangle" % (path, number))
                    layout["die"] = values
                elif words[:1] == ["PINS"]:
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise CheckError("%s: unterminated PINS statement" % path)
                if len(layout["pins"]) != expected:
                    raise CheckError("%s: PINS %d announced, %d read" % (path, expected, len(layout["pins"])))
                expected = "done"
                continue
            statement.extend(words)
            if statement and statement[-1] == ";":
                pin = parse_def_pin(statement[:-1], layout["scale"])
                layout["pins"][pin["name"]] = pin
                statement = []
        else:
            raise CheckError("%s has no complete PINS and NETS sections" % path)
    if layout["scale"] is None or layout["die"] is None:
        raise CheckError("%s has no UNITS or DIEAREA before its PINS" % path)
    die = [value / layout["scale"] for value in layout["die"]]
    layout["die"] = (die[0], die[1], die[2], die[3])
    return layout


# A port whose net reaches no cell pin, such as an input that the logic
# ignores, has no arc in a timing view and no path in the flat timing.
def read_open_nets(handle, layout):
    connections = None
    for line in handle:
        words = line.split()
        if words[:2] == ["END", "NETS"]:
            return
        if words[:1] == ["-"]:
            connections = []
            words = words[2:]
        if connections is None:
            continue
        text = " ".join(words)
        connections += re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0].split(";")[0])
        if "+" in words or ";" in words or text.endswith(";"):
            if connections and all(term[0] == "PIN" for term in connections):
                layout["open"].update(term[1] for term in connections)
            connections = None
    raise CheckError("the NETS section does not end")


def signal_pins(layout):
    return {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# LEF ABSTRACT

def read_lef(path):
    macros = {}
    macro = None
    pin = None
    block = None
    layer = None
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            where = "%s:%d" % (path, number)
            if head == "END":
                if len(words) == 1:
                    if block is None:
                        raise CheckError("%s: END without a block" % where)
                    block = None
                    layer = None
                elif words[1] == "LIBRARY":
                    finished = True
                    break
                elif words[1] == "UNITS":
                    continue
                elif pin is not None and words[1] == pin["name"]:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    macro = None
                else:
                    raise CheckError("%s: unexpected END %s" % (where, words[1]))
                continue
            if head == "UNITS":
                continue
            if head == "MACRO":
                macro = {"name": words[1], "size": None, "class": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
                macros[words[1]] = macro
                continue
            if head == "PIN" and macro is not None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                continue
            if head in ("PORT", "OBS") and macro is not None:
                block = head
                layer = None
                continue
            if head not in LEF_STATEMENTS or words[-1] != ";":
                raise CheckError("%s: unparsed line '%s'" % (where, line.strip()))
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                if block is None or layer is None or len(words) != 6:
                    raise CheckError("%s: RECT outside a layer" % where)
                box = tuple(float(word) for word in words[1:5])
                if block == "PORT":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].append((layer, box))
            elif macro is None:
                continue
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif head == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif head == "USE" and pin is not None:
                pin["use"] = words[1]
    if macro is not None or pin is not None or not finished:
        raise CheckError("%s ends before END LIBRARY" % path)
    return macros


# LIBERTY
# A group is (type, arguments, attributes, subgroups); an attribute is
# (name, value). Syntax that does not fit stops the check.

def liberty_tokens(text, path):
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise CheckError("%s:%d: unparsed text '%s'" % (path, line, text[position:position + 20]))
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = list(liberty_tokens(text, path))
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != token:
            found = tokens[index] if index < len(tokens) else ("end of file", "end")
            raise CheckError("%s:%s: expected '%s', found '%s'" % (path, found[1], token, found[0]))
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                values.append(tokens[index][0].strip('"'))
            index += 1
        index += 1
        return values

    def statements():
        nonlocal index
        attributes = []
        groups = []
        while index < len(tokens) and tokens[index][0] != "}":
            name, line = tokens[index]
            index += 1
            if tokens[index][0] == ":":
                index += 1
                value = []
                while tokens[index][0] != ";":
                    if tokens[index][0] in "{}":
                        raise CheckError("%s:%d: attribute %s has no ';'" % (path, line, name))
                    value.append(tokens[index][0])
                    index += 1
                index += 1
                attributes.append((name, " ".join(value).strip('"')))
            elif tokens[index][0] == "(":
                values = arguments()
                if tokens[index][0] == ";":
                    index += 1
                    attributes.append((name, values))
                elif tokens[index][0] == "{":
                    index += 1
                    inner_attributes, inner_groups = statements()
                    expect("}")
                    groups.append((name, values, inner_attributes, inner_groups))
                else:
                    raise CheckError("%s:%d: %s(...) is neither a group nor an attribute" % (path, line, name))
            else:
                raise CheckError("%s:%d: unparsed statement at '%s'" % (path, line, name))
        return attributes, groups

    try:
        attributes, groups = statements()
    except IndexError:
        raise CheckError("%s ends inside a statement" % path)
    if index != len(tokens) or attributes or len(groups) != 1 or groups[0][0] != "library":
        raise CheckError("%s does not hold exactly one library group" % path)
    return groups[0]


def attribute(group, name, default=None):
    for key, value in group[2]:
        if key == name:
            return value
    return default


def liberty_pins(cell):
    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1][0]] = (group, attribute(group, "direction"))
        elif group[0] == "bus":
            for inner in group[3]:
                if inner[0] == "pin":
                    if ":" in inner[1][0]:
                        raise CheckError("bus pin range %s is not handled" % inner[1][0])
                    pins[inner[1][0]] = (inner, attribute(inner, "direction", attribute(group, "direction")))
    return pins


def timing_arcs(pin_group):
    arcs = []
    for group in pin_group[3]:
        if group[0] == "timing":
            arcs.append((attribute(group, "related_pin"), attribute(group, "timing_type", "combinational")))
    return arcs


# CONSTRAINTS
# Each mode's port-to-clock table is taken from the mode's SDC view, which
# the timer wrote as it read the constraints: one command a statement and
# every object named. A command that the check does not know, a statement
# that does not end or a missing section stops the check, so that a
# constraint is never silently left out of the table.

def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = []
        while index < len(text) and (depth or not text[index].isspace()):
            char = text[index]
            if depth and depth[-1] == '"':
                if char == '"':
                    depth.pop()
            elif char in "[{":
                depth.append(char)
            elif char == '"':
                depth.append(char)
            elif char in "]}":
                if not depth or {"]": "[", "}": "{"}[char] != depth[-1]:
                    raise CheckError("%s: unbalanced '%s'" % (where, char))
                depth.pop()
            index += 1
        if depth:
            raise CheckError("%s: unbalanced '%s'" % (where, depth[-1]))
        words.append(text[start:index])
    return words


def sdc_statements(path):
    """The statements of a written SDC file with their first line, and the titles of its comment lines."""
    statements = []
    titles = []
    parts = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not parts:
                if not line.strip():
                    continue
                if line.lstrip().startswith("#"):
                    titles.append(line.strip().lstrip("#").strip())
                    continue
                start = number
            if line.endswith("\\"):
                parts.append(line[:-1])
                continue
            parts.append(line)
            statements.append((start, " ".join(parts)))
            parts = []
    if parts:
        raise CheckError("%s:%d: statement does not end" % (path, start))
    return statements, titles


def sdc_number(word, where):
    try:
        return float(word)
    except ValueError:
        raise CheckError("%s: '%s' is not a number" % (where, word[:40]))


class Constraints:
    def __init__(self, ports):
        self.ports = ports                  # name -> DEF direction
        self.design = None
        self.clocks = {}                    # clock -> source port
        self.generated = {}                 # clock -> master clock
        self.forwarded = {}                 # port -> generated clock
        self.budgets = {}                   # port -> {clock: set of (kind, side)}
        self.delays = {}                    # (kind, port, side) -> (clock, delay)
        self.cases = {}
        self.max_delay_ports = set()

    def objects(self, word, where):
        """(type, name) pairs of an object query, or of a list of them."""
        match = re.match(r"\[(\w+) (.*)\]$", word, re.S)
        if not match:
            raise CheckError("%s: '%s' is not an object query" % (where, word[:60]))
        command, words = match.group(1), tcl_words(match.group(2), where)
        if command == "list":
            return [pair for item in words for pair in self.objects(item, where)]
        if command not in SDC_QUERIES or len(words) != 1:
            raise CheckError("%s: unhandled object query '%s'" % (where, word[:60]))
        names = words[0][1:-1].split() if words[0].startswith("{") else [words[0]]
        kind = SDC_QUERIES[command]
        for name in names:
            if kind == "port" and name not in self.ports:
                raise CheckError("%s: %s is no port of the layout" % (where, name))
        return [(kind, name) for name in names]

    def names(self, word, kind, where):
        pairs = self.objects(word, where)
        if not pairs or any(found != kind for found, _ in pairs):
            raise CheckError("%s: '%s' holds objects other than %ss" % (where, word[:60], kind))
        return [name for _, name in pairs]

    def single(self, word, kind, where):
        names = self.names(word, kind, where)
        if len(names) != 1:
            raise CheckError("%s: '%s' is not one %s" % (where, word[:60], kind))
        return names[0]

    def options(self, words, where, valued, flags):
        options = {}
        positional = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in valued:
                if index + 1 >= len(words):
                    raise CheckError("%s: %s %s has no value" % (where, words[0], word))
                options[word] = words[index + 1]
                index += 1
            elif word in flags:
                options[word] = True
            elif re.match(r"-[a-z_]+$", word):
                raise CheckError("%s: %s option %s is not handled" % (where, words[0], word))
            else:
                positional.append(word)
            index += 1
        return options, positional

    def statement(self, words, where):
        command = words[0]
        if command == "current_design" and len(words) == 2:
            self.design = words[1]
        elif command == "create_clock":
            options, positional = self.options(words, where, {"-name", "-period", "-waveform", "-comment"}, {"-add"})
            if "-name" not in options or len(positional) != 1:
                raise CheckError("%s: create_clock without a name or a port" % where)
            self.clocks[options["-name"]] = self.single(positional[0], "port", where)
        elif command == "create_generated_clock":
            options, positional = self.options(
                words, where, {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-duty_cycle",
                               "-edges", "-edge_shift", "-comment"}, {"-add", "-invert", "-combinational"})
            if "-name" not in options or "-master_clock" not in options or len(positional) != 1:
                raise CheckError("%s: create_generated_clock without a name, a master clock or a target" % where)
            name = options["-name"]
            self.generated[name] = self.single(options["-master_clock"], "clock", where)
            target = self.objects(positional[0], where)
            if target[0][0] == "port":
                self.forwarded[self.single(positional[0], "port", where)] = name
        elif command in ("set_input_delay", "set_output_delay"):
            options, positional = self.options(words, where, {"-clock", "-reference_pin"},
                                               {"-max", "-min", "-add_delay"})
            if "-clock" not in options or len(positional) != 2:
                raise CheckError("%s: %s without a clock, a value or ports" % (where, command))
            clock = self.single(options["-clock"], "clock", where)
            value = sdc_number(positional[0], where)
            sides = [side for side in ("max", "min") if "-" + side in options] or ["max", "min"]
            kind = "input" if command == "set_input_delay" else "output"
            for port in self.names(positional[1], "port", where):
                if self.ports[port] not in (kind.upper(), "INOUT"):
                    raise CheckError("%s: %s on the %s port %s" % (where, command, self.ports[port].lower(), port))
                self.budgets.setdefault(port, {}).setdefault(clock, set()).update((kind, side) for side in sides)
                for side in sides:
                    self.delays[(kind, port, side)] = (clock, value)
        elif command == "set_case_analysis" and len(words) == 3:
            for kind, name in self.objects(words[2], where):
                if kind == "port":
                    self.cases[name] = words[1]
        elif command == "set_max_delay":
            options, positional = self.options(words, where, {"-from", "-to", "-through"},
                                               {"-ignore_clock_latency"})
            if len(positional) != 1:
                raise CheckError("%s: set_max_delay without one value" % where)
            if "-from" in options:
                self.max_delay_ports |= {name for kind, name in self.objects(options["-from"], where)
                                         if kind == "port"}
        elif command not in SDC_PASSED:
            raise CheckError("%s: unparsed constraint '%s'" % (where, " ".join(words)[:80]))

    def read(self, path):
        statements, titles = sdc_statements(path)
        found = [title for title in titles if title in SDC_SECTIONS]
        if found != SDC_SECTIONS:
            raise CheckError("%s: sections %s, not %s" % (path, ", ".join(found) or "none", ", ".join(SDC_SECTIONS)))
        for line, text in statements:
            where = "%s:%d" % (path, line)
            self.statement(tcl_words(text, where), where)
        if self.design != DESIGN:
            raise CheckError("%s: current_design is %s, not %s" % (path, self.design, DESIGN))

    def root(self, clock):
        seen = []
        while clock in self.generated:
            if clock in seen:
                raise CheckError("generated clocks loop through %s" % clock)
            seen.append(clock)
            clock = self.generated[clock]
        if clock not in self.clocks:
            raise CheckError("clock %s has no create_clock" % clock)
        return clock

    def source_port(self, clock):
        return self.clocks[self.root(clock)]


def read_mode(views, mode, ports):
    path = os.path.join(views, "%s_%s.sdc" % (DESIGN, mode))
    constraints = Constraints(ports)
    constraints.read(path)
    if not constraints.clocks:
        raise CheckError("%s creates no clock" % path)
    if not constraints.budgets:
        raise CheckError("%s sets no port budget" % path)
    for clock in constraints.generated:
        constraints.root(clock)
    return constraints


def port_roles(constraints, open_ports):
    """Each signal port's role in the mode, its clock's source port and its budgets."""
    roles = {}
    clock_ports = set(constraints.clocks.values())
    scan_off = constraints.cases.get(SCAN_ENABLE) == "0"
    for port in constraints.ports:
        budgets = constraints.budgets.get(port, {})
        if len(budgets) > 1:
            raise CheckError("port %s is budgeted on several clocks: %s" % (port, ", ".join(sorted(budgets))))
        source = constraints.source_port(next(iter(budgets))) if budgets else None
        needs = next(iter(budgets.values())) if budgets else set()
        if port in clock_ports:
            role = "clock"
        elif port in constraints.forwarded:
            role, source = "forwarded", constraints.source_port(constraints.forwarded[port])
        elif port in constraints.cases:
            role = "case"
        elif port in open_ports:
            role = "open"
        elif scan_off and SCAN_PORT.match(port):
            role = "scan"
        elif port in constraints.max_delay_ports and not budgets:
            role = "reset"
        elif budgets:
            role = "budget"
        else:
            raise CheckError("port %s has no clock in the constraints and no exemption" % port)
        roles[port] = (role, source, needs)
    return roles


# REPORT

class Report:
    def __init__(self):
        self.rows = []

    def add(self, rule, passed, detail=""):
        self.rows.append((rule, passed, detail))

    def print(self, title):
        width = max(len(row[0]) for row in self.rows)
        for rule, passed, detail in self.rows:
            print("%-*s  %s  %s" % (width, rule, "pass" if passed else "FAIL", detail))
        failed = [row for row in self.rows if not row[1]]
        print("%s %s" % (title, "FAIL" if failed else "PASS"))
        return 1 if failed else 0


def listing(items, count=4):
    items = sorted(items)
    text = ", ".join(items[:count])
    return text + (" and %d more" % (len(items) - count) if len(items) > count else "")


# ABSTRACT AGAINST THE ROUTED LAYOUT

def close(first, second):
    return all(abs(a - b) < 0.0015 for a, b in zip(first, second))


def edge_of(box, die):
    sides = [side for side, touching in (("west", abs(box[0] - die[0]) < 0.0015), ("east", abs(box[2] - die[2]) < 0.0015),
                                         ("south", abs(box[1] - die[1]) < 0.0015), ("north", abs(box[3] - die[3]) < 0.0015))
             if touching]
    return "+".join(sides) or "inside"


def check_lef(layout, lef_path, report):
    macros = read_lef(lef_path)
    if DESIGN not in macros:
        raise CheckError("%s has no MACRO %s" % (lef_path, DESIGN))
    macro = macros[DESIGN]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.add("LEF macro class BLOCK", macro["class"] == "BLOCK", "class %s" % macro["class"])
    report.add("LEF size is the die", macro["size"] is not None and close(macro["size"], (width, height)) and
               close(macro["origin"], (0.0, 0.0)),
               "LEF %s, DEF die %.3f x %.3f" % ("%.3f x %.3f" % macro["size"] if macro["size"] else "none", width, height))

    missing, extra, direction, use, shapes, edges = [], [], [], [], [], []
    for name, pin in layout["pins"].items():
        abstract = macro["pins"].get(name)
        if abstract is None:
            missing.append(name)
            continue
        if abstract["direction"] != pin["direction"]:
            direction.append("%s %s/%s" % (name, abstract["direction"], pin["direction"]))
        if abstract["use"] != pin["use"]:
            use.append("%s %s/%s" % (name, abstract["use"], pin["use"]))
        if pin["use"] in ("POWER", "GROUND"):
            inside = all(any(layer == def_layer and box[0] >= def_box[0] - 0.0015 and box[1] >= def_box[1] - 0.0015 and
                             box[2] <= def_box[2] + 0.0015 and box[3] <= def_box[3] + 0.0015
                             for def_layer, def_box in pin["shapes"])
                         for layer, box in abstract["shapes"])
            if not abstract["shapes"] or not inside:
                shapes.append("%s (%d shapes, not all on the DEF's)" % (name, len(abstract["shapes"])))
            continue
        wanted = sorted(pin["shapes"])
        found = sorted(abstract["shapes"])
        if len(wanted) != len(found) or any(a[0] != b[0] or not close(a[1], b[1]) for a, b in zip(wanted, found)):
            shapes.append("%s LEF %s, DEF %s" % (name, found[:1], wanted[:1]))
        if {edge_of(box, die) for _, box in found} != {edge_of(box, die) for _, box in wanted}:
            edges.append(name)
    extra = [name for name in macro["pins"] if name not in layout["pins"]]
    power = [name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    signals = len(layout["pins"]) - len(power)
    report.add("LEF pins: every DEF port present", not missing, "%d signal and %d supply ports; missing %s"
               % (signals, len(power), listing(missing) if missing else "none"))
    report.add("LEF pins: none beyond the DEF", not extra, listing(extra))
    report.add("LEF pin directions and uses", not direction and not use, listing(direction + use))
    report.add("LEF pin shapes: DEF layers and rectangles", not shapes, listing(shapes, 2))
    report.add("LEF pin shapes: DEF edges", not edges, listing(edges))
    report.add("LEF supply pins present", len(power) >= 2 and all(name in macro["pins"] for name in power),
               ", ".join("%s %s" % (name, layout["pins"][name]["use"]) for name in sorted(power)))


# TIMING VIEWS AGAINST THE CONSTRAINTS

def check_liberty(layout, path, mode, corner, constraints, report):
    library = read_liberty(path)
    label = "%s %s" % (mode, corner)
    name = "%s_%s_%s" % (DESIGN, mode, corner)
    cells = [group for group in library[3] if group[0] == "cell"]
    if library[1] != [name] or len(cells) != 1 or cells[0][1] != [DESIGN]:
        raise CheckError("%s is not library %s with the one cell %s" % (path, name, DESIGN))
    if attribute(library, "time_unit") != "1ps":
        raise CheckError("%s: time unit %s, not 1ps" % (path, attribute(library, "time_unit")))
    cell = cells[0]
    pins = liberty_pins(cell)
    signals = signal_pins(layout)
    roles = port_roles(constraints, layout["open"])
    clock_ports = set(constraints.clocks.values())
    resets = {port for port, role in roles.items() if role[0] == "reset"}

    missing = [port for port in signals if port not in pins]
    extra = [port for port in pins if port not in signals]
    direction = [port for port in signals if port in pins and
                 (pins[port][1] or "").upper() != signals[port]["direction"]]
    supplies = {group[1][0] for group in cell[3] if group[0] == "pg_pin"}
    wanted_supplies = {pin for pin, data in layout["pins"].items() if data["use"] in ("POWER", "GROUND")}
    report.add("%s: Liberty ports are the DEF's" % label, not missing and not extra and not direction and
               supplies == wanted_supplies,
               "%d ports; missing %s, extra %s, direction %s, supplies %s" %
               (len(pins), listing(missing) or "none", listing(extra) or "none", listing(direction) or "ok",
                " ".join(sorted(supplies))))
    unmarked = [port for port in clock_ports if port in pins and attribute(pins[port][0], "clock") != "true"]
    report.add("%s: clock ports marked as clocks" % label, not unmarked, listing(unmarked))

    absent, crossing, stray = [], [], []
    counted = 0
    for port, (group, _) in pins.items():
        if port not in roles:
            continue
        role, source, needs = roles[port]
        if role in ("clock", "reset", "case", "open"):
            continue
        arcs = timing_arcs(group)
        for related, kind in arcs:
            if role == "forwarded":
                if kind != "combinational" or related not in clock_ports:
                    stray.append("%s %s from %s" % (port, kind, related))
            elif related in clock_ports:
                if related != source:
                    crossing.append("%s %s from %s" % (port, kind, related))
            elif kind != "combinational" or related not in resets:
                stray.append("%s %s from %s" % (port, kind, related))
        if role == "forwarded":
            counted += 1
            if (source, "combinational") not in arcs:
                absent.append("%s combinational from %s" % (port, source))
        if role != "budget":
            continue
        counted += 1
        types = {kind for related, kind in arcs if related == source}
        if ("input", "max") in needs and not types & SETUP_TYPES:
            absent.append("%s setup from %s" % (port, source))
        if ("input", "min") in needs and not types & HOLD_TYPES:
            absent.append("%s hold from %s" % (port, source))
        if any(kind == "output" for kind, _ in needs) and not types & EDGE_TYPES:
            absent.append("%s clock-to-output from %s" % (port, source))
    report.add("%s: arcs each port's budget needs" % label, not absent,
               "%d ports checked; missing %s" % (counted, listing(absent) if absent else "none"))
    report.add("%s: no arc across asynchronous clocks" % label, not crossing, listing(crossing))
    report.add("%s: no other arc" % label, not stray, listing(stray))


def exempt_lines(layout, constraints):
    lines = []
    for mode, mode_constraints in constraints.items():
        roles = port_roles(mode_constraints, layout["open"])
        for role in ("reset", "case", "scan", "forwarded", "open"):
            names = sorted(port for port, (kind, _, _) in roles.items() if kind == role)
            if names:
                lines.append("%s exempt, %s: %s" % (mode, EXEMPT_REASONS[role], listing(names, 6)))
    return lines


# STAMPS
# Every view but the GDS begins with the manifest's first line as a
# comment, and the manifest holds each file's size and checksum.

def check_manifest(views, names, report):
    path = os.path.join(views, "MANIFEST.txt")
    if not os.path.exists(path):
        report.add("views stamped and listed in MANIFEST.txt", False, "no MANIFEST.txt")
        return
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0] or lines[1]:
        raise CheckError("%s does not begin with the stamp line and a blank line" % path)
    stamp = lines[0]
    listed = {}
    for line in lines[2:]:
        words = line.split()
        if len(words) != 3 or not words[1].isdigit():
            raise CheckError("%s: unparsed line '%s'" % (path, line[:60]))
        listed[words[0]] = (int(words[1]), words[2])
    unlisted, changed, unstamped = [], [], []
    for name in names:
        file = os.path.join(views, name)
        if name not in listed:
            unlisted.append(name)
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if (os.path.getsize(file), digest.hexdigest()) != listed[name]:
            changed.append(name)
        if not name.endswith(".gds"):
            with open(file, errors="replace") as handle:
                if stamp not in handle.readline():
                    unstamped.append(name)
    report.add("views stamped and listed in MANIFEST.txt", not unlisted and not changed and not unstamped,
               "not listed %s; changed %s; first line without the stamp %s; stamp '%s'" %
               (listing(unlisted) or "none", listing(changed) or "none", listing(unstamped) or "none", stamp))


def run_files(args):
    report = Report()
    try:
        layout = read_def(args.def_file)
        ports = {name: pin["direction"] for name, pin in signal_pins(layout).items()}
        modes = args.modes.split()
        corners = args.corners.split()
        libraries = ["%s_%s_%s.lib" % (DESIGN, mode, corner) for mode in modes for corner in corners]
        wanted = [DESIGN + ".v", DESIGN + ".gds"] + ["%s_%s.sdc" % (DESIGN, mode) for mode in modes] + \
                 ["%s_%s.spef" % (DESIGN, corner) for corner in corners]
        absent = [name for name in wanted if not os.path.exists(os.path.join(args.views, name))]
        report.add("netlist, layout, parasitics and constraints present", not absent,
                   "missing %s" % listing(absent) if absent else "%d files" % len(wanted))
        present = [name for name in wanted + libraries + [DESIGN + ".lef"]
                   if os.path.exists(os.path.join(args.views, name))]
        check_manifest(args.views, present, report)
        check_lef(layout, args.lef or os.path.join(args.views, DESIGN + ".lef"), report)
        constraints = {mode: read_mode(args.views, mode, ports) for mode in modes}
        for mode in modes:
            for corner in corners:
                path = os.path.join(args.views, "%s_%s_%s.lib" % (DESIGN, mode, corner))
                check_liberty(layout, path, mode, corner, constraints[mode], report)
        notes = exempt_lines(layout, constraints)
    except (OSError, CheckError, ValueError, KeyError, IndexError) as error:
        print("cannot check the views: %s" % error)
        print("VIEW FILES FAIL")
        return 2
    for line in notes:
        print(line)
    return report.print("VIEW FILES")


# TOP NETLIST
# Every signal port of the layout, as buses where the DEF has bit names.

def run_netlist(args):
    try:
        layout = read_def(args.def_file)
        buses = {}
        for name, pin in signal_pins(layout).items():
            match = re.match(r"(.+)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            buses.setdefault(base, {"direction": pin["direction"].lower(), "bits": []})["bits"].append(bit)
        lines = ["// Generated by scripts/check_views.py from %s." % args.def_file,
                 "module %s (%s);" % (TOP, ", ".join(sorted(buses)))]
        for base in sorted(buses):
            bits = buses[base]["bits"]
            if bits == [None]:
                lines.append("  %s %s;" % (buses[base]["direction"], base))
            elif None in bits or sorted(bits) != list(range(len(bits))):
                raise CheckError("port %s has bits that are not 0 to %d" % (base, len(bits) - 1))
            else:
                lines.append("  %s [%d:0] %s;" % (buses[base]["direction"], len(bits) - 1, base))
        connections = ",\n    ".join(".%s(%s)" % (base, base) for base in sorted(buses))
        lines += ["", "  %s u_block (\n    %s);" % (DESIGN, connections), "endmodule"]
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except (OSError, CheckError, ValueError) as error:
        print("cannot write the top netlist: %s" % error)
        return 2
    return 0


# FLAT AGAINST MODEL
# The flat figure compared is the one without the reconvergence credit of
# the reference register, which the top cannot have. Both are reported.

def read_table(path, session, case):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "view timing %s %s" % (session, case) or lines[-1] != "end":
        raise CheckError("%s is not a complete %s table of %s" % (path, session, case))
    table = {"slack": {}, "forwarded": {}, "budgets": {}}
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if words[0] == "slack" and len(words) == 7:
            values = [None if word == "none" else float(word) for word in words[3:]]
            table["slack"][words[1]] = (words[2], values)
        elif words[0] == "forwarded" and len(words) == 5:
            table["forwarded"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] in ("input", "output"):
            words = [word[1:-1] if word.startswith("{") else word for word in tcl_words(line, path)]
            if len(words) != 7:
                raise CheckError("%s:%d: unparsed budget '%s'" % (path, number, line[:60]))
            table["budgets"][tuple(words[:3])] = (words[3], float(words[4]))
        elif words[0] not in ("clock", "generated", "uncertainty", "case", "driver", "load", "derate"):
            raise CheckError("%s:%d: unparsed line '%s'" % (path, number, line[:60]))
    if not table["slack"]:
        raise CheckError("%s has no port slacks" % path)
    return table


def worst(values):
    numbers = [value for value in values if value is not None]
    return min(numbers) if numbers else None


def figure(value):
    return "%9s" % ("none" if value is None else "%.1f" % value)


def run_timing(args):
    report = Report()
    rows = []
    misses = []
    try:
        layout = read_def(args.def_file)
        ports = {name: pin["direction"] for name, pin in signal_pins(layout).items()}
        for mode in args.modes.split():
            constraints = read_mode(args.views, mode, ports)
            roles = port_roles(constraints, layout["open"])
            budgets = {key: (constraints.root(clock), value) for key, (clock, value) in constraints.delays.items()}
            compared = sorted(port for port, (role, _, _) in roles.items() if role == "budget")
            for corner in args.corners.split():
                case = "%s_%s" % (mode, corner)
                flat = read_table(os.path.join(args.tables, "flat_%s.ports" % case), "flat", case)
                top = read_table(os.path.join(args.tables, "top_%s.ports" % case), "top", case)
                absent = [port for port in compared if port not in flat["slack"] or port not in top["slack"]]
                report.add("%s: every budgeted port in both sessions" % case, not absent, listing(absent))

                # The flat session reads the constraints themselves, which
                # must still be the ones that the SDC view was written from.
                # A budget on another clock or of another value is listed
                # ahead of one that is missing.
                differ = []
                for key in sorted(set(budgets) | set(flat["budgets"])):
                    view, session = budgets.get(key), flat["budgets"].get(key)
                    if view is None or session is None or view[0] != session[0] or abs(view[1] - session[1]) > 0.001:
                        differ.append((view is None or session is None, key[1], "%s %s %s: view %s, flat %s" % (
                            key + tuple("none" if pair is None else "%s %.1f" % pair for pair in (view, session)))))
                differ.sort(key=lambda item: item[0])
                report.add("%s: flat session's budgets are the SDC view's" % case, not differ,
                           "%d budgets; %d differ%s" % (len(budgets), len(differ), " at %s; first %s" % (
                               listing({item[1] for item in differ}), differ[0][2]) if differ else ""))
                beyond = []
                largest = (0.0, "")
                for port in compared:
                    if port in absent:
                        continue
                    direction, flat_values = flat["slack"][port]
                    model_values = top["slack"][port][1]
                    for check, flat_value, model_value in (("setup", flat_values[2], model_values[0]),
                                                          ("hold", flat_values[3], model_values[1])):
                        if flat_value is None and model_value is None:
                            continue
                        if flat_value is None or model_value is None:
                            beyond.append((float("inf"), port, check, flat_value, model_value))
                            continue
                        difference = model_value - flat_value
                        if abs(difference) > abs(largest[0]):
                            largest = (difference, "%s %s" % (port, check))
                        if abs(difference) > args.tolerance:
                            beyond.append((abs(difference), port, check, flat_value, model_value))
                report.add("%s: port slacks, model against flat within %.0f ps" % (case, args.tolerance), not beyond,
                           "%d of %d checks beyond; largest %+.1f ps at %s" %
                           (len(beyond), 2 * (len(compared) - len(absent)), largest[0], largest[1] or "-"))
                misses += [(case,) + miss for miss in sorted(beyond, key=lambda item: -item[0])[:args.list]]

                for port in sorted(port for port, (role, _, _) in roles.items() if role == "forwarded"):
                    if port not in flat["forwarded"] or port not in top["forwarded"]:
                        raise CheckError("%s: no %s arrival in the flat or the top table" % (case, port))
                    root, early, late = flat["forwarded"][port]
                    model = top["forwarded"][port]
                    passed = abs(model[1] - early) <= args.tolerance and abs(model[2] - late) <= args.tolerance
                    report.add("%s: %s arrival, model against flat" % (case, port), passed,
                               "flat %.1f:%.1f ps, model %.1f:%.1f ps" % (early, late, model[1], model[2]))

                for kind, check in (("input", 0), ("input", 1), ("output", 0), ("output", 1)):
                    chosen = [port for port in compared if port not in absent and flat["slack"][port][0] == kind]
                    flat_worst = worst(flat["slack"][port][1][check] for port in chosen)
                    plain_worst = worst(flat["slack"][port][1][check + 2] for port in chosen)
                    model_worst = worst(top["slack"][port][1][check] for port in chosen)
                    rows.append("%-14s %-6s %-5s %s %s %s" % (case, kind, ("setup", "hold")[check], figure(flat_worst),
                                                              figure(plain_worst), figure(model_worst)))
        if not rows:
            raise CheckError("no mode or corner was compared")
    except (OSError, CheckError, ValueError, KeyError, IndexError) as error:
        print("cannot compare the port slacks: %s" % error)
        print("VIEW TIMING FAIL")
        return 2

    print("worst port slack in ps: flat, flat without the reconvergence credit, timing view at the top")
    print("%-14s %-6s %-5s %9s %9s %9s" % ("case", "port", "check", "flat", "no credit", "model"))
    print("\n".join(rows))
    if misses:
        print("ports beyond %.0f ps, largest first (flat without credit, model):" % args.tolerance)
        for case, _, port, check, flat_value, model_value in misses:
            print("  %-14s %-18s %-5s %s %s" % (case, port, check, figure(flat_value), figure(model_value)))
    return report.print("VIEW TIMING")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the routed layout and the constraints.")
    parser.add_argument("part", choices=("files", "netlist", "timing"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", help="folder of the abstract, the timing views and the SDC views")
    parser.add_argument("--lef", help="abstract, if not the one in --views")
    parser.add_argument("--modes", default="func_fast func_slow shift")
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--tables", help="folder of the flat and top port tables")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--list", type=int, default=8, help="ports listed beyond the tolerance per case")
    parser.add_argument("--output", help="top netlist to write")
    args = parser.parse_args()
    if args.part in ("files", "timing") and not args.views:
        parser.error("%s needs --views" % args.part)
    if args.part == "netlist" and not args.output:
        parser.error("netlist needs --output")
    if args.part == "timing" and not args.tables:
        parser.error("timing needs --tables")
    return {"files": run_files, "netlist": run_netlist, "timing": run_timing}[args.part](args)


if __name__ == "__main__":
    sys.exit(main())
