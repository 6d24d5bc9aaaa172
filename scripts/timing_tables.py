#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

MODES = ("func_fast", "func_slow", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")

# Key, name, and whether every scenario must have such a path
CATEGORIES = (
    ("reg_to_reg", "register to register", True),
    ("macro_to_reg", "macro to register", True),
    ("reg_to_macro", "register to macro", True),
    ("in_to_reg", "input to register or macro", True),
    ("reg_to_out", "register or macro to output", True),
    ("in_to_out", "input to output", False),
    ("macro_to_macro", "macro to macro", False),
)
CATEGORY_NAMES = {key: name for key, name, _ in CATEGORIES}
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)_")

# The sign-off paths shown: setup at SS, hold at SS and FF
EXCERPTS = [(mode, "SS", "setup") for mode in MODES] + [
    (mode, corner, "hold") for mode in MODES for corner in ("SS", "FF")]
EXCERPT_LINES = 10


class TableError(Exception):
    pass


# SCENARIO REPORTS
FIGURE_LINE = re.compile(r"^(setup_wns_ps|setup_tns_ps|hold_wns_ps|hold_tns_ps) (-?\d+\.\d+)$")
PATH_LINE = re.compile(r"^path (\w+) (setup|hold) (-?\d+\.\d+) (\S+) (\S+) (\S+) (\S+)$")
NO_PATH_LINE = re.compile(r"^path (\w+) (setup|hold) none$")


def read_scenario(folder, mode, corner):
    path = os.path.join(folder, f"scenario_{mode}_{corner}.rpt")
    if not os.path.isfile(path):
        raise TableError(f"missing scenario report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    scenario = {"figures": {}, "paths": {}, "database": None, "named": False}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            raise TableError(f"{where}: line after end: {line!r}")
        if line == "end":
            ended = True
        elif line.startswith("scenario "):
            if line.split() != ["scenario", mode, corner]:
                raise TableError(f"{where}: report of another scenario: {line!r}")
            scenario["named"] = True
        elif re.match(r"^database \S+$", line):
            scenario["database"] = line.split()[1]
        elif FIGURE_LINE.match(line):
            key, value = FIGURE_LINE.match(line).groups()
            scenario["figures"][key] = float(value)
        elif PATH_LINE.match(line):
            category, check, slack, group, role, start, end = PATH_LINE.match(line).groups()
            scenario["paths"][(category, check)] = {
                "slack": float(slack), "group": "path delay" if group == "path_delay" else group,
                "role": role.replace("_", " "), "start": start, "end": end}
        elif NO_PATH_LINE.match(line):
            category, check = NO_PATH_LINE.match(line).groups()
            scenario["paths"][(category, check)] = None
        else:
            raise TableError(f"{where}: unparsed line {line!r}")
    if not ended:
        raise TableError(f"{path}: no end line, the report is cut short")
    if not scenario["named"] or scenario["database"] is None:
        raise TableError(f"{path}: no scenario or database line")
    for key in FIGURES:
        if key not in scenario["figures"]:
            raise TableError(f"{path}: no {key} line")
    for key, _, required in CATEGORIES:
        for check in CHECKS:
            if (key, check) not in scenario["paths"]:
                raise TableError(f"{path}: no {check} line for {key}")
            if required and scenario["paths"][(key, check)] is None:
                raise TableError(f"{path}: no {check} path for {key}")
    return scenario


# SIGN-OFF RUN
def read_figures(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise TableError(f"missing sign-off report {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            raise TableError(f"{path}: {error}")
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key in figures:
                    if not isinstance(figures[key], (int, float)):
                        raise TableError(f"{path}: {key} is no number: {figures[key]!r}")
                    found[(mode, corner, check)] = figures[key] * 1000.0
    return found


PATH_ROW = re.compile(r"^\s*((?:-?\d+\.\d+|\d+)(?:\s+(?:-?\d+\.\d+|\d+))*)\s+(\S.*)$")
PIN = re.compile(r"^[v^] (\S+) \((\S+)\)$")
KNOWN_ROWS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
    r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
    r"|clock gating (setup|hold) time|([v^] )?(input|output) external delay|max_delay|min_delay"
    r"|data arrival time|data required time|slack \((MET|VIOLATED)\))$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


def parse_rows(lines, where):
    rows = []
    for line in lines:
        stripped = line.strip()
        if not stripped or re.match(r"^-+$", stripped) or HEADER.match(stripped):
            continue
        match = PATH_ROW.match(line)
        if not match:
            raise TableError(f"{where}: unparsed line {line!r}")
        numbers = [float(value) for value in match.group(1).split()]
        text = match.group(2).strip()
        pin = PIN.match(text)
        if not pin and not KNOWN_ROWS.match(text):
            raise TableError(f"{where}: unparsed line {line!r}")
        rows.append({
            "line": line.rstrip(), "text": text, "time": numbers[-1],
            "delay": numbers[-2] if len(numbers) >= 2 else 0.0,
            "pin": pin.group(1) if pin else None, "cell": pin.group(2) if pin else None})
    return rows


def read_paths(path, path_type):
    if not os.path.isfile(path):
        raise TableError(f"missing sign-off timing report {path}")
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    for line in blocks[0].splitlines():
        if line.strip() and not line.startswith("[WARNING"):
            raise TableError(f"{path}: unparsed line {line!r}")
    paths = []
    for index, block in enumerate(blocks[1:], 1):
        where = f"{path}, path {index}"
        lines = [line for line in block.splitlines() if not line.startswith("[WARNING")]
        head = {}
        body = []
        field = None
        for line in lines:
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+(?: \S+)*?)(?: (\(.*\)))?$", line)
            if match and not body:
                field = match.group(1)
                head[field] = match.group(2)
                head[field + " note"] = match.group(3) or ""
            elif re.match(r"^\s+\(.*\)$", line) and field in ("Startpoint", "Endpoint") and not body:
                head[field + " note"] = line.strip()
            else:
                body.append(line)
        for field in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if field not in head:
                raise TableError(f"{where}: no {field} line")
        if head["Path Type"] != path_type:
            raise TableError(f"{where}: a {head['Path Type']} path, not {path_type}")
        rows = parse_rows(body, where)
        texts = [row["text"] for row in rows]
        for needed in ("data arrival time", "data required time"):
            if needed not in texts:
                raise TableError(f"{where}: no {needed} line")
        slack = [row for row in rows if row["text"].startswith("slack (")]
        if len(slack) != 1:
            raise TableError(f"{where}: no single slack line")
        paths.append({
            "start": head["Startpoint"], "start_note": head["Startpoint note"],
            "end": head["Endpoint"], "end_note": head["Endpoint note"],
            "group": head["Path Group"], "rows": rows, "slack": slack[0]["time"] * 1000.0})
    if not paths:
        raise TableError(f"{path}: no path")
    return paths


def side_of(name, note, rows, port_word):
    if f"{port_word} port" in note:
        return "in" if port_word == "input" else "out"
    for row in rows:
        if row["pin"] and row["pin"].startswith(name + "/"):
            return "macro" if MACRO_CELL.match(row["cell"]) else "reg"
    raise TableError(f"no pin of {name} in its path")


def category_of(path):
    start = side_of(path["start"], path["start_note"], path["rows"], "input")
    end = side_of(path["end"], path["end_note"], path["rows"], "output")
    if start == "in":
        return "in_to_out" if end == "out" else "in_to_reg"
    if end == "out":
        return "reg_to_out"
    return {("reg", "reg"): "reg_to_reg", ("macro", "reg"): "macro_to_reg",
            ("reg", "macro"): "reg_to_macro", ("macro", "macro"): "macro_to_macro"}[(start, end)]


# The launch and capture clock pins, the first and last pin of the data
# path, the slowest stages between them, the margins and the slack.
def telling_rows(path):
    rows = path["rows"]
    arrival = next(index for index, row in enumerate(rows) if row["text"] == "data arrival time")
    required = next(index for index, row in enumerate(rows) if row["text"] == "data required time")
    start_index = None
    for index in range(arrival):
        row = rows[index]
        if row["text"].endswith("(in)") and row["pin"] == path["start"]:
            start_index = index
            break
        if row["pin"] and row["pin"].startswith(path["start"] + "/"):
            start_index = index + 1
            break
    if start_index is None:
        raise TableError(f"no start of the data path from {path['start']}")
    end_index = max(index for index in range(arrival) if rows[index]["pin"])
    keep = {start_index, end_index}
    if rows[start_index - 1]["pin"] or "external delay" in rows[start_index - 1]["text"]:
        keep.add(start_index - 1)
    if "external delay" in rows[start_index - 1]["text"] and start_index >= 2 and rows[start_index - 2]["pin"]:
        keep.add(start_index - 2)
    capture = [index for index in range(arrival + 1, required)
               if rows[index]["pin"] and rows[index]["pin"].startswith(path["end"] + "/")]
    if capture:
        keep.add(capture[-1])
    for index in range(arrival + 1, required):
        text = rows[index]["text"]
        if text.startswith("library ") or "external delay" in text or text in ("max_delay", "min_delay", "clock uncertainty"):
            keep.add(index)
        if "external delay" in text and rows[index - 1]["pin"]:
            keep.add(index - 1)
    keep.add(next(index for index, row in enumerate(rows) if row["text"].startswith("slack (")))
    optional = [index for index in range(arrival + 1, required)
                if rows[index]["text"] == "clock reconvergence pessimism" and rows[index]["delay"] != 0.0]
    optional += sorted(range(start_index + 1, end_index), key=lambda index: -rows[index]["delay"])
    for index in optional:
        if len(keep) >= EXCERPT_LINES:
            break
        keep.add(index)
    lines = ["Fanout       Cap      Slew     Delay      Time   Description"]
    previous = None
    for index in sorted(keep):
        skipped = [row["text"] for row in rows[previous + 1:index]] if previous is not None else []
        if any(text not in ("data arrival time", "data required time") for text in skipped):
            lines.append("    ...")
        lines.append(rows[index]["line"])
        previous = index
    return lines


# TABLES
def grid(header, body):
    table = [header] + body
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule]
    for number, row in enumerate(table):
        lines.append("| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule.replace("-", "=") if number == 0 else rule)
    return lines


def ps(value):
    return f"{value:.1f}"


def literal(name):
    return f"``{name}``"


def slack_table(scenarios, figures):
    body = []
    session_marks = False
    for mode in MODES:
        for corner in CORNERS:
            scenario = scenarios[(mode, corner)]["figures"]
            row = [mode, corner]
            for check, figure in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
                if (mode, corner, check) in figures:
                    row.append(ps(figures[(mode, corner, check)]))
                else:
                    row.append(ps(scenario[figure]) + " (session)")
                    session_marks = True
                row.append(ps(scenario[figure.replace("wns", "tns")]))
            body.append([row[0], row[1], row[2], row[3], row[4], row[5]])
    header = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"]
    return grid(header, body), session_marks


def comparison_table(scenarios, figures):
    body = []
    for mode in MODES:
        for corner in CORNERS:
            scenario = scenarios[(mode, corner)]["figures"]
            row = [mode, corner]
            for check, figure in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
                row.append(ps(scenario[figure]))
                if (mode, corner, check) in figures:
                    signoff = figures[(mode, corner, check)]
                    row += [ps(signoff), f"{scenario[figure] - signoff:+.1f}"]
                else:
                    row += ["(none)", ""]
            body.append(row)
    header = ["mode", "corner", "setup, session", "setup, sign-off", "difference",
              "hold, session", "hold, sign-off", "difference"]
    return grid(header, body)


def category_section(key, scenarios):
    name = CATEGORY_NAMES[key]
    lines = [name[0].upper() + name[1:], "~" * len(name), ""]
    found = {(mode, corner, check): scenarios[(mode, corner)]["paths"][(key, check)]
             for mode in MODES for corner in CORNERS for check in CHECKS}
    if all(path is None for path in found.values()):
        return lines + wrap("No scenario has a path of this category.")
    worst = {}
    for check in CHECKS:
        slacks = [path["slack"] for (_, _, side), path in found.items() if side == check and path]
        worst[check] = min(slacks) if slacks else None
    body = []
    for mode in MODES:
        row = [mode]
        for check in CHECKS:
            for corner in CORNERS:
                path = found[(mode, corner, check)]
                if path is None:
                    row.append("none")
                elif abs(path["slack"] - worst[check]) < 0.005:
                    row.append(f"**{ps(path['slack'])}**")
                else:
                    row.append(ps(path["slack"]))
        body.append(row)
    header = ["mode"] + [f"{check} {corner}" for check in CHECKS for corner in CORNERS]
    lines += grid(header, body) + [""]
    for check in CHECKS:
        if worst[check] is None:
            lines += wrap(f"No scenario has a {check} path of this category.")
            continue
        limiting = [(mode, corner) for mode in MODES for corner in CORNERS
                    if found[(mode, corner, check)] and abs(found[(mode, corner, check)]["slack"] - worst[check]) < 0.005]
        path = found[limiting[0] + (check,)]
        places = []
        for corner in CORNERS:
            modes = [mode for mode, at in limiting if at == corner]
            if len(modes) == len(MODES):
                places.append(f"every mode at {corner}")
            elif modes:
                places.append(f"{' and '.join(modes)} at {corner}")
        scenario_names = " and ".join(places)
        lines += wrap(f"The {check} limit is {ps(worst[check])} ps in {scenario_names}: "
                      f"{literal(path['start'])} to {literal(path['end'])} ({path['group']}, {path['role']}).")
    return lines


# DOCUMENT
def wrap(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def write_document(arguments, scenarios, figures, excerpts):
    databases = {scenario["database"] for scenario in scenarios.values()}
    if len(databases) != 1:
        raise TableError(f"the reports come from several databases: {sorted(databases)}")
    layout = os.path.dirname(databases.pop())
    signoff = f"the sign-off run {arguments.signoff}" if arguments.signoff != "none" else "no sign-off run"
    lines = [
        f".. Generated by scripts/timing_tables.py from the layout {layout} (scenario reports in "
        f"{arguments.reports}) and {signoff}; do not edit.", "",
        "Timing by scenario", "==================", ""]
    lines += wrap(
        "Every mode (func_fast, func_slow, shift) is timed at SS, TT and FF on one routed database, "
        "one scenario to a session, with parasitics extracted for timing and propagated clocks. "
        "The sessions read each corner's standard-cell Liberty and the macros' typical-only Liberty, "
        "so every slack that involves a macro is an estimate. Slacks are in ps.")

    # SLACK BY SCENARIO
    lines += ["Slack by scenario", "-----------------", ""]
    table, session_marks = slack_table(scenarios, figures)
    if not figures:
        lines += wrap("Every figure comes from the sessions, because no sign-off run was read.")
    elif session_marks:
        lines += wrap("The setup and hold WNS come from the sign-off run's figures, the TNS from the sessions, "
                      "and a figure marked (session) from the sessions, because the sign-off run has none.")
    else:
        lines += wrap("The setup and hold WNS come from the sign-off run's figures, the TNS from the sessions.")
    lines += table + [""]
    if figures:
        apart = {}
        for check in CHECKS:
            apart[check] = max((abs(scenarios[(mode, corner)]["figures"][f"{check}_wns_ps"] - figures[(mode, corner, check)])
                                for mode in MODES for corner in CORNERS if (mode, corner, check) in figures), default=0.0)
        lines += wrap(
            "The sessions against the sign-off run, each the worst slack over all path groups. The sign-off run "
            f"extracts its own parasitics, and the two differ by up to {ps(apart['setup'])} ps on setup and "
            f"{ps(apart['hold'])} ps on hold.")
        lines += comparison_table(scenarios, figures) + [""]

    # SIGN-OFF PATHS
    lines += ["Worst paths in the sign-off run", "-------------------------------", ""]
    if not excerpts:
        lines += wrap("No sign-off run was read, so no path is shown.")
    for (mode, corner, check), path in excerpts:
        title = f"{mode}, {corner}, {check}"
        lines += [title, "~" * len(title), ""]
        lines += wrap(
            f"Slack {ps(path['slack'])} ps, path group {path['group']}, "
            f"{CATEGORY_NAMES[category_of(path)]}, from {literal(path['start'])} "
            f"to {literal(path['end'])}. Times in ns, capacitance in fF.")
        lines += ["::", ""] + ["    " + row for row in telling_rows(path)] + [""]

    # CATEGORIES
    lines += ["Worst path by category", "----------------------", ""]
    lines += wrap("The worst setup and hold slack of each path category in every scenario, from the sessions. "
                  "The scenario that limits a category is in bold.")
    for key, _, _ in CATEGORIES:
        lines += category_section(key, scenarios)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/layout/reports")
    parser.add_argument("--signoff", default="build/signoff/lyonnesse_deq",
                        help="the sign-off command's run folder, or none")
    parser.add_argument("--output", default="doc/timing_scenarios.rst")
    arguments = parser.parse_args()
    try:
        scenarios = {(mode, corner): read_scenario(arguments.reports, mode, corner)
                     for mode in MODES for corner in CORNERS}
        figures = {}
        excerpts = []
        if arguments.signoff != "none":
            if not os.path.isdir(arguments.signoff):
                raise TableError(f"missing sign-off run {arguments.signoff}")
            figures = read_figures(arguments.signoff)
            for mode, corner, check in EXCERPTS:
                paths = read_paths(os.path.join(arguments.signoff, "timing", mode, corner, f"{check}.rpt"),
                                   "max" if check == "setup" else "min")
                excerpts.append(((mode, corner, check), min(paths, key=lambda path: path["slack"])))
        write_document(arguments, scenarios, figures, excerpts)
    except TableError as error:
        print(f"timing_tables: {error}", file=sys.stderr)
        return 1
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
