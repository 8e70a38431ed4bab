#!/usr/bin/env python3
# Readiness for detailed routing

import argparse
import json
import re
import sys


def overflow_of(log_path):
    """The total overflow of the last global route in the log, or None."""
    found = None
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = re.search(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line)
            if match:
                found = int(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Passes a global route on to detailed routing only without overflow and with setup near met at the slow corner.")
    parser.add_argument("report", help="global_route_report.json of the level")
    parser.add_argument("log", help="the global route's log")
    parser.add_argument("--slack-floor", type=float, required=True, help="least setup slack at the slow corner, in ps")
    parser.add_argument("--overflow-limit", type=int, default=0, help="most tracks of overflow allowed")
    arguments = parser.parse_args()

    print(f"route ready: reading {arguments.report} and {arguments.log}")
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        slack = float(report["corners"]["slow"]["setup_ps"])
        overflow = overflow_of(arguments.log)
    except (OSError, ValueError, KeyError) as error:
        print(f"route ready: failed, {error}")
        return 1
    if overflow is None:
        print("route ready: failed, the log states no overflow")
        return 1

    faults = []
    if overflow > arguments.overflow_limit:
        faults.append(f"global route overflows by {overflow}, over {arguments.overflow_limit}")
    if slack < arguments.slack_floor:
        faults.append(f"setup at the slow corner is {slack} ps, under {arguments.slack_floor}")
    for fault in faults:
        print(f"route ready: {fault}")
    if faults:
        print("route ready: failed, mend the global route before routing in detail")
        return 1
    print(f"route ready: passed, overflow {overflow} and setup {slack} ps at the slow corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
