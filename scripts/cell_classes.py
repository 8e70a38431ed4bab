#!/usr/bin/env python3
# Cell classes of the routed levels

import argparse
import hashlib
import json
import re
import sys

# Cells that the flow inserts, by the name it gives them, and the masters
# each role may use. A name that matches none of these and is not in the
# synthesized netlist stops the count.
BUFFERS = r"(BUF|HB|INV|CKINV)"
ROLES = [
    ("hold buffers", r"hold\d+$", BUFFERS),
    ("clock tree", r"(clkbuf_|clkload\d+$|clkinv_|clock_|clone_\d+_clock_tap_)", BUFFERS),
    ("setup buffers", r"(rebuffer|split)\d+$", BUFFERS),
    ("setup rebuilt logic", r"remap\d+$", r"(?!TIE|TAP|FILL|DECAP|DFF|SDF|ICG)"),
    ("setup cloned gates", r"clone\d+$", r"(?!TIE|TAP|FILL|DECAP|DFF|SDF|ICG)"),
    ("slew buffers", r"load_slew\d+$", BUFFERS),
    ("long-wire buffers", r"(max_length|wire)\d+$", BUFFERS),
    ("capacitance buffers", r"max_cap\d+$", BUFFERS),
    ("fanout buffers", r"fanout\d+$", BUFFERS),
    ("port buffers", r"(input|output)\d+$|scan_out_buffer_", BUFFERS),
]

# Classes of the routed cells, in table order
ROUTED = ["scan flops", "other flops", "clock gates", "clock tree", "hold buffers", "setup buffers",
          "setup rebuilt logic", "setup cloned gates", "slew buffers", "long-wire buffers",
          "capacitance buffers", "fanout buffers", "port buffers", "ties", "logic"]
PHYSICAL = ["tap cells", "end caps", "decap", "fill"]
BUFFER_ROLES = ["setup buffers", "slew buffers", "long-wire buffers", "capacitance buffers", "fanout buffers"]

LABELS = {
    "scan flops": "Scan flops",
    "other flops": "Other flops",
    "clock gates": "Clock gates (RTL)",
    "clock tree": "Clock tree cells",
    "hold buffers": "Hold buffers",
    "setup buffers": "Rebuffering for timing",
    "setup rebuilt logic": "Logic rebuilt for setup",
    "setup cloned gates": "Gates cloned for setup",
    "slew buffers": "Slew buffers",
    "long-wire buffers": "Long-wire buffers",
    "capacitance buffers": "Capacitance buffers",
    "fanout buffers": "Fanout buffers",
    "port buffers": "Port buffers",
    "ties": "Tie cells",
    "logic": "Rest of the logic",
    "tap cells": "Tap cells",
    "end caps": "End caps",
    "decap": "Decap",
    "fill": "Fill",
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = []
    units = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                units = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}: unparsed component line: {line.strip()}")
                components.append((unescape(words[1]), words[2]))
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != units:
        fail(f"{path}: {len(components)} components read where the section declares {units}")
    return components


def read_nets(path):
    """Pins of each net, as (instance, pin) pairs; ports as ("PIN", name)."""
    nets = []
    inside = False
    pins = None
    closed = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "NETS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                pins = []
                nets.append(pins)
                closed = False
                words = words[2:]
            if pins is None:
                fail(f"{path}: unparsed net line: {line.strip()}")
            if closed:
                continue

            # take the connections, which come before the first property
            if "+" in words or ";" in words:
                words = words[:min(words.index(mark) for mark in ("+", ";") if mark in words)]
                closed = True
            for start in range(len(words) - 3):
                if words[start] == "(" and words[start + 3] == ")":
                    pins.append((unescape(words[start + 1]), words[start + 2]))
    if not inside:
        fail(f"{path}: no NETS section")
    return nets


# What the chains of hold buffers end on
HOLD_ENDS = ["scan inputs", "data inputs", "other inputs", "several kinds"]


def hold_ends(level, components, nets, blocks):
    """Sort the hold buffers by the pins that their chains end on."""
    masters = dict(components)
    holds = {name for name, master in components if re.match(ROLES[0][1], name)}
    loads = {}
    for pins in nets:
        drivers = [name for name, pin in pins if name in holds and pin == "Y"]
        if len(drivers) > 1:
            fail(f"{level}: hold buffers {', '.join(drivers)} drive one net")
        if drivers:
            loads[drivers[0]] = [(name, pin) for name, pin in pins if (name, pin) != (drivers[0], "Y")]
    missing = sorted(holds - set(loads))
    if missing:
        fail(f"{level}: hold buffer {missing[0]} drives no net")

    def kind(name, pin):
        master = masters.get(name, "")
        if master.startswith("SDF") and pin == "SI":
            return "scan inputs"
        if re.match(r"(SDF|DFF)", master) and pin == "D":
            return "data inputs"
        return "other inputs"

    ends = {}

    def reach(buffer, seen):
        if buffer in ends:
            return ends[buffer]
        if buffer in seen:
            fail(f"{level}: hold buffer {buffer} feeds itself")
        seen.add(buffer)
        found = set()
        for name, pin in loads[buffer]:
            if name in holds and pin == "A":
                found |= reach(name, seen)
            else:
                found.add((name, pin))
        if not found:
            fail(f"{level}: hold buffer {buffer} reaches no pin")
        ends[buffer] = found
        return found

    buffers = {key: 0 for key in HOLD_ENDS}
    endpoints = {key: set() for key in HOLD_ENDS[:3]}
    for buffer in sorted(holds):
        kinds = set()
        for name, pin in reach(buffer, set()):
            kinds.add(kind(name, pin))
            endpoints[kind(name, pin)].add((name, pin))
        buffers[kinds.pop() if len(kinds) == 1 else "several kinds"] += 1
    return buffers, {key: len(value) for key, value in endpoints.items()}


def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    modules = 0
    cells = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\s", line):
                modules += 1
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            if name in cells:
                fail(f"{path}: instance {name} appears twice")
            cells[name] = match.group(1)
    if modules != 1:
        fail(f"{path}: {modules} modules where one flat module is read")
    return cells


def is_standard(master):
    return re.search(r"_ASAP7_75t_(SL|L|R)$", master) is not None


def physical_class(name, master):
    if master.startswith("TAPCELL"):
        if name.startswith("PHY_EDGE_ROW"):
            return "end caps"
        if name.startswith("TAP_TAPCELL_ROW"):
            return "tap cells"
        fail(f"tap cell {name} ({master}) is neither an end cap nor a row tap")
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "fill"
    return None


def synthesized_class(master):
    if master.startswith("SDF"):
        return "scan flops"
    if re.match(r"(DFF|DHL|DLL)", master):
        return "other flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                    macro = None
    return areas


def classify(level, components, synthesized, blocks, sizes):
    counts = {key: 0 for key in ROUTED + PHYSICAL}
    areas = {key: 0.0 for key in ROUTED + PHYSICAL}
    masters = {}
    kept = set()
    for name, master in components:
        if sizes is not None and master not in blocks and master not in sizes:
            fail(f"{level}: {name} is of {master}, which no LEF gives a size")
        if master in blocks:
            masters.setdefault(master, 0)
            masters[master] += 1
            continue
        if not is_standard(master):
            fail(f"{level}: {name} is of {master}, neither a standard cell nor a listed block")
        kind = physical_class(name, master)
        if not kind and master.startswith("TIE"):
            kind = "ties"
        elif not kind and name in synthesized:
            kind = synthesized_class(master)
        if kind:
            counts[kind] += 1
            areas[kind] += sizes[master] if sizes else 0.0
            if name in synthesized:
                kept.add(name)
            continue
        roles = [role for role, pattern, _ in ROLES if re.match(pattern, name)]
        if len(roles) != 1:
            fail(f"{level}: unparsed instance name {name} ({master}), "
                 + ("in no role" if not roles else "in the roles " + ", ".join(roles)))
        role = roles[0]
        allowed = dict((key, cells) for key, _, cells in ROLES)[role]
        if not re.match(allowed, master):
            fail(f"{level}: {name} takes the role of {role} on a {master}")
        counts[role] += 1
        areas[role] += sizes[master] if sizes else 0.0
    return counts, areas, masters, kept


def last_final_run(path, level):
    found = None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields.get("level") == level and fields.get("stage") == "final":
                found = fields
    if not found:
        fail(f"{path}: no final run of {level}")
    return found


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).rjust(width) if column else str(text).ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", required=True,
                        help="NAME=FOLDER, a folder with final.def, synth.v and synth_stats.json")
    parser.add_argument("--copies", nargs="*", default=[], help="NAME=COUNT, how often a level stands in the block")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters that are macros or partitions")
    parser.add_argument("--runs", help="the flow's run table, whose final row must give each level's routed count")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the area of each class")
    parser.add_argument("--out", help="the reStructuredText file to write")
    arguments = parser.parse_args()

    copies = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in arguments.copies}
    blocks = set(arguments.blocks)
    sizes = read_lef_areas(arguments.lef) if arguments.lef else None
    results = {}
    for entry in arguments.level:
        level, folder = entry.split("=", 1)
        print(f"cell classes: {level} from {folder}")
        try:
            with open(f"{folder}/synth_stats.json") as handle:
                stats = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"{level}: cannot read {folder}/synth_stats.json: {error}")
        synthesized_all = read_netlist(f"{folder}/synth.v")
        synthesized = {name: master for name, master in synthesized_all.items() if master not in blocks}
        if len(synthesized) != stats["cells"]:
            fail(f"{level}: synth.v holds {len(synthesized)} cells, synth_stats.json {stats['cells']}")
        unknown = sorted({master for master in synthesized.values() if not is_standard(master)})
        if unknown:
            fail(f"{level}: synth.v holds instances of {', '.join(unknown)}, neither standard cells nor listed blocks")

        components = read_def(f"{folder}/final.def")
        counts, areas, masters, kept = classify(level, components, synthesized, blocks, sizes)
        hold_buffers, hold_endpoints = hold_ends(level, components, read_nets(f"{folder}/final.def"), blocks)
        if sum(hold_buffers.values()) != counts["hold buffers"]:
            fail(f"{level}: {sum(hold_buffers.values())} hold buffers sorted by their ends, {counts['hold buffers']} counted")
        routed = sum(counts[key] for key in ROUTED)
        physical = sum(counts[key] for key in PHYSICAL)
        if routed + physical + sum(masters.values()) != len(components):
            fail(f"{level}: the classes hold {routed + physical + sum(masters.values())} of {len(components)} components")
        from_synthesis = sum(counts[key] for key in ("scan flops", "other flops", "clock gates", "logic"))
        synthesized_ties = sum(1 for name in kept if synthesized[name].startswith("TIE"))
        if from_synthesis + synthesized_ties != len(kept):
            fail(f"{level}: {from_synthesis + synthesized_ties} synthesized cells classed, {len(kept)} found")
        removed = len(synthesized) - len(kept)
        inserted = routed - len(kept)
        if len(synthesized) - removed + inserted != routed:
            fail(f"{level}: synthesized less removed plus inserted is not the routed count")
        run = None
        if arguments.runs:
            run = last_final_run(arguments.runs, level)
            if int(run["cells"]) != routed:
                fail(f"{level}: {routed} cells as routed, where the final run in the run table reports {run['cells']}")
            area = sum(areas[key] for key in ROUTED)
            if sizes and "cell_area_um2" in run and abs(float(run["cell_area_um2"]) - area) > 0.06:
                fail(f"{level}: {area:.1f} um2 of routed cells, where the final run in the run table reports "
                     f"{run['cell_area_um2']}")
        print(f"cell classes: {level}: {len(synthesized)} synthesized, {routed} routed "
              f"({removed} removed, {inserted} inserted), {physical} tap, end cap, decap and fill")
        results[level] = {"synthesized": len(synthesized), "counts": counts, "areas": areas, "routed": routed, "physical": physical,
                          "removed": removed, "inserted": inserted, "kept": len(kept), "blocks": masters, "run": run,
                          "def": f"{folder}/final.def", "digest": digest(f"{folder}/final.def"),
                          "hold_buffers": hold_buffers, "hold_endpoints": hold_endpoints}

    for level in copies:
        if level not in results:
            fail(f"copies given for {level}, which was not read")
    if not arguments.out:
        return
    levels = list(results)
    lines = ["Cell classes of the routed levels", "=" * 33, "",
             "Generated by ``scripts/cell_classes.py`` (``make cell-classes``); do not edit. It read each",
             "level's final DEF and synthesized netlist:", ""]
    for level in levels:
        result = results[level]
        when = f", final run of {result['run']['date']} UTC" if result["run"] else ""
        lines.append(f"- ``{level}``: ``{result['def']}`` (sha256 {result['digest']}){when}")
    lines += ["",
              "A cell counts as synthesized when its instance name is in the synthesized",
              "netlist, and is then classed by its master. Every other cell is classed by the",
              "name that the flow gives it for its role. The routed count leaves out tap cells,",
              "end caps, decap, fill and the blocks (memories and partitions), as the flow's",
              "own count does.", ""]

    headers = ["Class"] + levels
    total_headers = headers + [f"block ({', '.join(f'{copies.get(level, 1)} {level}' for level in levels)})"]

    def row(label, values):
        total = sum(values[level] * copies.get(level, 1) for level in levels)
        return [label] + [number(values[level]) for level in levels] + [number(total)]

    def pick(key):
        return {level: results[level]["counts"][key] for level in levels}

    def field(key):
        return {level: results[level][key] for level in levels}

    def share(keys):
        return {level: sum(results[level]["counts"][key] for key in keys) for level in levels}

    rows = [row("Cells after synthesis", field("synthesized")),
            row("Removed by the flow", field("removed")),
            row("Inserted by the flow", field("inserted"))]
    rows += [row(LABELS[key], pick(key)) for key in ROUTED]
    rows += [row("Cells as routed", field("routed"))]
    rows += [row(LABELS[key], pick(key)) for key in PHYSICAL]
    lines += ["Per level", "---------", "",
              "Each level once, and the whole block, which holds every copy of each level.", ""]
    lines += table(total_headers, rows)

    slices = [("Registers and clock gates", ["scan flops", "other flops", "clock gates"]),
              ("Logic and ties", ["logic", "ties"]),
              ("Clock tree and hold", ["clock tree", "hold buffers"]),
              ("Repair and port cells", ["setup buffers", "setup rebuilt logic", "setup cloned gates",
                                          "slew buffers", "long-wire buffers", "capacitance buffers",
                                          "fanout buffers", "port buffers"])]
    covered = sorted(key for _, keys in slices for key in keys)
    if covered != sorted(ROUTED):
        fail("the four slices do not cover the routed classes exactly once")
    slice_rows = [row(label, share(keys)) for label, keys in slices]
    check = {level: sum(results[level]["counts"][key] for _, keys in slices for key in keys) for level in levels}
    for level in levels:
        if check[level] != results[level]["routed"]:
            fail(f"{level}: the slices hold {check[level]} of {results[level]['routed']} routed cells")
    slice_rows.append(row("Cells as routed", field("routed")))
    if sizes:
        def area_row(label, keys):
            values = [sum(results[level]["areas"][key] for key in keys) for level in levels]
            total = sum(value * copies.get(level, 1) for value, level in zip(values, levels))
            return [label] + [f"{value:,.1f}" for value in values] + [f"{total:,.1f}"]
        area_rows = [area_row(LABELS[key], [key]) for key in ROUTED]
        area_rows.append(area_row("Cells as routed", ROUTED))
        area_rows += [area_row(LABELS[key], [key]) for key in PHYSICAL]
        lines += ["", "Area", "----", "", "The same classes by cell area in um2, from the cells' LEF sizes.", ""]
        lines += table(total_headers, area_rows)

    hold_rows = [row(f"Buffers on {key}" if key != "several kinds" else "Buffers on several kinds",
                     {level: results[level]["hold_buffers"][key] for level in levels}) for key in HOLD_ENDS]
    hold_rows += [row(f"Ends: {key}", {level: results[level]["hold_endpoints"][key] for level in levels})
                  for key in HOLD_ENDS[:3]]
    lines += ["", "Hold buffers by their ends", "--------------------------", "",
              "Each hold buffer is followed through the hold buffers after it to the pins",
              "that its chain ends on. Scan inputs are the SI pins of scan flops, data inputs",
              "the D pins of flops, and other inputs are those of logic, blocks and output",
              "ports. A buffer whose chain ends on pins of more than one kind counts under",
              "several kinds. The ends are the distinct pins reached.", ""]
    lines += table(total_headers, hold_rows)

    lines += ["", "By kind", "-------", "",
              "The routed classes in four kinds, for each level and the block.", ""]
    lines += table(total_headers, slice_rows)
    lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell classes: wrote {arguments.out}")


if __name__ == "__main__":
    main()
