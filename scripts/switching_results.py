#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

SHORTEST_PHASE_NS = 0.5
LONGEST_SWITCH_CYCLES = 6.0

# Requests of one switch run, in order: two toward a stopped clk_fast, slow to fast, fast to slow,
# one with the core busy on clk_slow, slow to fast, fast to slow.
EXPECTED = ["refused", "refused", "fast", "slow", "refused", "fast", "slow"]

STATUS_BITS = [("CLK_SOURCE", 0), ("SWITCH_BUSY", 1), ("FAST_PRESENT", 2), ("SLOW_PRESENT", 3),
               ("CORE_IDLE", 4)]
EVENT_SWITCH_REFUSED = 0
EVENT_SWITCH_DONE = 1

NUMBER = r"(-?\d+(?:\.\d+)?)"
RECORD = re.compile(
    r"^SWITCH RECORD (\d+) (accepted|refused) to=(fast|slow) request_ns=%s fast_phase=%s slow_phase=%s "
    r"cycles=%s wrong_edges=(-?\d+) out_high_ns=%s out_low_ns=%s status=([0-9a-fA-F]{2}) "
    r"events=([0-9a-fA-F]{2})$" % ((NUMBER,) * 4 + (NUMBER,) * 2))
CORE = re.compile(
    r"^SWITCH CORE (\d+) high_ns=%s low_ns=%s rises=(\d+) unknown=(\d+) fast_gate_rises=(\d+) slow_gate_rises=(\d+) "
    r"first_fast_ns=%s first_slow_ns=%s out_after_fast_ns=%s out_after_slow_ns=%s$" % ((NUMBER,) * 2 + (NUMBER,) * 4))
STEADY = re.compile(r"^SWITCH STEADY high_ns=%s low_ns=%s out_high_ns=%s out_low_ns=%s$" % ((NUMBER,) * 4))

# Bench failures that a run with delays is expected to show: the bench tells the source of a
# clk_core_out edge by its time equal to a source edge, which only holds without delays, and
# checks phases against 498 ps, which the records judge against 500 ps instead. Release 1.1's
# bench ends a run of one test with "1 of 1 tests failed" and "switch: 1 tests failed" in place of
# release 1.0's count of failed checks; the failures themselves are read line by line as before.
TIMED_BENCH_FAILS = re.compile(
    r"^BENCH FAIL: (switch at [0-9.]+ ns: .*: \d+ clk_core_out edges not from clk_(fast|slow)"
    r"|switch at [0-9.]+ ns: no clk_core_out edge from the (fast|slow) clock within 40 slow cycles of the switch"
    r"|clk_core_out at [0-9.]+ ns: (high|low) phase of [0-9.]+ ns"
    r"|switch with \d+ failed checks|1 of 1 tests failed)$")
TIMED_ERROR = re.compile(r"^ERROR: tb/lyonnesse_deq_tb.sv:\d+: switch: (\d+ failed checks|1 tests failed)$"
                         r"|^ +Time: \d+ +Scope: ")
BENCH_LINES_SHOWN = 40
TRAFFIC = re.compile(
    r"^SWITCH TRAFFIC (\d+) eq=(\d+) dn_tx=(\d+) up_tx=(\d+) mismatched=(\d+) missing=(\d+) slots=(\d+)$")


class Switch:
    pass


def read_log(path, timed, problems):
    """Returns the switches of one run in request order and its RUN line, or None where the log is unusable."""
    if not os.path.isfile(path):
        problems.append("%s: log missing" % path)
        return None, None
    records = {}
    steady = None
    bench_fails = 0
    ended = False
    cores = {}
    traffic = {}
    passed = False
    failed = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("SWITCH STEADY "):
                match = STEADY.match(line)
                if match is None or steady is not None:
                    problems.append("%s:%d: line not understood: %s" % (path, number, line))
                else:
                    values = [float(value) for value in match.groups()]
                    steady = (min(values[:2]), min(values[2:]))
            elif line.startswith("SWITCH "):
                match = RECORD.match(line) or CORE.match(line) or TRAFFIC.match(line)
                if match is None:
                    problems.append("%s:%d: line not understood: %s" % (path, number, line))
                    continue
                table = records if match.re is RECORD else cores if match.re is CORE else traffic
                key = int(match.group(1))
                if key in table:
                    problems.append("%s:%d: second line for switch %d" % (path, number, key))
                table[key] = match.groups()
            elif line.startswith("BENCH PASS"):
                passed = True
            elif line.startswith("switch ended at "):
                ended = True
            elif timed and (TIMED_BENCH_FAILS.match(line) or TIMED_ERROR.match(line)):
                bench_fails += line.startswith("BENCH FAIL: switch at")
            elif line.startswith("BENCH FAIL") or re.search(r"error|fatal", line, re.I):
                failed = True
                problems.append("%s:%d: %s" % (path, number, line))
    if not timed and not passed:
        problems.append("%s: no BENCH PASS" % path)
    if failed and passed:
        problems.append("%s: BENCH PASS next to a failure" % path)
    if not ended:
        problems.append("%s: the run did not end" % path)
    if bench_fails >= BENCH_LINES_SHOWN:
        problems.append("%s: %d bench failures, more than the bench prints" % (path, bench_fails))
    if steady is None:
        problems.append("%s: no SWITCH STEADY line" % path)

    switches = []
    for key in sorted(records):
        fields = records[key]
        switch = Switch()
        switch.number = key
        switch.accepted = fields[1] == "accepted"
        switch.target = fields[2]
        switch.request_ns = float(fields[3])
        switch.fast_phase = float(fields[4])
        switch.slow_phase = float(fields[5])
        switch.cycles = float(fields[6])
        switch.wrong_edges = int(fields[7])
        switch.out_high = float(fields[8])
        switch.out_low = float(fields[9])
        switch.status = int(fields[10], 16)
        switch.events = int(fields[11], 16)
        if key not in cores:
            problems.append("%s: switch %d has no clk_core line" % (path, key))
            continue
        core = cores.pop(key)
        switch.core_high = float(core[1])
        switch.core_low = float(core[2])
        switch.core_rises = int(core[3])
        switch.core_unknown = int(core[4])
        switch.gate_rises = {"fast": int(core[5]), "slow": int(core[6])}
        switch.first_gate = {"fast": float(core[7]), "slow": float(core[8])}
        switch.out_after = {"fast": float(core[9]), "slow": float(core[10])}
        switch.traffic = None
        if key in traffic:
            beats = traffic.pop(key)
            switch.traffic = {"eq": int(beats[1]), "dn_tx": int(beats[2]), "up_tx": int(beats[3]),
                              "mismatched": int(beats[4]), "missing": int(beats[5]), "slots": int(beats[6])}
        switches.append(switch)
    for key in sorted(cores):
        problems.append("%s: clk_core line %d without its record" % (path, key))
    for key in sorted(traffic):
        problems.append("%s: traffic line %d without an accepted switch" % (path, key))

    kinds = ["refused" if switch.accepted is False else switch.target for switch in switches]
    if kinds != EXPECTED:
        problems.append("%s: requests %s, expected %s" % (path, " ".join(kinds) or "none", " ".join(EXPECTED)))
    return switches, steady


def switch_time(switch, timed, slow_period, path, problems):
    """Cycles of clk_slow from the write to the first clk_core_out edge of the new source, -1 for none.
    Without delays the bench measures it; with delays only the gate outputs tell the sources apart."""
    port = switch.out_after[switch.target]
    measured = (port - switch.request_ns) / slow_period if port >= 0 else -1.0
    if timed:
        return measured
    if abs(measured - switch.cycles) > 0.002:
        problems.append("%s: switch %d takes %.3f cycles at the bench and %.3f at the gates"
                        % (path, switch.number, switch.cycles, measured))
    return switch.cycles


def judge(switch, timed):
    """Returns the list of criteria that the switch misses."""
    misses = []
    if switch.core_rises == 0:
        misses.append("no clk_core edge")
    if switch.core_unknown:
        misses.append("clk_core unknown")
    if min(switch.core_high, switch.core_low) < SHORTEST_PHASE_NS:
        misses.append("clk_core phase")
    if min(switch.out_high, switch.out_low) < SHORTEST_PHASE_NS:
        misses.append("clk_core_out phase")
    source_fast = bool(switch.status & 1)
    refused_event = bool(switch.events >> EVENT_SWITCH_REFUSED & 1)
    done_event = bool(switch.events >> EVENT_SWITCH_DONE & 1)
    if switch.accepted:
        if switch.gate_rises[switch.target] == 0:
            misses.append("new gate closed")
        if switch.cycles < 0:
            misses.append("no edge of the new source")
        elif switch.cycles > LONGEST_SWITCH_CYCLES:
            misses.append("switch time")
        if source_fast != (switch.target == "fast") or not done_event or switch.status >> 1 & 1:
            misses.append("status")
        if switch.traffic is None:
            misses.append("no traffic record")
        else:
            if compared(switch) == 0:
                misses.append("no traffic")
            if lost(switch):
                misses.append("beats lost")
    else:
        if switch.gate_rises["fast"] != 0 or (switch.wrong_edges != 0 and not timed):
            misses.append("source changed")
        if source_fast or not refused_event or done_event or switch.status >> 1 & 1:
            misses.append("status")
    return misses


def compared(switch):
    return switch.traffic["eq"] + switch.traffic["dn_tx"] + switch.traffic["up_tx"]


def lost(switch):
    return switch.traffic["mismatched"] + switch.traffic["missing"]


def refusal_reason(switch):
    if not switch.status >> 2 & 1:
        return "clk_fast stopped"
    if not switch.status >> 4 & 1:
        return "core busy"
    return "none seen"


def bits(value, names):
    return " ".join(name for name, bit in names if value >> bit & 1) or "none"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    head = "+" + "+".join("=" * (width + 2) for width in widths) + "+"

    def row(cells):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |"

    out = [line, row(header), head]
    for cells in rows:
        out.append(row(cells))
        out.append(line)
    return out


def ns(value):
    return "%.3f" % value


def read_info(path, problems):
    info = {"views": []}
    if not os.path.isfile(path):
        problems.append("%s: run information missing" % path)
        return info
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "view" and len(words) >= 3:
                info["views"].append(words[1:])
            else:
                info[words[0]] = " ".join(words[1:])
    for key in ("commit", "changed"):
        if key not in info:
            problems.append("%s: no %s line" % (path, key))
    return info


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


VIEW_NAMES = {"rtl": "RTL", "synth": "synthesized netlist", "final": "routed netlist",
              "final_ss": "routed netlist, SS delays", "final_ff": "routed netlist, FF delays"}


VIEW_SHORT = {"rtl": "RTL", "synth": "synthesized netlist", "final": "routed netlist",
              "final_ss": "routed netlist at SS", "final_ff": "routed netlist at FF"}


def view_problems(problems, runs, name):
    folder = os.path.join(runs, name) + os.sep
    return [problem for problem in problems if problem.startswith(folder)]


def wrap(text):
    return textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False)


def slow_period_ns(design):
    with open(design) as handle:
        clocks = json.load(handle)["clocks"]
    return [clock["period_ns"] for clock in clocks if clock["port"] == "clk_slow"][0]


def main():
    parser = argparse.ArgumentParser(
        description="Judge the switch runs of each view and write the switching results document.")
    parser.add_argument("runs", help="folder with runs.info and one folder of seedN.log files a view")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--design", default="design.json", help="design description with the clock periods")
    args = parser.parse_args()

    problems = []
    info = read_info(os.path.join(args.runs, "runs.info"), problems)
    slow_period = slow_period_ns(args.design)
    if not info["views"]:
        problems.append("%s: no view listed" % args.runs)

    # A view line: name, seeds, netlist or rtl/, and for a timed view its SDF file and delay choice
    views = []
    for words in info["views"]:
        if len(words) not in (3, 5):
            problems.append("runs.info: view line not understood: %s" % " ".join(words))
            continue
        name, seeds, source = words[0], seed_list(words[1]), words[2]
        timed = len(words) == 5
        runs = {}
        for seed in seeds:
            runs[seed] = read_log(os.path.join(args.runs, name, "seed%d.log" % seed), timed, problems)
        views.append({"name": name, "seeds": seeds, "source": source, "timed": timed,
                      "sdf": words[3:], "runs": runs})

    misses = 0
    summary = []
    sections = []
    for view in views:
        name = view["name"]
        timed = view["timed"]
        accepted_rows = []
        refused_rows = []
        worst = {"core": None, "out": None, "steady": None, "out_steady": None, "cycles": None}
        beats = 0
        beats_lost = 0
        counts = {"fast": 0, "slow": 0, "refused": 0}
        view_misses = 0
        complete = True
        for seed in view["seeds"]:
            switches, steady = view["runs"][seed]
            if switches is None:
                complete = False
                continue
            if steady is not None:
                worst["steady"] = steady[0] if worst["steady"] is None else min(worst["steady"], steady[0])
                worst["out_steady"] = steady[1] if worst["out_steady"] is None else min(worst["out_steady"], steady[1])
            path = os.path.join(args.runs, name, "seed%d.log" % seed)
            for switch in switches:
                if switch.accepted:
                    switch.cycles = switch_time(switch, timed, slow_period, path, problems)
                failed = judge(switch, timed)
                view_misses += len(failed)
                verdict = "pass" if not failed else "FAIL: " + ", ".join(failed)
                phase = min(switch.core_high, switch.core_low)
                out_phase = min(switch.out_high, switch.out_low)
                worst["core"] = phase if worst["core"] is None else min(worst["core"], phase)
                worst["out"] = out_phase if worst["out"] is None else min(worst["out"], out_phase)
                if switch.accepted:
                    counts[switch.target] += 1
                    source_phase = switch.slow_phase if switch.target == "fast" else switch.fast_phase
                    direction = "slow to fast" if switch.target == "fast" else "fast to slow"
                    if switch.cycles >= 0:
                        worst["cycles"] = switch.cycles if worst["cycles"] is None else max(worst["cycles"],
                                                                                             switch.cycles)
                    traffic = switch.traffic
                    if traffic is not None:
                        beats += compared(switch)
                        beats_lost += lost(switch)
                    accepted_rows.append([
                        seed, switch.number, direction, "%.3f" % source_phase,
                        ns(switch.core_high), ns(switch.core_low), ns(switch.out_high), ns(switch.out_low),
                        "%.2f" % switch.cycles,
                        "-" if traffic is None else "%d/%d/%d" % (traffic["dn_tx"], traffic["up_tx"], traffic["eq"]),
                        "-" if traffic is None else lost(switch), verdict])
                else:
                    counts["refused"] += 1
                    refused_rows.append([
                        seed, switch.number, refusal_reason(switch), "%.3f" % switch.slow_phase,
                        switch.gate_rises["fast"], "-" if timed else switch.wrong_edges, ns(phase), ns(out_phase),
                        bits(switch.status, STATUS_BITS),
                        bits(switch.events, [("SWITCH_REFUSED", EVENT_SWITCH_REFUSED),
                                             ("SWITCH_DONE", EVENT_SWITCH_DONE)]),
                        verdict])
        misses += view_misses
        view["worst"] = worst
        summary.append([
            VIEW_NAMES.get(name, name), len(view["seeds"]), "%d / %d" % (counts["fast"], counts["slow"]),
            counts["refused"],
            "-" if worst["core"] is None else ns(worst["core"]), "-" if worst["steady"] is None else ns(worst["steady"]),
            "-" if worst["out"] is None else ns(worst["out"]),
            "-" if worst["cycles"] is None else "%.2f" % worst["cycles"], beats, beats_lost,
            "pass" if view_misses == 0 and complete and accepted_rows and not view_problems(problems, args.runs, name)
            else "FAIL"])

        source = view["source"] if not timed else "%s, %s, %s values" % (view["source"], view["sdf"][0],
                                                                          view["sdf"][1].lower())
        title = "%s (%s)" % (VIEW_NAMES.get(name, name), source)
        text = [title, "~" * len(title), ""]
        text.append(wrap(
            "Accepted switches. The source phase is the time from the last rising edge of the running source to "
            "the hclk edge that writes ``CLK_SWITCH``, in periods of that source. Phases are in ns, the switch "
            "time is in clk_slow cycles%s, and beats are the ``dn_tx``/``up_tx``/``eq`` beats compared after the "
            "switch." % (", taken from the gate outputs" if timed else "")))
        text.append("")
        text += table(["seed", "#", "direction", "source phase", "clk_core high", "clk_core low",
                       "clk_core_out high", "clk_core_out low", "switch time", "beats compared", "beats lost",
                       "result"], accepted_rows)
        text.append("")
        text.append(wrap(
            "Refused requests, all toward clk_fast. The source phase is that of clk_slow at the write. The fast "
            "gate must not open, and the bench counts clk_core_out edges that no clk_slow edge explains%s. The "
            "phases are the shortest over the request and the check after it, and STATUS and EVENTS are read "
            "after it." % (" (not with delays, where no edge falls on a source edge)" if timed else "")))
        text.append("")
        text += table(["seed", "#", "refused for", "source phase", "fast gate edges", "edges not from clk_slow",
                       "clk_core phase", "clk_core_out phase", "STATUS", "EVENTS", "result"], refused_rows)
        text.append("")
        sections.append(text)

    commit = info.get("commit", "unknown")
    changed = info.get("changed", "unknown")
    # A "release" line names a release built from the commit with patches applied: its version, then
    # the patches.
    release = info.get("release", "").split()
    patched = " with %s applied" % " and ".join(release[1:]) if len(release) > 1 else ""
    title = "Clock mux switching results" + (", release %s" % release[0] if release else "")
    lines = [".. Generated by scripts/switching_results.py from the switch runs in %s at commit %s%s%s; do not edit."
             % (args.runs, commit, patched,
                "" if changed in ("none", "unknown") else " with local changes to " + changed),
             "", title, "=" * len(title), ""]
    paragraphs = [
        "We repeat the switch run of the top-level testbench (``+test=switch``) with one seed after another on "
        "the RTL, the synthesized netlist and the routed netlist, and judge every switch against the criteria of the "
        "specification, section Mux switching: clk_core shows no high or low phase under 500 ps, a switch "
        "completes within 6 cycles of clk_slow, and traffic resumes without loss.",
        "Each run switches the core clock four times at slot boundaries, slow to fast, fast to slow, slow to fast "
        "and fast to slow, each after a random delay, and plays one slot of a middle node after every switch. It "
        "also makes three requests that the mux must refuse, two toward a stopped clk_fast and one while the core "
        "runs a slot on clk_slow. The seed sets the start phase of every clock and the delays, so the phase "
        "between the two sources at each request differs from switch to switch. hclk is exactly four clk_fast "
        "periods, so the phase of clk_fast at the write is the same for every request of one run and changes "
        "only from seed to seed.",
        "The bench prints a line for every request and for the traffic after each accepted switch, and a harness "
        "around the bench adds what it sees inside the mux. clk_core is taken at the mux output (the RTL signal "
        "``u_clk_mux.clk_core``, in the netlists the output of the OR cell ``u_clk_mux.u_merge``) and clk_core_out "
        "at the port, from the write to the STATUS read that shows the new source. For a refused request the "
        "window ends after the check that the source stayed. The switch time runs from the hclk edge that writes "
        "``CLK_SWITCH`` to the first clk_core_out edge from the new source. The beats compared are the output "
        "beats that the sinks received and compared with the reference model after a switch, up to the next "
        "accepted switch or the end of the run. The beats lost are those that mismatched, plus those that the "
        "opened slots should have delivered and did not.",
        "A row fails where a phase is under 500 ps, clk_core is unknown, the new source's gate never opens or a "
        "refused request opens the fast gate, the switch takes over 6 cycles, STATUS or EVENTS disagree with the "
        "outcome, or no beat was compared or one was lost. A run fails where it does not end, where a record is "
        "missing, and, without delays, where it does not end with BENCH PASS.",
        "``make switching-results`` runs every view and writes this file, with ``LAYOUT_DIR`` (or "
        "``SWITCH_FINAL``) naming the routed netlist and ``SWITCH_SPEF_DIR`` the parasitics of the same layout. "
        "``make switching-results-fails`` shows the judgement failing on runs edited to carry a short phase, a "
        "lost beat or an unreadable line, and on a missing log.",
    ]
    for paragraph in paragraphs:
        lines += [wrap(paragraph), ""]
    lines += ["Summary", "-------", ""]
    lines += table(["view", "seeds", "switches to fast / slow", "refused", "clk_core at switch (ns)",
                    "clk_core steady (ns)", "clk_core_out at switch (ns)", "switch time (slow cycles)",
                    "beats compared", "beats lost", "result"], summary)
    lines.append("")
    lines += [wrap(
        "The phases are the shortest high or low phase at the switches and, for clk_core, outside them, where "
        "the clock runs steadily from one source. The switch time is the worst."), ""]
    criteria = []
    for label, timed in (("without delays", False), ("with delays", True)):
        rows = [row for row, view in zip(summary, views) if view["timed"] == timed]
        if not rows:
            continue
        criteria.append(["shortest high or low phase of clk_core and clk_core_out, %s" % label, "500 ps",
                         "pass" if all(row[4] != "-" and float(row[4]) >= SHORTEST_PHASE_NS
                                       and float(row[6]) >= SHORTEST_PHASE_NS for row in rows) else "FAIL"])
        criteria.append(["switch time, %s" % label, "6 clk_slow cycles",
                         "pass" if all(row[7] != "-" and float(row[7]) <= LONGEST_SWITCH_CYCLES for row in rows)
                         else "FAIL"])
        criteria.append(["beats lost after a switch, %s" % label, "0",
                         "pass" if all(row[9] == 0 and row[8] > 0 for row in rows) else "FAIL"])
    lines += table(["criterion", "limit", "result"], criteria)
    lines.append("")
    for label, timed in (("without delays", False), ("with delays", True)):
        rows = [(row, view) for row, view in zip(summary, views) if view["timed"] == timed]
        if not rows:
            continue
        names = [VIEW_SHORT.get(view["name"], view["name"]) for row, view in rows]
        names = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        missed = [criterion[0].split(",")[0] for criterion in criteria
                  if criterion[0].endswith(label) and criterion[2] != "pass"]
        if not missed:
            text = "On the %s %s, every switch meets all three criteria." % (names, label)
        else:
            text = "On the %s %s, the runs miss these criteria: %s." % (names, label, "; ".join(missed))
            if any(row[4] != "-" and float(row[4]) < SHORTEST_PHASE_NS for row, view in rows):
                text += (" The shortest phases at the switches are %s ns at clk_core and %s ns at clk_core_out."
                         % (" and ".join(row[4] for row, view in rows), " and ".join(row[6] for row, view in rows)))
        lines += [wrap(text), ""]
    lines += [wrap(
        "Without delays the netlists run from an unknown state with the kit's cell models. Every phase then "
        "equals a phase of one of the sources, and the port and the mux output switch at the same time. The LVT "
        "and SLVT cells take the models of their RVT twins, and the fakeram models write over the old word, as "
        "in the reset check."), ""]
    if any(view["timed"] for view in views):
        lines += ["Runs with delays", "----------------", ""]
        for paragraph in [
            "The timer writes the SDF of the routed netlist at SS and at FF (OpenSTA ``write_sdf``, after the "
            "Liberty of the corner in all three thresholds, the netlist, the parasitics that the sign-off "
            "command extracted from the routed layout, and the fast functional mode's constraints with "
            "propagated clocks). The simulator "
            "annotates it with the SS file's maximum and the FF file's minimum values. The LVT and SLVT cells "
            "take renamed copies of the kit's RVT models, specify blocks included, so that their paths can be "
            "annotated, and the macros are timed at their pins from the same file. Timing checks are off: "
            "the kit's flop models turn a setup or hold violation into an unknown, and the synchronizers of the "
            "mux and of every crossing sample changing inputs by design. Runs with the checks on were not tried.",
            "The bench changes its inputs 50 ps after the port clock edge. With delays that lands before the "
            "clock reaches the port registers, and a first SS run showed bit errors in ``up_tx`` and ``dn_tx`` "
            "beats, which the input timing below removed. The harness therefore moves every input to 450 ps after its link clock or "
            "hclk edge, and to 150 ps after clk_core_out for the front end and the output sink, inside the "
            "budgets of the constraints (minimum input delay 0 from the mean clock arrival).",
            "The bench tells the source of a clk_core_out edge by its time being equal to that of a source "
            "edge, so with delays it reports every edge as foreign and every switch as unfinished, and it holds "
            "phases to 498 ps. The generator sets those bench failures aside for the runs with delays and takes "
            "the source from the rise of each gate output instead, and the switch time from the first "
            "clk_core_out edge after the new source's gate opened. Every other bench failure still fails the "
            "run.",
            "Writing one SDF file took about five minutes in sta on one thread, and one run with delays about "
            "90 s on two threads, against under 20 s for a netlist without delays.",
        ]:
            lines += [wrap(paragraph), ""]
        rows = []
        for view in views:
            worst = view["worst"]
            if not view["timed"] or None in worst.values():
                continue
            shorter = worst["core"] < worst["steady"] or worst["out"] < worst["out_steady"]
            rows.append([VIEW_NAMES.get(view["name"], view["name"]), ns(worst["core"]), ns(worst["steady"]),
                         ns(worst["out"]), ns(worst["out_steady"]), "yes" if shorter else "no"])
        lines += [wrap(
            "With delays the phases of clk_core are no longer exactly those of the sources, because the rise and "
            "fall delays of the clock path differ. The table sets the shortest phases in the switch windows "
            "against the shortest outside them, where the clock runs steadily from one source. The criterion "
            "is still judged as written, against 500 ps."), ""]
        lines += table(["view", "clk_core at a switch (ns)", "clk_core steady (ns)",
                        "clk_core_out at a switch (ns)", "clk_core_out steady (ns)", "switch shorter than steady"],
                       rows)
        lines.append("")
    if problems:
        lines += ["Runs not complete", "-----------------", ""]
        lines += ["- " + problem.replace("*", "\\*") for problem in problems]
        lines.append("")
    lines += ["Switches by view", "----------------", ""]
    for text in sections:
        lines += text

    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")

    for problem in problems:
        print("switching results: %s" % problem)
    for view, row in zip(views, summary):
        print("switching results: %-8s seeds %d, switches to fast/slow %s, refused %d, shortest clk_core %s ns "
              "(steady %s ns), clk_core_out %s ns, worst switch %s slow cycles, beats %d, lost %d: %s"
              % tuple([view["name"]] + row[1:]))
    if problems or misses:
        print("switching results: FAIL, %d criteria missed, %d problems with the runs" % (misses, len(problems)))
        return 1
    print("switching results: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
