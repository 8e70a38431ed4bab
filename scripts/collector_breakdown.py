#!/usr/bin/env python3
# Collector cells and slack by structure

import argparse
import collections
import gzip
import re
import sys

# Each register belongs to the structure of its name. The order matters: the
# first pattern that matches wins.
STRUCTURES = [
    ("counter", r"g_dest\[\d+\]\.u_dest\.count_(base|added|awarded)\b"),
    ("offers", r"g_dest\[\d+\]\.u_dest\.(above_high|ready|took_first|took_second|change)\b"),
    ("awards", r"g_dest\[\d+\]\.u_dest\.(award|outstanding|pointer)\b"),
    ("idle timer", r"g_dest\[\d+\]\.u_dest\.(idle_timer|u_timer_gate)\b"),
    ("settings", r"^(high_water|high_water_above|high_water_below|timeout_less|timeout_zero|return_timeout)\b"),
    ("pick", r"u_return\.(serve_first|serve_second|after_high|after_timeout|pointer_high|pointer_timeout)\b"),
    ("return word", r"u_return\.(sent_|credit_return_)"),
]
# Clock, scan enable and scan data pins lead to the clock tree and the scan
# wiring, which no structure owns.
CONTROL_PINS = {"CLK", "SE", "SI"}

OUTPUT_STRUCTURES = [
    ("awards", r"^award\b"),
    ("return word", r"^credit_return_"),
]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    # cell -> (area, output pins, sequential)
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)")
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, [0.0, set(), False])
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                stripped = line.strip()
                if stripped.startswith("area") and cells[cell][0] == 0.0:
                    cells[cell][0] = float(stripped.split(":")[1].strip(" ;"))
                elif stripped.startswith("direction") and "output" in stripped and pin:
                    cells[cell][1].add(pin)
                elif stripped.startswith("ff") or stripped.startswith("latch") or stripped.startswith("clock_gating_integrated_cell"):
                    cells[cell][2] = True
    return cells


def read_netlist(path):
    # instance -> (cell, {pin: net}); only the first module
    text = open(path).read()
    end = text.find("endmodule")
    text = text[:end]
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
    connection_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    instances = {}
    for match in instance_pattern.finditer(text):
        if match.group(1) in keywords:
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip() for pin, net in connection_pattern.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
    assigns = []
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
    return instances, assigns


def structure_of(name, table):
    for label, pattern in table:
        if re.search(pattern, name):
            return label
    return None


def attribute(instances, assigns, liberty):
    # Walk back from every register input and output port. A cell counts
    # once for each structure whose registers it feeds, split evenly.
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = liberty.get(cell, [0.0, set(), False])[1]
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = name
    aliases = {left: right for left, right in assigns}

    def driver_of(net):
        seen = 0
        while net not in drivers and net in aliases and seen < 8:
            net = aliases[net]
            seen += 1
        return drivers.get(net)

    reached = collections.defaultdict(set)
    sequential = {}
    for name, (cell, pins) in instances.items():
        is_register = liberty.get(cell, [0.0, set(), False])[2]
        sequential[name] = is_register
    roots = []
    for name, (cell, pins) in instances.items():
        if sequential[name]:
            label = structure_of(name, STRUCTURES) or "rest"
            roots.append((label, name, [net for pin, net in pins.items() if pin not in liberty[cell][1] and pin not in CONTROL_PINS]))
            roots.append(("clock and scan", name, [net for pin, net in pins.items() if pin in CONTROL_PINS]))
    for left, right in assigns:
        port = left.lstrip("\\")
        label = structure_of(port, OUTPUT_STRUCTURES)
        if label:
            roots.append((label, None, [right]))
    for name, (cell, pins) in instances.items():
        if not sequential[name] and any(re.match(r"^\\?(award|credit_return)", net) for pin, net in pins.items() if pin in liberty.get(cell, [0, set()])[1]):
            label = structure_of(next(net for pin, net in pins.items() if pin in liberty[cell][1]).lstrip("\\"), OUTPUT_STRUCTURES)
            if label:
                roots.append((label, name, [net for pin, net in pins.items() if pin not in liberty[cell][1]]))
    for label, root, nets in roots:
        if root is not None and not sequential.get(root, False):
            reached[root].add(label)
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = driver_of(net)
            if source is None or sequential[source] or label in reached[source]:
                continue
            reached[source].add(label)
            cell, pins = instances[source]
            stack.extend(net for pin, net in pins.items() if pin not in liberty[cell][1])
    cells = collections.defaultdict(float)
    areas = collections.defaultdict(float)
    shared = collections.defaultdict(float)
    for name, (cell, pins) in instances.items():
        area = liberty.get(cell, [0.0])[0]
        if sequential[name]:
            labels = {structure_of(name, STRUCTURES) or "rest"}
        else:
            labels = reached.get(name) or {"rest"}
        for label in labels:
            cells[label] += 1.0 / len(labels)
            areas[label] += area / len(labels)
            if len(labels) > 1:
                shared[label] += 1.0 / len(labels)
    registers = collections.Counter(structure_of(name, STRUCTURES) or "rest"
                                    for name, is_register in sequential.items() if is_register)
    return cells, areas, shared, registers


def read_slack(path):
    # worst setup and hold slack of each structure's endpoints, from a
    # tab-separated report with rows: slack, max|min, kind, -, value, endpoint, startpoint
    worst = collections.defaultdict(lambda: [None, None, 0, 0])
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            endpoint, _, pin = fields[5].rpartition("/")
            if pin in CONTROL_PINS:
                continue
            if not endpoint:
                endpoint = pin
            label = structure_of(endpoint, STRUCTURES) or structure_of(endpoint, OUTPUT_STRUCTURES) or "rest"
            value = float(fields[4]) * 1000.0
            row = worst[label]
            if fields[1] == "max":
                row[0] = value if row[0] is None else min(row[0], value)
                row[2] += 1
                if value < 100.0:
                    row[3] += 1
            else:
                row[1] = value if row[1] is None else min(row[1], value)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Breaks the collector's cells and slack down by structure.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--slack", help="the sign-off timer's table of endpoint slacks at one corner")
    parser.add_argument("--hold-slack", help="the same table at the hold corner")
    arguments = parser.parse_args()

    print(f"breakdown: reading {arguments.netlist}", flush=True)
    liberty = read_liberty(arguments.lib)
    instances, assigns = read_netlist(arguments.netlist)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in liberty})
    if unknown:
        sys.exit(f"breakdown: cells missing from the libraries: {', '.join(unknown[:5])}")
    cells, areas, shared, registers = attribute(instances, assigns, liberty)
    if not instances:
        sys.exit(f"breakdown: no cell instances in {arguments.netlist}")
    setup = read_slack(arguments.slack) if arguments.slack else {}
    hold = read_slack(arguments.hold_slack) if arguments.hold_slack else {}
    for path, table in ((arguments.slack, setup), (arguments.hold_slack, hold)):
        if path and not table:
            sys.exit(f"breakdown: no endpoint slack in {path}")

    order = [label for label, _ in STRUCTURES] + ["clock and scan", "rest"]
    print(f"{'structure':<12} {'cells':>8} {'shared':>7} {'registers':>9} {'area um2':>9} {'setup ps':>9} {'<100 ps':>8} {'hold ps':>8}")
    for label in order:
        worst_setup = setup.get(label, [None, None, 0, 0])
        worst_hold = hold.get(label, [None, None, 0, 0])
        setup_text = f"{worst_setup[0]:9.1f}" if worst_setup[0] is not None else f"{'-':>9}"
        near_text = f"{worst_setup[3]:>4}/{worst_setup[2]:<3}" if worst_setup[2] else f"{'-':>8}"
        hold_text = f"{worst_hold[1]:8.1f}" if worst_hold[1] is not None else f"{'-':>8}"
        print(f"{label:<12} {cells[label]:8.0f} {shared[label]:7.0f} {registers[label]:9d} {areas[label]:9.1f} {setup_text} {near_text} {hold_text}")
    print(f"{'total':<12} {sum(cells.values()):8.0f} {'':>7} {sum(registers.values()):9d} {sum(areas.values()):9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
