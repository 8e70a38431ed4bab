#!/usr/bin/env python3
# Power by group, two sign-off runs side by side

import argparse
import json
import os
import sys

GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("total", "power_mw")]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    found = report.get("figures", {})
    missing = [key for _, key in GROUPS if not isinstance(found.get(key), (int, float))]
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return {name: found[key] for name, key in GROUPS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the earlier run's sign-off folder, one subfolder a level")
    parser.add_argument("--after", required=True, help="the later run's sign-off folder")
    parser.add_argument("--level", nargs="+", required=True)
    arguments = parser.parse_args()

    rows = []
    rises = []
    for level in arguments.level:
        before = figures(arguments.before, level)
        after = figures(arguments.after, level)
        print(f"power groups: {level}: {before['total']:.3f} mW before, {after['total']:.3f} mW after")
        for name, _ in GROUPS:
            change = after[name] - before[name]
            rows.append([level if name == "clock" else "", name, f"{before[name]:.3f}", f"{after[name]:.3f}",
                         f"{change:+.3f}"])
        if after["total"] > before["total"]:
            rises.append(f"{level} rises from {before['total']:.3f} to {after['total']:.3f} mW")

    headers = ["Level", "Group", "Before (mW)", "After (mW)", "Change (mW)"]
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)
    for rise in rises:
        print(f"FAIL  power: {rise}")
    if rises:
        sys.exit(1)


if __name__ == "__main__":
    main()
