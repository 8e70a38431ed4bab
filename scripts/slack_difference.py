#!/usr/bin/env python3
# Slack difference of two constraint readings

import argparse
import re
import sys


def read(path):
    """Clock lines and port slacks of a report written by flow/resolve_constraints.tcl."""
    clocks = []
    ports = {}
    with open(path) as handle:
        for line in handle:
            port = re.match(r"^port (\S+): setup (\S+), hold (\S+)$", line.strip())
            if port:
                ports[port.group(1)] = (float(port.group(2)), float(port.group(3)))
            elif " at " in line:
                clocks.append(line.strip())
    return clocks, ports


def main():
    parser = argparse.ArgumentParser(description="Compares the slacks of a source and a resolved constraint file.")
    parser.add_argument("source")
    parser.add_argument("resolved")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    try:
        source_clocks, source_ports = read(arguments.source)
        resolved_clocks, resolved_ports = read(arguments.resolved)
    except (OSError, ValueError) as error:
        print(f"FAIL  {arguments.label}: {error}")
        sys.exit(1)
    if not source_ports or set(source_ports) != set(resolved_ports) or len(source_clocks) != len(resolved_clocks):
        print(f"FAIL  {arguments.label}: the two reports time other ports or clocks")
        sys.exit(1)

    # clocks side by side, source first
    for source, resolved in zip(source_clocks, resolved_clocks):
        print(f"slack difference: {arguments.label}: {source} | {resolved.split(': ', 1)[1]}")

    # the largest change of a port's slack, constant ports aside
    setup = hold = 0.0
    for name, (source_setup, source_hold) in source_ports.items():
        resolved_setup, resolved_hold = resolved_ports[name]
        if abs(source_setup) < 1e20:
            setup = max(setup, abs(resolved_setup - source_setup))
        if abs(source_hold) < 1e20:
            hold = max(hold, abs(resolved_hold - source_hold))
    print(f"slack difference: {arguments.label}: {len(source_ports)} ports, setup within {setup:.3f} ps, "
          f"hold within {hold:.3f} ps")


if __name__ == "__main__":
    main()
