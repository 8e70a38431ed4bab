#!/usr/bin/env python3
# Grant-to-copy latency check

import argparse
import re
import sys
import tomllib

FIGURE = "grant_to_copy_cycles"
GOAL = "bench_" + FIGURE


def limit_of(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == GOAL and "max" in goal:
            return goal["max"]
    sys.exit(f"grant to copy: FAIL, {path} gives no maximum for {GOAL}")


def main():
    parser = argparse.ArgumentParser(description="Judge the grant-to-copy figure of the latency run's log")
    parser.add_argument("log")
    parser.add_argument("--limits", required=True, help="limits file with the figure's goal")
    arguments = parser.parse_args()

    limit = limit_of(arguments.limits)
    print(f"grant to copy: reading {arguments.log}, limit {limit} cycles from {arguments.limits}")
    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"grant to copy: FAIL, no log: {error}")

    # Only a run that passed gives a figure.
    failures = []
    if not any(line.strip() == "BENCH PASS" for line in lines):
        failures.append("the run did not end with BENCH PASS")
    failures += [f"the run reports '{line.strip()}'" for line in lines if "BENCH FAIL" in line][:3]

    # every figure line, each a whole number of cycles
    values = []
    for line in lines:
        if not line.startswith(f"FIGURE {FIGURE}"):
            continue
        match = re.fullmatch(rf"FIGURE {FIGURE} (\d+)", line.strip())
        if not match:
            failures.append(f"cannot read '{line.strip()}' as a whole number of cycles")
            continue
        values.append(int(match.group(1)))
        print(f"grant to copy: {values[-1]} cycles")
    if not values and not any(line.startswith(f"FIGURE {FIGURE}") for line in lines):
        failures.append(f"the log has no line 'FIGURE {FIGURE} N'")
    late = [value for value in values if value > limit]
    if late:
        failures.append(f"{max(late)} cycles is above the limit of {limit}")
    if any(value < 1 for value in values):
        failures.append("a latency below one cycle cannot be measured from a registered grant")

    if failures:
        for failure in failures:
            print(f"grant to copy: FAIL, {failure}")
        sys.exit(1)
    print(f"grant to copy: PASS, {max(values)} cycles against at most {limit}")


if __name__ == "__main__":
    main()
