#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes an eqcheck job that proves a netlist against the RTL reference of gatesyn ref.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-top", help="the netlist's top, where it differs from the reference's")
    parser.add_argument("--hints", required=True, help="the --stages folder of the synthesis")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--wall", type=int, default=1500)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--paired", action="store_true", help="pair the registers one to one, by name")
    parser.add_argument("--golden-cells", action="store_true", help="the golden is a netlist of library cells too")
    parser.add_argument("--boxes", help="the black boxes' ports, where the reference is not the first input")
    arguments = parser.parse_args()

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant))
    boxes = arguments.boxes or arguments.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, boxes])}",
        f"  - {quoted([arguments.netlist, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.netlist_top or arguments.top}'",
        f"liberty_files: {quoted(arguments.libs)}",
        "registers: paired" if arguments.paired else "mode: replace",
        "golden_x: free",
        "coarse_cells: false" if arguments.golden_cells else "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        f"constants: {{{constants}}}",
        f"hints: {quoted([arguments.hints])}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
    ]
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
