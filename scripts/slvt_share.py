#!/usr/bin/env python3
# SLVT share of each level

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")

# Fill, decap and tap cells carry no logic, so they count in neither the
# cells nor the area, as in the flow's own reports
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def count_level(name, path, masters):
    """Cells and area of each flavour in one level's DEF, and its hardened blocks by master."""
    print(f"reading {path}")
    design = check_floorplan.read_def(path)
    cells = {}
    area = {}
    blocks = {}
    unsized = set()
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unsized.add(component["master"])
            continue
        if check_floorplan.is_block(master):
            blocks[component["master"]] = blocks.get(component["master"], 0) + 1
            continue
        if master["class"].startswith(PHYSICAL_CLASSES):
            continue
        match = FLAVOUR_SUFFIX.search(component["master"])
        if match is None:
            unknown.add(component["master"])
            continue
        flavour = FLAVOURS[match.group(1)]
        width, height = master["size"]
        cells[flavour] = cells.get(flavour, 0) + 1
        area[flavour] = area.get(flavour, 0.0) + width * height
    print(f"{name}: {sum(cells.values())} cells, {sum(blocks.values())} hardened blocks or macros")
    return {"cells": cells, "area": area, "blocks": blocks, "unsized": unsized, "unknown": unknown}


def share(counts, flavour):
    total = sum(counts.values())
    return 100.0 * counts.get(flavour, 0) / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Holds the share of SLVT cells at each level to a limit.")
    parser.add_argument("--limit", type=float, required=True, help="most SLVT cells a level may hold, in percent of its cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and of every macro and partition")
    parser.add_argument("--level", nargs="+", required=True, metavar="NAME=DEF", help="each level's final DEF")
    arguments = parser.parse_args()

    masters = check_floorplan.read_lefs(arguments.lef)
    levels = {}
    failures = 0
    for item in arguments.level:
        name, _, path = item.partition("=")
        if not os.path.isfile(path):
            print(f"FAIL  {name}: cannot read {path}")
            return 1
        levels[name] = count_level(name, path, masters)

    print(f"SLVT share by level, judged on the count of cells against {arguments.limit:g}%")
    header = f"{'level':<16} {'cells':>8} {'SLVT':>7} {'share':>7} {'area um2':>10} {'SLVT um2':>9} {'share':>7}  flavours"
    print(header)
    for name, level in levels.items():
        cells, area = level["cells"], level["area"]
        flavours = ", ".join(f"{flavour} {count}" for flavour, count in sorted(cells.items()))
        print(f"{name:<16} {sum(cells.values()):>8} {cells.get('SLVT', 0):>7} {share(cells, 'SLVT'):>6.1f}% "
              f"{sum(area.values()):>10.1f} {area.get('SLVT', 0.0):>9.1f} {share(area, 'SLVT'):>6.1f}%  {flavours}")

    # Add up the whole block, each level once for every time the levels above place it
    copies = {name: 0 for name in levels}
    placed_by = {name: level["blocks"] for name, level in levels.items()}
    roots = [name for name in levels if not any(name in blocks for blocks in placed_by.values())]
    frontier = [(name, 1) for name in roots]
    while frontier:
        name, count = frontier.pop()
        copies[name] += count
        for block, placed in placed_by[name].items():
            if block in levels:
                frontier.append((block, count * placed))
    total_cells = {}
    total_area = {}
    for name, level in levels.items():
        for flavour, count in level["cells"].items():
            total_cells[flavour] = total_cells.get(flavour, 0) + copies[name] * count
        for flavour, value in level["area"].items():
            total_area[flavour] = total_area.get(flavour, 0.0) + copies[name] * value
    if len(levels) > 1:
        placed = ", ".join(f"{name} x{count}" for name, count in copies.items())
        print(f"{'block':<16} {sum(total_cells.values()):>8} {total_cells.get('SLVT', 0):>7} {share(total_cells, 'SLVT'):>6.1f}% "
              f"{sum(total_area.values()):>10.1f} {total_area.get('SLVT', 0.0):>9.1f} {share(total_area, 'SLVT'):>6.1f}%  "
              f"({placed}; not judged)")

    # Judge each level on its own
    for name, level in levels.items():
        if level["unsized"]:
            failures += 1
            print(f"FAIL  {name}: no LEF for {', '.join(sorted(level['unsized'])[:5])}")
        if level["unknown"]:
            failures += 1
            print(f"FAIL  {name}: the flavour of {', '.join(sorted(level['unknown'])[:5])} cannot be told from its name")
        if not level["cells"]:
            failures += 1
            print(f"FAIL  {name}: no standard cell was found")
            continue
        measured = share(level["cells"], "SLVT")
        if measured > arguments.limit:
            failures += 1
            print(f"FAIL  {name}: {measured:.1f}% of its cells are SLVT, above the limit of {arguments.limit:g}%")
        else:
            print(f"pass  {name}: {measured:.1f}% of its cells are SLVT, within {arguments.limit:g}%")

    print(f"SLVT share: FAIL, {failures} misses" if failures else "SLVT share: every level passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
