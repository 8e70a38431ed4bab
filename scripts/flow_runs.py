#!/usr/bin/env python3
# Layout run log

import argparse
import datetime
import json
import os
import re
import sys

COLUMNS = ["date", "level", "stage", "worst_slack_ps", "wns_ps", "tns_ps", "hold_ss_ps", "hold_ff_ps",
           "util_pct", "gp_overflow", "grt_overflow", "drc", "cells", "cell_area_um2", "slvt_pct"]


def last_match(path, pattern):
    if not os.path.exists(path):
        return None
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = match.group(1)
    return found


def number(value, digits=1):
    return "-" if value is None else f"{float(value):.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Appends one layout run to the run log.")
    parser.add_argument("report", help="the stage's report JSON")
    parser.add_argument("logs", help="the flow's log folder of the level")
    parser.add_argument("runs", help="the run log to append to")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)

    # Placement reports carry one slow-corner figure, later stages every corner.
    corners = report.get("corners", {})
    if corners:
        worst = corners["slow"]["setup_ps"]
        tns = corners["slow"]["setup_tns_ps"]
        hold_slow = corners["slow"]["hold_ps"]
        hold_fast = corners.get("fast", {}).get("hold_ps")
    else:
        worst, tns, hold_slow, hold_fast = report["worst_slack_ps"], report["tns_ps"], None, None

    stage = report["stage"].replace(" ", "_")
    logs = arguments.logs
    gp_overflow = last_match(os.path.join(logs, "3_3_place_gp.log"), r"overflow:\s*([0-9.]+)")
    grt_overflow = None
    if stage in ("global_route", "route", "final"):
        grt_overflow = last_match(os.path.join(logs, "5_1_grt.log"), r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
    drc = None
    if stage in ("route", "final"):
        drc = last_match(os.path.join(logs, "5_2_route.log"), r"Number of violations = ([0-9]+)")

    values = {
        "date": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"),
        "level": report["level"],
        "stage": stage,
        "worst_slack_ps": number(worst),
        "wns_ps": number(min(0.0, worst)),
        "tns_ps": number(tns),
        "hold_ss_ps": number(hold_slow),
        "hold_ff_ps": number(hold_fast),
        "util_pct": number(100 * report["utilization"]),
        "gp_overflow": number(gp_overflow, 3),
        "grt_overflow": "-" if grt_overflow is None else grt_overflow,
        "drc": "-" if drc is None else drc,
        "cells": str(report["cells"]),
        "cell_area_um2": number(report["cell_area_um2"]),
        "slvt_pct": number(100 * report["slvt_share"]),
    }

    # A log begun with other columns gets the new header before the new row.
    header = "\t".join(COLUMNS)
    last_header = None
    if os.path.exists(arguments.runs):
        with open(arguments.runs) as handle:
            for line in handle:
                if line.startswith("date\t"):
                    last_header = line.rstrip("\n")
    with open(arguments.runs, "a") as handle:
        if last_header != header:
            handle.write(header + "\n")
        handle.write("\t".join(values[name] for name in COLUMNS) + "\n")
    print("run log: " + " ".join(f"{name}={values[name]}" for name in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
