#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

# targets of the plan, by level
UTILIZATION = {"mcs_slice": 52.0, "mcs_collector": 50.0}
UTILIZATION_TOLERANCE = 3.0        # points, placed cells against the floorplan's target
PIN_SIDE_HALO = 3.24
OTHER_HALO = 1.08
CHANNEL_LIMIT = 12.0
BAND_WIDTH_LIMIT = 8.0
BAND_PITCH = 24.0
BAND_SHARE = 1.0 / 3.0
ROUTING_LAYERS = {"mcs_slice": ("M6", "M6"), "mcs_collector": ("M6", "M6"), "mcs_top": ("M7", "M9")}
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
CHAINS = {"mcs_slice": 1, "mcs_collector": 1, "mcs_top": 8}
RING_CHAIN = 7

# Each port goes to one edge; the first pattern that matches decides. Clocks,
# resets and scan may stand on any edge, as the specification's port table says.
ANY_EDGE = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_*"]
PIN_SIDES = {
    "mcs_slice": [
        ("any", ANY_EDGE),
        ("north", ["enq_*", "request*", "award*", "credit_release*"]),
        ("south", ["copy_*", "cfg_*", "stat_*"]),
    ],
    "mcs_collector": [
        ("any", ANY_EDGE),
        ("south", ["request*", "award*", "credit_release*"]),
        ("north", ["grant_*", "credit_return_*"]),
        ("east", ["cfg_*"]),
    ],
    "mcs_top": [
        ("any", ANY_EDGE),
        ("north", ["grant_*", "credit_return_*"]),
        ("west", ["enq_*"]),
        ("south", ["copy_*"]),
        ("east", ["ring_*"]),
    ],
}

PARTITIONS = ("mcs_slice", "mcs_collector")

# Where each memory of the slice stands, by the half of the core it is in
SLICE_MACRO_HALVES = {"fakeregfile_128x64": "upper", "fakeram_256x64": "lower"}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

CHECKS = ["utilization", "keepouts", "pins", "macros", "scan", "order", "layers", "channels", "bands", "feeds", "landings"]


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, check, ok, text):
        if ok:
            self.passes += 1
            print(f"pass  {check}: {text}")
        else:
            self.failures += 1
            print(f"FAIL  {check}: {text}")


# ---------------------------------------------------------------- LEF

def read_lefs(paths):
    """Size, class and pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        name = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                pin = None
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
    return masters


def pin_edge(master):
    """The edge of a macro that holds all its signal pins, or None."""
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 < 0.05:
                edges.add("west")
            elif x1 > width - 0.05:
                edges.add("east")
            elif y0 < 0.05:
                edges.add("south")
            elif y1 > height - 0.05:
                edges.add("north")
            else:
                edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


# DEF orientation: where each LEF edge ends up
TURNS = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
}


# ---------------------------------------------------------------- DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, blockages, supply shapes and nets of a DEF."""
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "supply": {}, "nets": {}, "routing_layers": set(), "m7_spans": []}
    with open(path) as handle:
        text = re.sub(r"(?m)^\s*#.*$", "", handle.read())
    statements = text.split(";")
    section = None
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] != "DESIGN":
            section = None
            # the END line shares a statement with the next keyword
            words = words[2:]
            if not words:
                continue
            head = words[0]
        if section is None:
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
            elif head == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) if len(words) > 11 else 0.0
                design["rows"].append((x, y, count_x, count_y, step_x))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = head
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            read_component(design, words)
        elif section == "PINS":
            read_pin(design, words)
        elif section == "BLOCKAGES":
            read_blockage(design, words)
        elif section == "SPECIALNETS":
            read_special(design, words)
        elif section == "NETS":
            read_net(design, words)
    return design


def read_component(design, words):
    units = design["units"]
    name, master = unescape(words[1]), words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
    design["components"][name] = {"master": master, "place": place}


def read_pin(design, words):
    units = design["units"]
    name = unescape(words[1])
    pin = design["pins"].setdefault(name, {"net": None, "direction": "", "use": "SIGNAL", "ports": []})
    current = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            current = {"shapes": [], "place": None}
            pin["ports"].append(current)
        elif word == "LAYER":
            if current is None:
                current = {"shapes": [], "place": None}
                pin["ports"].append(current)
            numbers = [float(value) / units for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            current["shapes"].append((words[index + 1], numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            current["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        index += 1


def read_blockage(design, words):
    units = design["units"]
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
    for start in range(0, len(numbers) - 3, 4):
        design["blockages"].append((kind, layer, numbers[start:start + 4]))


def read_special(design, words):
    """Supply shapes by net and layer: rectangles of straight wires of a given width."""
    units = design["units"]
    net = unescape(words[1])
    shapes = design["supply"].setdefault(net, [])
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "NEW") and index + 2 < len(words):
            layer = words[index + 1]
            width = float(words[index + 2]) / units
            points = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] != "NEW":
                if words[cursor] == "+" and cursor + 1 < len(words) and words[cursor + 1] in ("SHAPE", "STYLE", "MASK"):
                    cursor += 3
                elif words[cursor] == "+":
                    break
                elif words[cursor] == "(":
                    points.append((words[cursor + 1], words[cursor + 2]))
                    cursor += 4
                else:
                    cursor += 1
            resolved = []
            for x, y in points:
                last = resolved[-1] if resolved else (0.0, 0.0)
                resolved.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            half = width / 2
            for (x0, y0), (x1, y1) in zip(resolved, resolved[1:]):
                shapes.append((layer, [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]))
            index = cursor
            continue
        index += 1


def read_net(design, words):
    name = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    design["nets"][name] = pins
    units = design["units"]
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            design["routing_layers"].add(layer)
            if layer != "M7":
                continue
            # Keep the x extent of M7 wiring, for the reserved bands
            xs = []
            cursor = index + 2
            while cursor < len(words) and words[cursor] not in ("NEW", "+"):
                if words[cursor] in ("RECT", "VIRTUAL"):
                    # patches and virtual points are offsets, not places
                    cursor = words.index(")", cursor) + 1
                    continue
                if words[cursor] == "(" and words[cursor + 1] != "*":
                    xs.append(float(words[cursor + 1]) / units)
                cursor += 1
            if xs:
                design["m7_spans"].append((name, min(xs), max(xs)))


def core_area(design):
    """The rows' extent, which is the core."""
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + 270
    units = design["units"]
    return [x0 / units, y0 / units, x1 / units, y1 / units]


def component_box(component, masters):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def is_block(master):
    return master["class"].startswith("BLOCK")


# ---------------------------------------------------------------- checks

def check_utilization(level, design, masters, report):
    if level not in UTILIZATION:
        report.result("utilization", True, f"{level} has no utilization target of its own")
        return
    core = core_area(design)
    core_um2 = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"] in ("CORE SPACER",):
            continue
        width, height = master["size"]
        area += width * height
    if missing:
        report.result("utilization", False, f"no LEF for {', '.join(sorted(missing)[:5])}")
        return
    measured = 100.0 * area / core_um2
    target = UTILIZATION[level]
    report.result("utilization", abs(measured - target) <= UTILIZATION_TOLERANCE,
                  f"{measured:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                  f"target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")


def macros_of(design, masters):
    found = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is not None and is_block(master) and component["place"] is not None:
            found.append((name, component, master))
    return found


def check_macros(level, design, masters, report):
    core = core_area(design)
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    macros = macros_of(design, masters)
    if level == "mcs_slice" and len(macros) != 3:
        report.result("macros", False, f"the slice holds {len(macros)} macros, not 3")
    for name, component, master in macros:
        orientation = component["place"][2]
        if component["master"] in PARTITIONS:
            # Partitions keep the orientation that their pin edges were planned in
            report.result("macros", orientation == "N", f"{name} ({component['master']}) stands in orientation {orientation}"
                          + ("" if orientation == "N" else ", not N, so its pins leave their planned edges"))
            continue
        if orientation not in TURNS:
            report.result("macros", False, f"{name} is turned by 90 degrees ({orientation}); its pins would need a turn")
            continue
        edge = pin_edge(master)
        if edge is None:
            report.result("macros", True, f"{name} ({orientation}) has pins on several edges, no side to face")
            continue
        facing = TURNS[orientation][edge]
        box = component_box(component, masters)
        if facing in ("west", "east"):
            near, far = (box[0], box[2]) if facing == "west" else (box[2], box[0])
            ok = abs(near - centre_x) < abs(far - centre_x)
        else:
            near, far = (box[1], box[3]) if facing == "south" else (box[3], box[1])
            ok = abs(near - centre_y) < abs(far - centre_y)
        report.result("macros", ok, f"{name} ({component['master']}, {orientation}) has its pins facing {facing}"
                      + ("" if ok else ", away from the core's centre"))
        if level == "mcs_slice":
            half = SLICE_MACRO_HALVES.get(component["master"])
            middle = (box[1] + box[3]) / 2
            actual = "upper" if middle > centre_y else "lower"
            report.result("macros", half == actual, f"{name} stands in the {actual} half of the slice"
                          + ("" if half == actual else f", not the {half}"))


def halo_needed(box, core, facing):
    """The keep-out that the plan asks for around a macro, clipped to the core."""
    sides = {"west": OTHER_HALO, "east": OTHER_HALO, "south": OTHER_HALO, "north": OTHER_HALO}
    sides[facing] = PIN_SIDE_HALO
    return [max(core[0], box[0] - sides["west"]), max(core[1], box[1] - sides["south"]),
            min(core[2], box[2] + sides["east"]), min(core[3], box[3] + sides["north"])]


def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(level, design, masters, report):
    core = core_area(design)
    macros = [macro for macro in macros_of(design, masters) if macro[1]["master"] not in PARTITIONS]
    if not macros:
        report.result("keepouts", True, f"{level} places no memory macro")
        return
    placement = [rect for kind, _, rect in design["blockages"] if kind == "PLACEMENT"]
    legal = is_legalized(design, masters)
    boxes = {}
    for name, component, master in macros:
        if component["place"][2] not in TURNS or pin_edge(master) is None:
            continue
        box = component_box(component, masters)
        boxes[name] = box
        needed = halo_needed(box, core, TURNS[component["place"][2]][pin_edge(master)])
        area = f"{needed[0]:.2f} {needed[1]:.2f} {needed[2]:.2f} {needed[3]:.2f}"
        if not legal:
            blocked = any(covers(rect, needed) for rect in placement)
            inner = [needed[0] + 0.001, needed[1] + 0.001, needed[2] - 0.001, needed[3] - 0.001]
            rowless = not any(overlaps(row, inner) for row in row_boxes(design))
            report.result("keepouts", blocked or rowless,
                          f"{'a placement blockage' if blocked else 'the lack of rows'} keeps {area} clear around {name}"
                          if blocked or rowless else f"neither a placement blockage nor cut rows keep {area} clear around {name}")
            continue
        intruders = []
        for other, component_other in design["components"].items():
            if other == name or component_other["place"] is None:
                continue
            master_other = masters.get(component_other["master"])
            if master_other is None or is_block(master_other) or "WELLTAP" in master_other["class"]:
                continue
            if overlaps(component_box(component_other, masters), needed) and not overlaps(component_box(component_other, masters), box):
                intruders.append(other)
        report.result("keepouts", not intruders, f"{len(intruders)} placed cells stand in the keep-out {area} of {name}"
                      + (f", such as {intruders[0]}" if intruders else ""))


def row_boxes(design):
    units = design["units"]
    return [[row[0] / units, row[1] / units, (row[0] + row[2] * row[4]) / units, (row[1] + 270) / units]
            for row in design["rows"]]


def is_legalized(design, masters):
    """Whether nearly every cell sits on a site of a row, as after detailed placement."""
    units = design["units"]
    rows = {round(row[1] / units, 3): (row[0] / units, row[4] / units) for row in design["rows"]}
    cells = on_grid = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if component["place"] is None or master is None or is_block(master):
            continue
        cells += 1
        x, y, _ = component["place"]
        row = rows.get(round(y, 3))
        if row and row[1] > 0 and abs((x - row[0]) / row[1] - round((x - row[0]) / row[1])) < 1e-3:
            on_grid += 1
    return cells > 0 and on_grid >= 0.99 * cells


def pin_side(place, die, tolerance=0.5):
    x, y = place[0], place[1]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def check_pins(level, design, report):
    die = design["die"]
    wrong = []
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = None
        for side, patterns in PIN_SIDES[level]:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                expected = side
                break
        placed = [port for port in pin["ports"] if port["place"] is not None]
        if expected is None:
            wrong.append(f"{name} has no edge in the plan")
            continue
        if not placed:
            wrong.append(f"{name} is not placed")
            continue
        for port in placed:
            side = pin_side(port["place"], die)
            layers = {layer for layer, _ in port["shapes"]}
            checked += 1
            if side == "inside" or (expected != "any" and side != expected):
                wrong.append(f"{name} is on the {side} edge, not the {expected}")
            elif layers != {PIN_LAYERS[side]}:
                wrong.append(f"{name} is on {'/'.join(sorted(layers))}, not {PIN_LAYERS[side]}")
    for text in wrong[:20]:
        report.result("pins", False, text)
    if len(wrong) > 20:
        report.result("pins", False, f"and {len(wrong) - 20} more pins misplaced")
    report.result("pins", not wrong and checked > 0, f"{checked} signal pins looked at, {len(wrong)} off their plan edge or layer")


def flop_masters(masters):
    return {name for name in masters if re.match(r"(S?DFF|SDF|DFH|DHL|DLL)", name)}


def output_pin(master):
    for pin, data in master["pins"].items():
        if data["direction"] == "OUTPUT":
            return pin
    return None


def check_scan(level, design, masters, report, order=False):
    """Traces every chain from scan_in to scan_out through SI pins and chain buffers, in clock tree order."""
    flops = flop_masters(masters)
    net_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    components = design["components"]
    scan_flops = {name for name, component in components.items()
                  if component["master"] in flops and component["master"].startswith("SDF")}
    plain = sorted(name for name, component in components.items()
                   if component["master"] in flops and not component["master"].startswith("SDF"))
    stray = [name for name in plain if "sync_first" not in name]
    report.result("scan", bool(scan_flops) and not stray, f"{len(scan_flops)} scan flops; {len(plain)} plain flops, "
                  f"{len(stray)} of them not a synchronizer's first stage" + (f", such as {stray[0]}" if stray else ""))
    scanned_first = sorted(name for name in scan_flops if "sync_first" in name)
    report.result("scan", not scanned_first, f"{len(scanned_first)} synchronizer first stages are scan flops"
                  + (f", such as {scanned_first[0]}" if scanned_first else ""))

    if CHAINS[level] == 1:
        starts = [("scan_in", "scan_out")]
    else:
        starts = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(CHAINS[level])]
    blocks = {name for name, component in components.items()
              if component["master"] in masters and is_block(masters[component["master"]])
              and "scan_in" in masters[component["master"]]["pins"]}
    seen = set()
    for index, (first, last) in enumerate(starts):
        net = design["pins"].get(first, {}).get("net")
        chain = []
        ended = False
        while net is not None and len(chain) < 200000:
            stages = next_stages(net, design, masters, net_of, scan_flops, blocks, last)
            if stages == [("PIN", last)]:
                ended = True
                break
            if len(stages) != 1:
                break
            component = stages[0][0]
            if component in seen:
                break
            seen.add(component)
            chain.append(component)
            master = masters[components[component]["master"]]
            out = "scan_out" if component in blocks else output_pin(master)
            net = net_of.get((component, out))
        flops_in_chain = [name for name in chain if name in scan_flops]
        report.result("scan", ended and bool(chain), f"chain {index} from {first} runs through {len(flops_in_chain)} flops"
                      + (f" and {len([c for c in chain if c in blocks])} partitions" if blocks else "")
                      + (f" to {last}" if ended else f" and stops after {chain[-1] if chain else first}"))
        if order:
            check_leaf_runs(index, flops_in_chain, net_of, report)
        if level == "mcs_top" and index == RING_CHAIN and ended:
            foreign = [name for name in flops_in_chain if clock_of(name, design, masters, net_of) != "ring_clk"]
            report.result("scan", not foreign, f"chain {index} holds {len(foreign)} flops of another clock than ring_clk")
        elif level == "mcs_top" and ended:
            foreign = [name for name in flops_in_chain if clock_of(name, design, masters, net_of) != "core_clk"]
            report.result("scan", not foreign, f"chain {index} holds {len(foreign)} flops of another clock than core_clk")
    unchained = sorted(scan_flops - seen)
    report.result("scan", not unchained, f"{len(unchained)} scan flops are on no chain"
                  + (f", such as {unchained[0]}" if unchained else ""))


def check_leaf_runs(index, flops, net_of, report):
    """Holds a chain to the clock tree order: the flops of each clock leaf follow each other in one run.

    A chain may close on the leaf that it started on, as one whose ports lie side by side does."""
    runs = {}
    sequence = []
    previous = None
    for flop in flops:
        leaf = net_of.get((flop, "CLK"))
        if leaf != previous:
            runs.setdefault(leaf, []).append(flop)
            sequence.append(leaf)
        previous = leaf
    closing = len(sequence) > 2 and sequence[0] == sequence[-1] and len(runs[sequence[0]]) == 2
    split = sorted((leaf for leaf, starts in runs.items() if len(starts) > 1 and not (closing and leaf == sequence[0])),
                   key=lambda leaf: -len(runs[leaf]))
    crossings = len(sequence) - 1
    report.result("order", not split, f"chain {index} crosses between clock leaves {max(crossings, 0)} times over "
                  f"{len(runs)} leaves, {len(split)} leaves in more than one run"
                  + (", closing on its first leaf" if closing else "")
                  + (f", such as {split[0]} entered {len(runs[split[0]])} times, at {' and '.join(runs[split[0]][:2])}"
                     if split else ""))


def next_stages(net, design, masters, net_of, scan_flops, blocks, last):
    """The chain stages that a net reaches, through any tree of buffers and inverters."""
    components = design["components"]
    stages = []
    frontier = [net]
    visited = set()
    while frontier and len(visited) < 2000:
        current = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        for component, pin in design["nets"].get(current, []):
            if component == "PIN":
                if pin == last:
                    stages.append(("PIN", last))
            elif (component in scan_flops and pin == "SI") or (component in blocks and pin == "scan_in"):
                stages.append((component, pin))
            elif component in components and re.match(r"(BUF|INV|HB)", components[component]["master"]):
                master = masters[components[component]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "INPUT":
                    onward = net_of.get((component, output_pin(master)))
                    if onward:
                        frontier.append(onward)
    return stages


def clock_of(name, design, masters, net_of):
    """The port that clocks a flop, back through buffers and clock gates."""
    component, pin = name, "CLK"
    for _ in range(64):
        net = net_of.get((component, pin))
        if net is None:
            return None
        pins = design["nets"][net]
        for owner, owner_pin in pins:
            if owner == "PIN":
                return owner_pin
        drivers = []
        for owner, owner_pin in pins:
            master = masters.get(design["components"].get(owner, {}).get("master"))
            if master and master["pins"].get(owner_pin, {}).get("direction") == "OUTPUT":
                drivers.append(owner)
        if len(drivers) != 1:
            return None
        component = drivers[0]
        pin = "CLK" if "CLK" in masters[design["components"][component]["master"]]["pins"] else "A"
    return None


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def check_layers(level, design, settings, report):
    signal_top, supply_top = ROUTING_LAYERS[level]
    value = settings.get("MAX_ROUTING_LAYER")
    report.result("layers", value == signal_top, f"the flow routes signals up to {value}, the plan up to {signal_top}")
    if design is None:
        return
    high_pins = sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                        for port in pin["ports"] for layer, _ in port["shapes"] if layer_rank(layer) > layer_rank(signal_top)})
    report.result("layers", not high_pins, f"signal pins above {signal_top}: {', '.join(high_pins) or 'none'}")
    high_wires = sorted(layer for layer in design["routing_layers"] if layer_rank(layer) > layer_rank(signal_top))
    report.result("layers", not high_wires, f"signal wires above {signal_top}: {', '.join(high_wires) or 'none'}")
    supply_layers = {layer for shapes in design["supply"].values() for layer, _ in shapes}
    supply_layers |= {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                      for port in pin["ports"] for layer, _ in port["shapes"]}
    high_supply = sorted(layer for layer in supply_layers if layer_rank(layer) > layer_rank(supply_top))
    report.result("layers", not high_supply, f"supply wires above {supply_top}: {', '.join(high_supply) or 'none'}")
    if level != "mcs_top":
        pin_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                      for port in pin["ports"] for layer, _ in port["shapes"]}
        report.result("layers", pin_layers == {supply_top}, f"supply pins on {', '.join(sorted(pin_layers)) or 'no layer'}, "
                      f"the plan's {supply_top} straps")


def top_geometry(design, masters, floorplan):
    """Partition boxes and M7 bands of the top, from its DEF or from the flow's floorplan."""
    if design is not None:
        boxes = {}
        for name, component, master in macros_of(design, masters):
            boxes.setdefault(component["master"], []).append(component_box(component, masters))
        bands = [rect for kind, layer, rect in design["blockages"] if kind == "LAYER" and layer == "M7"]
        return design["die"], boxes, [(rect[0], rect[2]) for rect in bands], "the placed top"
    plan = floorplan["plan"]
    width, height = plan["slice"]["width"], plan["slice"]["height"]
    boxes = {"mcs_slice": [[place["x"], place["y"], place["x"] + width, place["y"] + height]
                           for place in plan["slice"]["places"]]}
    place = plan["collector"]["place"]
    boxes["mcs_collector"] = [[place["x"], place["y"], place["x"] + plan["collector"]["width"],
                               place["y"] + plan["collector"]["height"]]]
    die = [0.0, 0.0, plan["die"]["width"], plan["die"]["height"]]
    bands = [tuple(band) for band in floorplan["floorplan"].get("bands_m7", [])]
    return die, boxes, bands, "the flow's top floorplan"


def check_band_wires(design, bands, report):
    """No signal wire of the routed top runs on M7 inside a reserved band."""
    inside = [name for name, low, high in design["m7_spans"]
              if any(low < right - 0.001 and high > left + 0.001 for left, right in bands)]
    report.result("bands", not inside, f"{len(design['m7_spans'])} M7 signal wires, {len(inside)} of them inside a reserved band"
                  + (f", such as on {inside[0]}" if inside else ""))


def check_channels(die, boxes, source, report):
    slices = sorted(boxes.get("mcs_slice", []))
    collectors = boxes.get("mcs_collector", [])
    if len(slices) != 4 or len(collectors) != 1:
        report.result("channels", False, f"{source} has {len(slices)} slices and {len(collectors)} collectors, not 4 and 1")
        return
    collector = collectors[0]
    widths = {"west strip": slices[0][0] - die[0], "east strip": die[2] - slices[-1][2],
              "south strip": min(box[1] for box in slices) - die[1],
              "north strip": die[3] - collector[3],
              "slices to collector": collector[1] - max(box[3] for box in slices)}
    for index in range(3):
        widths[f"slice {index} to {index + 1}"] = slices[index + 1][0] - slices[index][2]
    for name, width in widths.items():
        report.result("channels", 0 <= width <= CHANNEL_LIMIT + 0.001, f"{name} is {width:.3f} um wide in {source} "
                      f"(at most {CHANNEL_LIMIT:.0f})")


def check_bands(die, bands, source, report):
    if not bands:
        report.result("bands", False, f"{source} reserves no M7 band")
        return
    bands = sorted(bands)
    wide = [band for band in bands if band[1] - band[0] > BAND_WIDTH_LIMIT + 0.001]
    report.result("bands", not wide, f"{len(bands)} M7 bands in {source}, {len(wide)} wider than {BAND_WIDTH_LIMIT:.0f} um")
    starts = [band[0] for band in bands if band[0] > die[0] + 0.001]
    pitches = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
    report.result("bands", pitches <= {BAND_PITCH}, f"band pitch {', '.join(str(p) for p in sorted(pitches)) or 'none'} um, "
                  f"the plan's {BAND_PITCH:.0f}")
    covered = sum(band[1] - band[0] for band in bands)
    share = covered / (die[2] - die[0])
    report.result("bands", share >= BAND_SHARE - 1e-6, f"bands cover {100 * share:.1f}% of the width, at least a third")


def check_feeds(level, design, config, report):
    """Every IR feed point of the configuration lies on a supply shape of its net and layer."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    sources = settings.get("power", {}).get("sources", {})
    if not sources:
        report.result("feeds", False, f"{config} names no IR feed point")
        return
    shapes = {}
    for net, items in design["supply"].items():
        shapes.setdefault(net, []).extend(items)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["net"]:
            for port in pin["ports"]:
                if port["place"] is None:
                    continue
                x, y, _ = port["place"]
                for layer, rect in port["shapes"]:
                    shapes.setdefault(pin["net"], []).append((layer, [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]))
    for net, points in sources.items():
        off = [point for point in points
               if not any(layer == point[0] and rect[0] <= point[1] <= rect[2] and rect[1] <= point[2] <= rect[3]
                          for layer, rect in shapes.get(net, []))]
        report.result("feeds", not off, f"{len(points) - len(off)} of {len(points)} {net} feed points lie on {net} wires"
                      + (f"; {off[0][0]} ({off[0][1]}, {off[0][2]}) does not" if off else ""))


def supply_rows(design, net, layer):
    """Centre lines of a net's horizontal supply pins on one layer."""
    rows = set()
    for pin in design["pins"].values():
        if pin["net"] != net:
            continue
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            for shape_layer, rect in port["shapes"]:
                if shape_layer == layer:
                    rows.add(round(port["place"][1] + (rect[1] + rect[3]) / 2, 3))
    return sorted(rows)


def check_landings(level, config, floorplan_path, grid_path, pdn_path, report, design=None):
    """Every M7 strap of the top that crosses this partition has feed points, and every feed point sits under one."""
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    with open(floorplan_path) as handle:
        plan = json.load(handle)
    with open(grid_path) as handle:
        grid = handle.read()
    with open(pdn_path) as handle:
        pdn = handle.read()
    pitch = float(re.search(r"set m7_band_pitch\s+([\d.]+)", grid).group(1))
    offsets = [float(value) for value in re.search(r"set m7_strap_offsets\s+\{([^}]*)\}", grid).group(1).split()]
    width, spacing = (float(value) for value in re.search(r"-layer M7 -width ([\d.]+) -spacing ([\d.]+)", pdn).groups())
    core_x0 = plan["floorplan"]["core"]["x0"]
    if level == "mcs_slice":
        origin = plan["plan"]["slice"]["places"][0]["x"]
        span = plan["plan"]["slice"]["width"]
        where = "slice 0"
    else:
        origin = plan["plan"]["collector"]["place"]["x"]
        span = plan["plan"]["collector"]["width"]
        where = "the collector"
    die_width = plan["plan"]["die"]["width"]
    for net in ("VDD", "VSS"):
        straps = []
        for offset in offsets:
            # The grid lays each pair ground first, with the offset to the strap's centre
            centre = core_x0 + offset + (width + spacing if net == "VDD" else 0.0)
            while centre < die_width:
                # Only the part of the strap over the partition's core meets its M6 pins
                low = max(centre - width / 2 - origin, core_x0)
                high = min(centre + width / 2 - origin, span - core_x0)
                if high - low >= width / 2:
                    straps.append((low, high))
                centre += pitch
        points = sources.get(net, [])
        rows = supply_rows(design, net, "M6") if design else sorted({point[2] for point in points})
        stray = [point for point in points if not any(a <= point[1] <= b for a, b in straps)
                 or not any(abs(point[2] - row) < 0.01 for row in rows)]
        unfed = [strap for strap in straps if not any(strap[0] <= point[1] <= strap[1] for point in points)]
        # The top joins every M6 pin under its straps, so each pin row needs points too
        dry = [row for row in rows if not any(abs(point[2] - row) < 0.01 for point in points)]
        report.result("landings", not stray and not unfed and not dry and bool(straps),
                      f"{len(straps)} M7 {net} straps of the top land on {where}; {len(stray)} feed points lie under none or off the M6 pins, "
                      f"{len(unfed)} straps have no feed point" + (f", such as x {stray[0][1]}" if stray else "")
                      + (f", such as x {unfed[0][0]:.3f} to {unfed[0][1]:.3f}" if unfed else "")
                      + f"; {len(dry)} of {len(rows)} M6 pin rows have no feed point"
                      + (f", such as y {dry[0]:.3f}" if dry else ""))
        if stray or unfed or dry:
            # Print the points for this outline: the same M6 straps, under today's M7 straps
            print(f"sources.{net} = [")
            fixed = [(round((a + b) / 2, 3), y) for a, b in sorted(straps) for y in rows]
            for start in range(0, len(fixed), 4):
                print("  " + ", ".join(f'["M6", {x:.3f}, {y:.3f}]' for x, y in fixed[start:start + 4]) + ",")
            print("]")


def check_top_feeds(config, floorplan_path, pdn_path, report):
    """Every M9 feed point of the top lies on a strap of its net, on a grid no coarser than 40 um."""
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    with open(floorplan_path) as handle:
        plan = json.load(handle)
    with open(pdn_path) as handle:
        pdn = handle.read()
    match = re.search(r"-layer M9 -width ([\d.]+) -spacing ([\d.]+) -pitch ([\d.]+) -offset ([\d.]+)", pdn)
    width, spacing, pitch, offset = (float(value) for value in match.groups())
    core = plan["floorplan"]["core"]
    for index, net in enumerate(("VDD", "VSS")):
        points = sources.get(net, [])
        # The grid lays each pair ground first, with the offset to the strap's centre
        first = core["x0"] + offset + (width + spacing if net == "VDD" else 0.0) - width / 2
        off = [point for point in points if point[0] != "M9"
               or not -1e-6 <= (point[1] - first) % pitch <= width + 1e-6
               or not core["y0"] <= point[2] <= core["y1"] or not core["x0"] <= point[1] <= core["x1"]]
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        gaps = [b - a for a, b in zip([core["x0"]] + xs, xs + [core["x1"]])] + \
               [b - a for a, b in zip([core["y0"]] + ys, ys + [core["y1"]])]
        coarse = [gap for gap in gaps if gap > 40.0 + 1e-6]
        report.result("landings", bool(points) and not off and not coarse,
                      f"{len(points) - len(off)} of {len(points)} {net} feed points lie on M9 {net} straps; "
                      f"the widest gap between them or to the core's edge is {max(gaps) if gaps else 0:.2f} um (at most 40)")
        if off or coarse:
            # Print a 40 um grid on every other strap, VSS set off by half a step from VDD
            centre = first + width / 2 + index * 20.0
            fixed = []
            x = centre
            while x <= core["x1"]:
                y = core["y0"] + 20.0 + index * 20.0
                while y <= core["y1"]:
                    fixed.append((x, y))
                    y += 40.0
                x += 40.0
            print(f"sources.{net} = [")
            for start in range(0, len(fixed), 4):
                print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in fixed[start:start + 4]) + ",")
            print("]")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", help="the placed level")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the cells and macros")
    parser.add_argument("--settings", nargs="+", default=[], help="the flow's make settings for this level")
    parser.add_argument("--floorplan", help="the flow's floorplan.json, for the top's channels and bands")
    parser.add_argument("--config", help="the sign-off configuration, for its IR feed points")
    parser.add_argument("--top-grid", nargs=3, metavar=("FLOORPLAN", "GRID", "PDN"),
                        help="the top's floorplan.json, floorplan_grid.tcl and grid script, for where its M7 straps land")
    parser.add_argument("--checks", default=",".join(CHECKS), help="checks to run, with commas between them")
    arguments = parser.parse_args()
    checks = arguments.checks.split(",")
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")

    report = Report()
    print(f"floorplan check of {arguments.level}: {', '.join(checks)}")
    masters = read_lefs(arguments.lef)
    design = None
    if arguments.def_file:
        print(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        print(f"read {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
    needs_def = {"utilization", "keepouts", "pins", "macros", "scan", "order", "feeds"}
    for check in checks:
        if check in needs_def and design is None:
            report.result(check, False, "no placed DEF was given")
            continue
        if check == "utilization":
            check_utilization(arguments.level, design, masters, report)
        elif check == "keepouts":
            check_keepouts(arguments.level, design, masters, report)
        elif check == "pins":
            check_pins(arguments.level, design, report)
        elif check == "macros":
            check_macros(arguments.level, design, masters, report)
        elif check == "scan":
            check_scan(arguments.level, design, masters, report, order="order" in checks)
        elif check == "order" and "scan" not in checks:
            check_scan(arguments.level, design, masters, report, order=True)
        elif check == "layers":
            if not arguments.settings:
                report.result("layers", False, "no flow settings were given")
                continue
            check_layers(arguments.level, design, read_settings(arguments.settings), report)
        elif check in ("channels", "bands"):
            if arguments.level != "mcs_top":
                continue
            floorplan = None
            if arguments.floorplan and os.path.exists(arguments.floorplan):
                with open(arguments.floorplan) as handle:
                    floorplan = json.load(handle)
            if design is None and floorplan is None:
                report.result(check, False, "neither a placed top nor the flow's top floorplan was given")
                continue
            die, boxes, bands, source = top_geometry(design, masters, floorplan)
            if check == "channels":
                check_channels(die, boxes, source, report)
                continue
            if design is not None and not bands and floorplan is not None:
                # A routed database keeps no blockages, so hold its M7 wiring to the planned bands
                bands = [tuple(band) for band in floorplan["floorplan"].get("bands_m7", [])]
                source = "the flow's top floorplan"
                check_band_wires(design, bands, report)
            check_bands(die, bands, source, report)
        elif check == "feeds":
            if not arguments.config:
                report.result("feeds", False, "no sign-off configuration was given")
                continue
            check_feeds(arguments.level, design, arguments.config, report)
        elif check == "landings":
            if arguments.level == "mcs_top":
                if not arguments.config or not arguments.top_grid:
                    report.result("landings", False, "the configuration, or the top's floorplan and grid, were not given")
                    continue
                check_top_feeds(arguments.config, arguments.top_grid[0], arguments.top_grid[2], report)
                continue
            if not arguments.config or not arguments.top_grid:
                report.result("landings", False, "the configuration, or the top's floorplan and grid, were not given")
                continue
            check_landings(arguments.level, arguments.config, *arguments.top_grid, report, design)

    print(f"floorplan check of {arguments.level}: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures or not report.passes else 0


if __name__ == "__main__":
    sys.exit(main())
