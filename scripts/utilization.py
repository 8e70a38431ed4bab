#!/usr/bin/env python3
# Partition utilization and top channels

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

# Narrowest channel of the plan, in um: 23 steps of 0.432 um (sites and M5
# tracks) at the sides and between slices, 4 steps of 2.16 um (rows and M4
# tracks) under the collector, and 9 um for the north and south strips
CHANNEL_MINIMUM = {"west strip": 9.936, "east strip": 9.936, "between slices": 9.936,
                   "slices to collector": 8.64, "north strip": 9.0, "south strip": 9.0}


def utilization(design, masters):
    """Cells, taps and macros over the core, as sign-off counts them; fill and decap left out."""
    core = check_floorplan.core_area(design)
    core_um2 = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"] == "CORE SPACER":
            continue
        width, height = master["size"]
        if check_floorplan.is_block(master):
            macros += width * height
        else:
            cells += width * height
    return core, core_um2, cells, macros, missing


def channel_widths(die, boxes):
    """Each channel and strip of the top, named as the floorplan check names them."""
    slices = sorted(boxes["mcs_slice"])
    collector = boxes["mcs_collector"][0]
    widths = {"west strip": slices[0][0] - die[0], "east strip": die[2] - slices[-1][2],
              "south strip": min(box[1] for box in slices) - die[1], "north strip": die[3] - collector[3],
              "slices to collector": collector[1] - max(box[3] for box in slices)}
    for index in range(len(slices) - 1):
        widths[f"slice {index} to {index + 1}"] = slices[index + 1][0] - slices[index][2]
    return widths


def main():
    parser = argparse.ArgumentParser(description="Holds each partition's utilization and the top's channels to the plan.")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells, the memories and the partitions")
    parser.add_argument("--partition", nargs="+", default=[], metavar="NAME=DEF", help="each partition's final DEF")
    parser.add_argument("--top", help="the top's final DEF")
    parser.add_argument("--allowance", type=float, default=0.0,
                        help="points over the plan's utilization that the clock tree and repairs may add")
    arguments = parser.parse_args()

    report = check_floorplan.Report()
    masters = check_floorplan.read_lefs(arguments.lef)
    for item in arguments.partition:
        name, _, path = item.partition("=")
        if name not in check_floorplan.UTILIZATION:
            report.result("utilization", False, f"{name} has no utilization in the plan")
            continue
        if not os.path.isfile(path):
            report.result("utilization", False, f"cannot read {path}")
            continue
        print(f"reading {path}")
        core, core_um2, cells, macros, missing = utilization(check_floorplan.read_def(path), masters)
        if missing:
            report.result("utilization", False, f"{name}: no LEF for {', '.join(sorted(missing)[:5])}")
            continue
        measured = 100.0 * (cells + macros) / core_um2
        planned = check_floorplan.UTILIZATION[name]
        limit = planned + arguments.allowance
        report.result("utilization", measured <= limit,
                      f"{name} fills {measured:.1f}% of its {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
                      f"({cells:.1f} um2 of cells and taps, {macros:.1f} um2 of macros), at most the plan's "
                      f"{planned:.0f}% and {arguments.allowance:.0f} points for the tree and repairs")

    if arguments.top:
        if not os.path.isfile(arguments.top):
            report.result("channels", False, f"cannot read {arguments.top}")
        else:
            print(f"reading {arguments.top}")
            design = check_floorplan.read_def(arguments.top)
            die, boxes, _, source = check_floorplan.top_geometry(design, masters, None)
            source = "the final top"

            # Hold each channel to the plan's 12 um at most, then to its own least width
            check_floorplan.check_channels(die, boxes, source, report)
            if len(boxes.get("mcs_slice", [])) == 4 and len(boxes.get("mcs_collector", [])) == 1:
                for name, width in channel_widths(die, boxes).items():
                    least = CHANNEL_MINIMUM["between slices" if name.startswith("slice ") else name]
                    report.result("channels", width >= least - 0.001,
                                  f"{name} is {width:.3f} um wide in {source}, the plan's {least:.3f} at least")

    if not arguments.partition and not arguments.top:
        report.result("utilization", False, "neither a partition nor the top was given")
    print(f"utilization and channels: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures or not report.passes else 0


if __name__ == "__main__":
    sys.exit(main())
