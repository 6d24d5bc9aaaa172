#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

CORE_CLOCK = "clk_core"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
BUFFER_CELLS = r"(CK)?(BUF|INV|HB)"
SCAN_OUT_GATE = "scan_out_gate_"  # AND with scan_en ahead of each scan_out port
MUX_DISTANCE = 30.0  # the mux box may step aside from a macro by up to this
PIN_LAYERS = {"left": "M4", "right": "M4", "top": "M5", "bottom": "M5"}

# Port patterns by edge, and the half of the edge where one is given
PIN_RULES = [
    (r"up_.*|clk_up|rst_up_n", "left", None),
    (r"dn_.*|clk_dn|rst_dn_n", "right", None),
    (r"fe_.*", "bottom", "west"),
    (r"eq_.*", "bottom", "east"),
    (r"ahb_.*|hclk|rst_ahb_n|clk_fast|clk_slow|clk_core_out|rst_core_n"
     r"|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "top", None),
]

MACRO_GROUPS = {
    "gram": ("fakeram_256x64", r"u_gram_bank[./]", 9),
    "estimates": ("fakeram_256x64", r"u_core[./]u_est_store[./]", 4),
    "weights": ("fakeram_256x64", r"u_core[./]u_weight_store[./]", 4),
    "align": ("fakeram_256x128", r"u_align_buf[./]", 2),
    "solver": ("fakeregfile_128x64", r"u_solver[./]", 1),
}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# READING

def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}, "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None and macros[name]["pins"][pin]["use"] == "SIGNAL":
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
    return macros


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()),
              "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        count, step = int(match.group(4)), int(match.group(6)) / scale
        layout["rows"].append((x, y, x + count * step))

    for item in def_statements(text, "COMPONENTS"):
        words = item.split()
        status = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        component = {"master": words[2], "placed": bool(status)}
        if status:
            component["origin"] = (int(status.group(2)) / scale, int(status.group(3)) / scale)
            component["orient"] = status.group(4)
        layout["components"][words[1]] = component

    for item in def_statements(text, "PINS"):
        words = item.split()
        pin = {"net": re.search(r"\+ NET (\S+)", item).group(1), "layers": [], "placed": None,
               "use": "SIGNAL"}
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        pin["direction"] = direction.group(1) if direction else "INPUT"
        use = re.search(r"\+ USE (\S+)", item)
        if use:
            pin["use"] = use.group(1)
        pin["layers"] = re.findall(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        if placed:
            pin["placed"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        layout["pins"][words[1]] = pin

    for item in def_statements(text, "BLOCKAGES"):
        if not item.startswith("- PLACEMENT"):
            continue
        soft = "+ SOFT" in item or "+ PARTIAL" in item
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            box = tuple(int(value) / scale for value in rect)
            layout["blockages"].append((box, soft))

    for item in def_statements(text, "NETS"):
        name = item.split()[1]
        terms = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        layers = re.findall(r"(?:ROUTED|NEW) (\w+)", item)
        layout["nets"][name] = {"terms": terms, "layers": layers}
    return layout


# GEOMETRY

def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["origin"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def pin_edge_x(component, macros):
    """x of the edge that a macro's pins sit on, and the side they face."""
    box = component_box(component, macros)
    pin_x = macros[component["master"]]["pin_x"]
    width = macros[component["master"]]["size"][0]
    west_in_lef = sum(pin_x) / len(pin_x) < width / 2
    mirrored = component["orient"] in ("FN", "S")
    if west_in_lef != mirrored:
        return box[0], "west"
    return box[2], "east"


# CHECKS

class Report:
    def __init__(self):
        self.rows = []

    def add(self, rule, passed, detail):
        self.rows.append((rule, passed, detail))

    def failed(self):
        return [row for row in self.rows if not row[1]]


def check_utilization(layout, macros, config, limits, report):
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))
    row_height = min(macros[c["master"]]["size"][1] for c in layout["components"].values()
                     if macros[c["master"]]["class"].startswith("CORE"))
    core = (core[0], core[1], core[2], core[3] + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    # Filler and decap cells (CORE SPACER) only occupy what is left over
    area = 0.0
    logic_cells = 0
    slvt_cells = 0
    for component in layout["components"].values():
        master = macros[component["master"]]
        if master["class"] == "CORE SPACER":
            continue
        area += master["size"][0] * master["size"][1]
        if master["class"] == "CORE":
            logic_cells += 1
            slvt_cells += component["master"].endswith("_SL")
    utilization = 100.0 * area / (width * height)
    aspect = max(width, height) / min(width, height)
    report.add("utilization", utilization <= limits.max_utilization,
               "%.1f%% of %.2f x %.2f um, %.0f um2 of cells, taps and macros (limit %.0f%%)"
               % (utilization, width, height, area, limits.max_utilization))
    report.add("aspect ratio", aspect <= limits.max_aspect, "%.2f (limit %.2f)" % (aspect, limits.max_aspect))
    slvt = 100.0 * slvt_cells / max(logic_cells, 1)
    report.add("SLVT share", logic_cells > 0 and slvt <= limits.max_slvt,
               "%.1f%% of %d cells (limit %.0f%%)" % (slvt, logic_cells, limits.max_slvt))
    return core


def check_placed(layout, macros, report):
    unplaced = [name for name, c in layout["components"].items() if not c["placed"]]
    report.add("every instance placed", not unplaced,
               "%d unplaced%s" % (len(unplaced), (", first " + plain(unplaced[0])) if unplaced else ""))


def check_keepouts(layout, macros, config, report):
    halo_x, halo_y = (float(value) for value in config["row_halo"])
    keepout = float(config["pin_keepout"][0])
    blocks = {name: c for name, c in layout["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    hard = [box for box, soft in layout["blockages"] if not soft]
    soft = [box for box, soft in layout["blockages"] if soft]

    cells = [(name, component_box(c, macros)) for name, c in layout["components"].items()
             if c["placed"] and macros[c["master"]]["class"] != "BLOCK"]
    halos = [(plain(name), (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
             for name, box in ((name, component_box(c, macros)) for name, c in blocks.items())]
    in_halo = [(plain(name), macro) for name, box in cells for macro, halo in halos if overlap(box, halo)]
    report.add("no cell in a macro halo", not in_halo,
               "%d cells%s" % (len(in_halo), (", first %s at %s" % in_halo[0]) if in_halo else ""))
    in_hard = [plain(name) for name, box in cells if any(overlap(box, block) for block in hard)]
    report.add("no cell in a hard blockage", not in_hard,
               "%d cells%s" % (len(in_hard), (", first " + in_hard[0]) if in_hard else ""))
    in_soft = sum(1 for name, box in cells if any(overlap(box, block) for block in soft) and
                  macros[layout["components"][name]["master"]]["class"] != "CORE WELLTAP")
    report.add("cells in soft blockages (for information)", True, "%d cells" % in_soft)

    missing = []
    for name, component in blocks.items():
        box = component_box(component, macros)
        edge, side = pin_edge_x(component, macros)
        strip = (edge, box[1], edge + keepout, box[3]) if side == "east" else (edge - keepout, box[1], edge, box[3])
        covered = any(block[0] <= strip[0] + 1e-3 and block[2] >= strip[2] - 1e-3 and
                      block[1] <= strip[1] + 1e-3 and block[3] >= strip[3] - 1e-3 for block in hard)
        if not covered:
            missing.append(plain(name))
    report.add("hard keep-out at every pin edge", not missing,
               "%d macros without%s" % (len(missing), (", first " + missing[0]) if missing else ""))


def edge_of(point, die):
    distances = {"left": point[0] - die[0], "right": die[2] - point[0],
                 "bottom": point[1] - die[1], "top": die[3] - point[1]}
    return min(distances, key=distances.get)


def check_pins(layout, report):
    die = layout["die"]
    middle = (die[0] + die[2]) / 2
    wrong = []
    layers = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != SUPPLY_PIN_LAYER for layer in pin["layers"]):
                layers.append("%s on %s" % (name, ",".join(pin["layers"])))
            continue
        if pin["placed"] is None:
            wrong.append("%s unplaced" % plain(name))
            continue
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], plain(name))), None)
        if rule is None:
            wrong.append("%s has no rule" % plain(name))
            continue
        edge = edge_of(pin["placed"], die)
        half = "west" if pin["placed"][0] < middle else "east"
        if edge != rule[1] or (rule[2] and half != rule[2]):
            wrong.append("%s on %s %s, expected %s %s" % (plain(name), half, edge, rule[2] or "", rule[1]))
        if any(layer != PIN_LAYERS[edge] for layer in pin["layers"]):
            layers.append("%s on %s" % (plain(name), ",".join(pin["layers"])))
    report.add("pin sides", not wrong, "%d wrong%s" % (len(wrong), (", first " + wrong[0]) if wrong else ""))
    report.add("pin layers", not layers,
               "%d wrong%s" % (len(layers), (", first " + layers[0]) if layers else ""))


def check_port_buffers(layout, config, report):
    reach = float(config["port_buffer_reach"][0])
    clock_ports = set(config["clock_ports"])
    # Port buffers of the flow, and those that an ECO adds for inputs that it reads anew (eco_port_buffer_N)
    pattern = re.compile(r"(input|output)\d+|(eco_)?port_buffer_\d+|scan_out_buffer_\d+")
    terms_of = {}
    for name, net in layout["nets"].items():
        for instance, pin in net["terms"]:
            if instance == "PIN":
                terms_of[pin] = net["terms"]
    far = []
    missing = []
    unread = 0
    worst = 0.0
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or plain(name) in clock_ports:
            continue
        terms = terms_of.get(name, [])
        if all(instance == "PIN" for instance, _ in terms):
            unread += 1
            continue
        buffers = [instance for instance, _ in terms
                   if pattern.fullmatch(plain(instance)) and instance in layout["components"]]
        if not buffers:
            missing.append(plain(name))
            continue
        for buffer in buffers:
            component = layout["components"][buffer]
            if not component["placed"] or pin["placed"] is None:
                missing.append(plain(name))
                continue
            distance = (abs(component["origin"][0] - pin["placed"][0]) +
                        abs(component["origin"][1] - pin["placed"][1]))
            worst = max(worst, distance)
            if distance > reach:
                far.append("%s %.1f um from %s" % (plain(buffer), distance, plain(name)))
    report.add("port buffers", not far and not missing,
               "worst %.1f um (%.1f allowed), %d far, %d without a placed buffer, %d unread%s" %
               (worst, reach, len(far), len(missing), unread,
                (", first " + (far + missing)[0]) if far or missing else ""))


def check_macros(layout, macros, config, core, report):
    channel = float(config["channel"][0])
    blocks = {plain(name): c for name, c in layout["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    groups = {}
    for group, (master, pattern, count) in MACRO_GROUPS.items():
        found = sorted((name for name, c in blocks.items() if c["master"] == master and re.match(pattern, name)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        groups[group] = found
        report.add("macros: %s" % group, len(found) == count, "%d found, %d expected" % (len(found), count))
    report.add("macros: total", len(blocks) == 20, "%d found" % len(blocks))

    orients = [name for name, c in blocks.items() if c["orient"] not in ("N", "FN")]
    report.add("macro orientation N or FN", not orients,
               "%d others%s" % (len(orients), (", first " + orients[0]) if orients else ""))

    # Pins face their logic: each pin edge looks across a channel at a partner
    # whose pins look back, and nothing else stands in the channel.
    boxes = {name: component_box(c, macros) for name, c in blocks.items()}
    unpaired = []
    for name, component in blocks.items():
        edge, side = pin_edge_x(component, macros)
        box = boxes[name]
        partner = None
        for other, other_component in blocks.items():
            if other == name:
                continue
            other_edge, other_side = pin_edge_x(other_component, macros)
            other_box = boxes[other]
            facing = (side == "east" and other_side == "west" and abs(other_edge - edge - channel) < 0.1) or \
                     (side == "west" and other_side == "east" and abs(edge - other_edge - channel) < 0.1)
            common = min(box[3], other_box[3]) - max(box[1], other_box[1])
            if facing and common >= 0.5 * min(box[3] - box[1], other_box[3] - other_box[1]):
                partner = other
        if partner is None:
            unpaired.append(name)
            continue
        gap = (min(edge, pin_edge_x(blocks[partner], macros)[0]), max(box[1], boxes[partner][1]),
               max(edge, pin_edge_x(blocks[partner], macros)[0]), min(box[3], boxes[partner][3]))
        if any(overlap(gap, boxes[other]) for other in blocks if other not in (name, partner)):
            unpaired.append(name + " (channel blocked)")
    report.add("macro pins face a channel", not unpaired,
               "%d not%s" % (len(unpaired), (", first " + unpaired[0]) if unpaired else ""))

    # Rows and bands of the plan
    if any(len(groups[g]) != MACRO_GROUPS[g][2] for g in groups):
        return
    centre_x, centre_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    north = [boxes[name] for name in groups["gram"][:8]]
    south = [boxes[name] for name in groups["estimates"] + groups["weights"]]
    north_ok = len({box[1] for box in north}) == 1 and \
        core[3] - north[0][3] <= float(config["band_north"][0]) + float(config["macro_grid"][0]) + 1e-3
    report.add("Gram row below the north band", north_ok,
               "top edge %.2f um under the core" % (core[3] - north[0][3]))
    south_ok = len({box[1] for box in south}) == 1 and \
        south[0][1] - core[1] <= float(config["band_south"][0]) + float(config["macro_grid"][0]) + 1e-3
    report.add("store row above the south band", south_ok,
               "bottom edge %.2f um over the core" % (south[0][1] - core[1]))
    west_ok = max(boxes[n][2] for n in groups["estimates"]) <= min(boxes[n][0] for n in groups["weights"]) and \
        max(boxes[n][2] for n in groups["estimates"]) <= centre_x + channel
    report.add("estimates west, weights east", west_ok, "")
    middle = [boxes[n] for n in groups["align"] + groups["gram"][8:] + groups["solver"]]
    middle_ok = all(box[1] >= south[0][3] and box[3] <= north[0][1] for box in middle)
    report.add("middle band holds the rest", middle_ok, "")
    align_east = min(boxes[n][0] for n in groups["align"]) > centre_x and \
        max(boxes[n][2] for n in groups["align"]) >= max(box[2] for box in boxes.values()) - 1e-3
    report.add("alignment buffer at the east end", align_east, "")
    pair = [boxes[n] for n in groups["gram"][8:] + groups["solver"]]
    pair_x = (min(box[0] for box in pair) + max(box[2] for box in pair)) / 2
    pair_y = (min(box[1] for box in pair) + max(box[3] for box in pair)) / 2
    report.add("solver pair north-east of centre", pair_x > centre_x and pair_y > centre_y,
               "centre at (%.1f, %.1f), core centre (%.1f, %.1f)" % (pair_x, pair_y, centre_x, centre_y))


def check_routing(layout, report):
    wrong = [plain(name) for name, net in layout["nets"].items()
             if any(layer not in SIGNAL_LAYERS for layer in net["layers"])]
    pins = [plain(name) for name, pin in layout["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and any(layer not in SIGNAL_LAYERS for layer in pin["layers"])]
    routed = sum(1 for net in layout["nets"].values() if net["layers"])
    report.add("signals on M1 to M7", not wrong and not pins,
               "%d routed nets, %d off the layers, %d pins off the layers" % (routed, len(wrong), len(pins)))


# SCAN

def clock_domain(flop, layout, macros, index, mux_path):
    """Trace a clock pin back through buffers, inverters and clock gates."""
    net = index["pin_net"].get((flop, "CLK"))
    for _ in range(200):
        if net is None:
            return None
        driver = index["driver"].get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return plain(pin)
        if re.match(mux_path + r"[./]", plain(instance)):
            return CORE_CLOCK
        master = layout["components"][instance]["master"]
        if master.startswith("ICG"):
            net = index["pin_net"].get((instance, "CLK"))
        elif re.match(BUFFER_CELLS, master):
            net = index["pin_net"].get((instance, "A"))
        else:
            return None
    return None


def build_index(layout, macros):
    index = {"pin_net": {}, "driver": {}, "loads": {}}
    for name, net in layout["nets"].items():
        for instance, pin in net["terms"]:
            index["pin_net"][(instance, pin)] = name
            if instance == "PIN":
                driving = layout["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                master = layout["components"][instance]["master"]
                driving = macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if driving:
                index["driver"][name] = (instance, pin)
            else:
                index["loads"].setdefault(name, []).append((instance, pin))
    return index


def scan_reach(net, layout, index):
    """Scan inputs and output ports that a net reaches through buffers, inverters and the scan-out gates."""
    scan_loads = []
    port_loads = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in index["loads"].get(current, []):
            if instance == "PIN":
                port_loads.append(pin)
            elif pin == "SI":
                scan_loads.append(instance)
            elif re.match(BUFFER_CELLS, layout["components"][instance]["master"]) or \
                    (plain(instance).startswith(SCAN_OUT_GATE) and pin == "A"):
                output = index["pin_net"].get((instance, "Y"))
                if output is not None:
                    pending.append(output)
    return scan_loads, port_loads


def best_longest(counts, chains):
    given = {clock: 1 for clock in counts}
    for _ in range(chains - len(given)):
        worst = max(given, key=lambda clock: math.ceil(counts[clock] / given[clock]))
        given[worst] += 1
    return max(math.ceil(counts[clock] / given[clock]) for clock in counts)


def check_scan(layout, macros, config, report):
    chains = int(config["scan_chains"][0])
    mux_path = config["clock_mux_path"][0]
    index = build_index(layout, macros)
    flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDFH")}
    traced = []
    problems = []
    seen = set()
    for chain in range(chains):
        net = index["pin_net"].get(("PIN", "scan_in[%d]" % chain))
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            scan_loads, port_loads = scan_reach(net, layout, index)
            if len(scan_loads) > 1:
                problems.append("chain %d forks at net %s" % (chain, plain(net)))
                break
            if port_loads and not scan_loads:
                end = "scan_out[%d]" % chain if "scan_out[%d]" % chain in port_loads else port_loads[0]
                break
            if not scan_loads:
                break
            members.append(scan_loads[0])
            net = index["pin_net"].get((scan_loads[0], "QN"))
        if end != "scan_out[%d]" % chain:
            problems.append("chain %d ends at %s" % (chain, end))
        traced.append(members)
        seen.update(members)

    report.add("scan chains: %d traced from scan_in to scan_out" % chains, not problems,
               "; ".join(problems[:3]))
    loose = flops - seen
    report.add("every scan flop in a chain", not loose,
               "%d outside%s" % (len(loose), (", first " + plain(next(iter(loose)))) if loose else ""))
    in_mux = [plain(name) for name in seen if re.match(mux_path + r"[./]", plain(name))]
    report.add("clock mux flops outside the chains", not in_mux, "%d inside" % len(in_mux))
    unswapped = sorted(plain(name) for name, c in layout["components"].items()
                       if re.match(r"DFFHQNx[0-9]+_", c["master"]) and not re.match(mux_path + r"[./]", plain(name)))
    report.add("no plain flop outside the clock mux", not unswapped,
               "%d plain%s" % (len(unswapped), (", first " + unswapped[0]) if unswapped else ""))

    domains = {}
    mixed = []
    for chain, members in enumerate(traced):
        clocks = {clock_domain(flop, layout, macros, index, mux_path) for flop in members}
        if len(clocks) != 1 or None in clocks:
            mixed.append("chain %d: %s" % (chain, ",".join(sorted(str(clock) for clock in clocks))))
            continue
        domains.setdefault(clocks.pop(), []).append(len(members))
    report.add("one clock domain a chain", not mixed, "; ".join(mixed[:3]))

    if not mixed and domains:
        uneven = [clock for clock, lengths in domains.items() if max(lengths) - min(lengths) > 1]
        counts = {clock: sum(lengths) for clock, lengths in domains.items()}
        longest = max(max(lengths) for lengths in domains.values())
        best = best_longest(counts, chains)
        detail = ", ".join("%s %s" % (clock, "/".join(str(length) for length in sorted(set(lengths))))
                           for clock, lengths in sorted(domains.items()))
        report.add("chain lengths balanced", not uneven and longest == best,
                   "%s; longest %d, best %d" % (detail, longest, best))

    # A chain must not end on the first stage of a synchronizer, whose data
    # comes from another clock.
    ends = []
    for chain, members in enumerate(traced):
        if not members:
            continue
        last = members[-1]
        own = clock_domain(last, layout, macros, index, mux_path)
        driver = index["driver"].get(index["pin_net"].get((last, "D")))
        if driver and driver[0] != "PIN" and \
                re.match(r"(DFF|SDF|ASYNC)", layout["components"][driver[0]]["master"]) and \
                clock_domain(driver[0], layout, macros, index, mux_path) != own:
            ends.append("chain %d on %s" % (chain, plain(last)))
        elif "first_stage" in plain(last):
            ends.append("chain %d on %s" % (chain, plain(last)))
    report.add("no chain ends on a synchronizer's first stage", not ends, "; ".join(ends[:3]))


def check_clock_mux(layout, macros, config, core, report):
    mux_path = config["clock_mux_path"][0]
    side = float(config["clock_mux_region"][0])
    index = build_index(layout, macros)
    sinks = [component_box(c, macros) for name, c in layout["components"].items()
             if re.match(r"(SDF|DFF)", c["master"]) and
             clock_domain(name, layout, macros, index, mux_path) == CORE_CLOCK]
    cells = [component_box(c, macros) for name, c in layout["components"].items()
             if re.match(mux_path + r"[./]", plain(name))]
    if not sinks or not cells:
        report.add("clock mux at the clk_core centroid", False, "%d sinks, %d mux cells" % (len(sinks), len(cells)))
        return
    centroid = (sum((box[0] + box[2]) / 2 for box in sinks) / len(sinks),
                sum((box[1] + box[3]) / 2 for box in sinks) / len(sinks))
    spread = (min(box[0] for box in cells), min(box[1] for box in cells),
              max(box[2] for box in cells), max(box[3] for box in cells))
    centre = ((spread[0] + spread[2]) / 2, (spread[1] + spread[3]) / 2)
    distance = math.hypot(centre[0] - centroid[0], centre[1] - centroid[1])
    north_band = core[3] - float(config["band_north"][0])
    passed = distance <= MUX_DISTANCE and spread[2] - spread[0] <= side + 1 and \
        spread[3] - spread[1] <= side + 1 and spread[3] <= north_band
    report.add("clock mux at the clk_core centroid", passed,
               "%d cells within %.1f x %.1f um, %.1f um from the centroid of %d registers"
               % (len(cells), spread[2] - spread[0], spread[3] - spread[1], distance, len(sinks)))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout (DEF) to the floorplan and scan rules.")
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--max-utilization", type=float, default=56.0)
    parser.add_argument("--max-aspect", type=float, default=1.3)
    parser.add_argument("--max-slvt", type=float, default=28.0)
    parser.add_argument("--no-scan", action="store_true", help="skip the chain rules (before stitching)")
    args = parser.parse_args()

    report = Report()
    try:
        config = read_config(args.config)
        for key in ("channel", "row_halo", "pin_keepout", "band_north", "band_south", "macro_grid",
                    "scan_chains", "clock_mux_path", "clock_mux_region", "port_buffer_reach", "clock_ports"):
            if key not in config:
                raise CheckError("%s does not set %s" % (args.config, key))
        lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += [os.path.join(args.platform, "lef", name + ".lef")
                 for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
        if len(lefs) < 6:
            raise CheckError("no cell LEFs under %s" % args.platform)
        macros = read_lef(lefs)
        layout = read_def(args.def_file)
        unknown = {c["master"] for c in layout["components"].values()} - set(macros)
        if unknown:
            raise CheckError("no LEF for %s" % ", ".join(sorted(unknown)[:5]))
        if not layout["rows"] or not layout["components"] or not layout["pins"]:
            raise CheckError("%s has no rows, components or pins" % args.def_file)

        core = check_utilization(layout, macros, config, args, report)
        check_placed(layout, macros, report)
        check_keepouts(layout, macros, config, report)
        check_pins(layout, report)
        check_port_buffers(layout, config, report)
        check_macros(layout, macros, config, core, report)
        check_routing(layout, report)
        check_clock_mux(layout, macros, config, core, report)
        if not args.no_scan:
            check_scan(layout, macros, config, report)
    except (OSError, CheckError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        print("cannot check %s: %s" % (args.def_file, error))
        print("FLOORPLAN CHECK FAIL")
        return 2

    width = max(len(row[0]) for row in report.rows)
    for rule, passed, detail in report.rows:
        print("%-*s  %s  %s" % (width, rule, "pass" if passed else "FAIL", detail))
    failed = report.failed()
    print("FLOORPLAN CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
