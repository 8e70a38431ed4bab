#!/usr/bin/env python3
# Placement run log

import argparse
import datetime
import json
import os
import re
import sys


def final_overflow(log_folder):
    path = os.path.join(log_folder, "3_3_place_gp.log")
    if not os.path.exists(path):
        return None
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"overflow:\s*([0-9.]+)", line)
            if match:
                found = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Appends one placement run to the run log.")
    parser.add_argument("report", help="place_report.json of the run")
    parser.add_argument("logs", help="the flow's log folder of the level")
    parser.add_argument("runs", help="the run log to append to")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    overflow = final_overflow(arguments.logs)
    columns = [
        ("date", datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")),
        ("level", report["level"]),
        ("stage", report["stage"].replace(" ", "_")),
        ("worst_slack_ps", f"{report['worst_slack_ps']:.1f}"),
        ("wns_ps", f"{report['wns_ps']:.1f}"),
        ("tns_ps", f"{report['tns_ps']:.1f}"),
        ("util_pct", f"{100 * report['utilization']:.1f}"),
        ("gp_overflow", "-" if overflow is None else f"{overflow:.3f}"),
        ("cells", str(report["cells"])),
        ("cell_area_um2", f"{report['cell_area_um2']:.1f}"),
        ("slvt_pct", f"{100 * report['slvt_share']:.1f}"),
    ]
    new_file = not os.path.exists(arguments.runs)
    with open(arguments.runs, "a") as handle:
        if new_file:
            handle.write("\t".join(name for name, _ in columns) + "\n")
        handle.write("\t".join(value for _, value in columns) + "\n")
    print("run log: " + " ".join(f"{name}={value}" for name, value in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
