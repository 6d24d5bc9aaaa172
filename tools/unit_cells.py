#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, from the instance paths that synthesis keeps."""
import argparse
import collections
import pathlib
import re
import sys

STATEMENT = re.compile(r"^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
MACROS = ("fakeram", "fakeregfile")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
RTL_INSTANCE = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(")
TOP_GLUE = "(top-level glue)"
COLUMNS = ("counted", "register", "hold", "reg_inv", "adder", "other", "buffer", "tie", "macro", "tap_fill")


class NetlistError(Exception):
    pass


def kind(cell):
    if cell.startswith(MACROS):
        return "macro"
    if not KIT_CELL.match(cell):
        return None
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap_fill"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    return "logic"


# RTL HIERARCHY
def rtl_modules(rtl_dir):
    modules = {}
    for path in sorted(pathlib.Path(rtl_dir).glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = {name: module for module, name in RTL_INSTANCE.findall(match.group(2))}
    if not modules:
        raise NetlistError(f"no RTL modules in {rtl_dir}")
    return modules


def unit_of(path, modules, top, expand):
    """The deepest expanded unit of a cell, or None if the path leaves the RTL's hierarchy."""
    scopes = re.split(r"[./]", path)[:-1]
    if not scopes:
        return TOP_GLUE
    module = top
    walked = []
    unit = None
    for scope in scopes:
        walked.append(scope)
        if not scope.startswith("u_"):
            continue
        if scope not in modules.get(module, {}):
            return None
        module = modules[module][scope]
        if unit is None or unit in expand:
            unit = ".".join(walked)
    return unit or TOP_GLUE


# NETLIST
def read_netlist(netlist):
    try:
        text = pathlib.Path(netlist).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {netlist}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise NetlistError(f"{netlist} does not end with endmodule")

    top = None
    cells = []
    for statement in statements[:-1]:
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        if statement.startswith("module"):
            if top is not None:
                raise NetlistError(f"{netlist} holds more than one module; it must be flat")
            top = re.match(r"module\s+(\w+)", statement).group(1)
            continue
        match = STATEMENT.match(statement)
        if not match or top is None:
            raise NetlistError(f"cannot read statement: {statement[:120]}")
        cell, name, pins = match.groups()
        cells.append((cell, name.lstrip("\\"), dict(PIN.findall(pins))))
    if not cells:
        raise NetlistError(f"{netlist} holds no cells")
    return top, cells


# REGISTER SELECTS AND INVERTERS
def drivers(cells):
    driver = {}
    for index, (cell, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = index
    return driver


def register_logic(cells, kinds):
    """Cells that hold a register's value (its D input reads its own output) and inverters after registers."""
    driver = drivers(cells)
    register_of = {}
    for index, (cell, name, pins) in enumerate(cells):
        if kinds[index] == "register":
            for pin in ("Q", "QN"):
                if pins.get(pin):
                    register_of[pins[pin]] = index
    inverters = {}
    for index, (cell, name, pins) in enumerate(cells):
        if cell.startswith("INV") and pins.get("A") in register_of:
            inverters[pins["Y"]] = register_of[pins["A"]]
    holds = set()
    for index, (cell, name, pins) in enumerate(cells):
        if kinds[index] != "register" or pins.get("D") not in driver:
            continue
        select = driver[pins["D"]]
        if kinds[select] != "logic":
            continue
        for pin, net in cells[select][2].items():
            if pin not in OUTPUT_PINS and (register_of.get(net) == index or inverters.get(net) == index):
                holds.add(select)
    inverter_cells = {driver[net] for net in inverters}
    return holds, inverter_cells - holds


# REGISTER GROUPS
def register_groups(cells, kinds, units, prefix):
    """Flops of each RTL register under a path, and the logic cells whose output reaches them first."""
    driver = drivers(cells)
    flops = collections.Counter()
    owner = {}
    frontier = []
    outputs = {}
    for index, (cell, name, pins) in enumerate(cells):
        if kinds[index] != "register" or not name.startswith(prefix):
            continue
        group = re.sub(r"\$_.*", "", re.sub(r"\[\d+\]", "[]", name[len(prefix):]))
        flops[group] += 1
        for pin in ("Q", "QN"):
            if pins.get(pin):
                outputs[pins[pin]] = group
        if pins.get("D") in driver:
            frontier.append((driver[pins["D"]], group))

    # Breadth first, so a shared cell goes to the register nearest to it.
    while frontier:
        following = []
        for index, group in frontier:
            if index in owner or kinds[index] != "logic" or not cells[index][1].startswith(prefix):
                continue
            owner[index] = group
            for pin, net in cells[index][2].items():
                if pin not in OUTPUT_PINS and net in driver:
                    following.append((driver[net], group))
        frontier = following
    logic = collections.Counter(owner.values())
    outside = collections.Counter()
    for index, (cell, name, pins) in enumerate(cells):
        if cell.startswith("INV") and pins.get("A") in outputs and not name.startswith(prefix):
            outside[units[index]] += 1
    return flops, logic, outside


# TABLE
def row(label, counts):
    return f"{label:44s} " + " ".join(f"{counts[column]:8d}" for column in COLUMNS)


def main():
    parser = argparse.ArgumentParser(description="cells of a flat netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, one module a file")
    parser.add_argument("--expand", action="append", default=[], help="unit path whose units get rows of their own")
    parser.add_argument("--registers", action="append", default=[], help="unit path whose registers are listed")
    args = parser.parse_args()
    expand = set(args.expand or ["u_core"])

    try:
        top, cells = read_netlist(args.netlist)
        modules = rtl_modules(args.rtl)
    except NetlistError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1
    if top not in modules:
        print(f"unit_cells: no RTL module {top} in {args.rtl}", file=sys.stderr)
        return 1

    kinds = [kind(cell) for cell, name, pins in cells]
    unknown = sorted({cell for (cell, name, pins), which in zip(cells, kinds) if which is None})
    if unknown:
        print(f"unit_cells: {len(unknown)} unknown cell types, e.g. {', '.join(unknown[:5])}", file=sys.stderr)
        return 1
    units = [unit_of(name, modules, top, expand) for cell, name, pins in cells]
    lost = [name for (cell, name, pins), unit in zip(cells, units) if unit is None]
    if lost:
        print(f"unit_cells: cannot assign {len(lost)} cells to an RTL unit, e.g. {', '.join(lost[:5])}", file=sys.stderr)
        return 1

    # COUNTS
    holds, inverters = register_logic(cells, kinds)
    own = collections.defaultdict(collections.Counter)
    threshold = collections.Counter()
    for index, ((cell, name, pins), which, unit) in enumerate(zip(cells, kinds, units)):
        counts = own[unit]
        if which in ("logic", "register"):
            counts["counted"] += 1
            if which == "register":
                counts["register"] += 1
            elif index in holds:
                counts["hold"] += 1
            elif index in inverters:
                counts["reg_inv"] += 1
            elif cell.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
                counts["adder"] += 1
            else:
                counts["other"] += 1
        else:
            counts[which] += 1
        if which not in ("macro", "tap_fill"):
            threshold[cell.rsplit("_", 1)[1]] += 1

    total = collections.Counter()
    for counts in own.values():
        total.update(counts)
    paths = sorted(own)
    print(f"{'unit':44s} " + " ".join(f"{column:>8s}" for column in COLUMNS))
    for unit in sorted({path.split(".")[0] if path != TOP_GLUE else path for path in paths}):
        children = [path for path in paths if path.startswith(unit + ".")]
        if not children:
            print(row(unit, own[unit]))
            continue
        subtotal = collections.Counter()
        for path in [unit] + children:
            subtotal.update(own[path])
        print(row(unit, subtotal))
        print(row(f"  {unit}, own cells", own[unit]))
        for path in children:
            depth = path.count(".") - unit.count(".")
            nested = collections.Counter()
            for other in paths:
                if other == path or other.startswith(path + "."):
                    nested.update(own[other])
            print(row("  " * depth + path[len(unit) + 1:], nested))
    print(row("total", total))
    print(f"counted: logic cells and registers, with buffers, ties, macros, taps and fill aside; "
          f"standard cells with buffers and ties: {total['counted'] + total['buffer'] + total['tie']}")
    print("hold: a cell in front of a register's D that reads the register's own output; "
          "reg_inv: an inverter on a register's output; adder: FA, HA, MAJ, XOR and XNOR cells")

    for prefix in args.registers:
        flops, logic, outside = register_groups(cells, kinds, units, prefix + ".")
        if not flops:
            print(f"unit_cells: no registers under {prefix}", file=sys.stderr)
            return 1
        print(f"registers of {prefix}: {sum(flops.values())} flops, {sum(logic.values())} cells of input logic")
        for group, number in sorted(flops.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {group:60s} {number:6d} {logic[group]:6d}")
        for place, number in sorted(outside.items()):
            print(f"  inverters on these registers in {place}: {number}")

    # THRESHOLDS
    cells_counted = sum(threshold.values())
    for flavour, number in sorted(threshold.items()):
        print(f"threshold {flavour:5s} {number:8d} {100.0 * number / cells_counted:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
