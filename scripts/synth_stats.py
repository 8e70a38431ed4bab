#!/usr/bin/env python3
# Cell counts of a netlist

import argparse
import gzip
import json
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty_areas(paths):
    areas = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        cell = None
        with open_text(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = area_pattern.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_instances(path):
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = instance_pattern.match(line)
            if not match or match.group(1) in keywords:
                continue
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    if not match:
        return None
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)]


def kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffers"
    if re.match(r"INV", cell):
        return "inverters"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    if re.match(r"ICG", cell):
        return "clock_gates"
    if re.match(r"(TIE|TAP|FILL|DECAP)", cell):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a flat gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("level")
    parser.add_argument("output")
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    areas = read_liberty_areas(arguments.lib)
    sizes = read_lef_sizes(arguments.lef)
    counts = read_instances(arguments.netlist)

    # sort cells into standard cells and blocks
    stats = {
        "level": arguments.level,
        "netlist": arguments.netlist,
        "cells": 0,
        "logic_cells_without_buffers": 0,
        "buffers": 0,
        "inverters": 0,
        "registers": 0,
        "clock_gates": 0,
        "physical": 0,
        "cell_area_um2": 0.0,
        "logic_area_without_buffers_um2": 0.0,
        "blocks": {},
        "block_area_um2": 0.0,
        "threshold_counts": {},
    }
    # Blocks count by their LEF outline, which is what the floorplan holds.
    missing = []
    for cell, count in sorted(counts.items()):
        if cell in sizes and threshold(cell) is None:
            width, height = sizes[cell]
            stats["blocks"][cell] = {"count": count, "width_um": width, "height_um": height}
            stats["block_area_um2"] += count * width * height
            continue
        if cell not in areas:
            missing.append(cell)
            continue
        group = kind(cell)
        stats["cells"] += count
        stats["cell_area_um2"] += count * areas[cell]
        if group != "logic":
            stats[group] += count
        else:
            stats["logic_cells_without_buffers"] += count
            stats["logic_area_without_buffers_um2"] += count * areas[cell]
        flavour = threshold(cell)
        if flavour:
            stats["threshold_counts"][flavour] = stats["threshold_counts"].get(flavour, 0) + count
    if missing:
        print(f"synth_stats: no area for {', '.join(missing)}", file=sys.stderr)
        return 1

    # round and add shares
    for key in ("cell_area_um2", "logic_area_without_buffers_um2", "block_area_um2"):
        stats[key] = round(stats[key], 3)
    flavoured = sum(stats["threshold_counts"].values())
    stats["slvt_share"] = round(stats["threshold_counts"].get("SLVT", 0) / flavoured, 4) if flavoured else 0.0

    with open(arguments.output, "w") as handle:
        json.dump(stats, handle, indent=2)
        handle.write("\n")
    print(f"synth_stats: {arguments.level}: {stats['cells']} cells "
          f"({stats['logic_cells_without_buffers']} logic without buffers), "
          f"{stats['cell_area_um2']:.1f} um2 of cells, {stats['block_area_um2']:.1f} um2 of blocks, "
          f"SLVT {100 * stats['slvt_share']:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
