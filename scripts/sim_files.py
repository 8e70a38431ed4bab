#!/usr/bin/env python3
# Simulation file lists

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a simulator argument file from a design description")
    parser.add_argument("design", help="designs/NAME.json")
    parser.add_argument("--output", required=True)
    parser.add_argument("--before", nargs="*", default=[], help="files ahead of the design's, such as cell models")
    parser.add_argument("--after", nargs="*", default=[], help="files behind the design's, such as a testbench")
    parser.add_argument("--no-rtl", action="store_true", help="leave out the design's RTL, for a netlist run")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's RTL, such as a patched copy")
    parser.add_argument("--bench", action="store_true", help="add the design's own testbench")
    parser.add_argument("--run", help="add the plusargs of the bench run that holds this word, and the clock period")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    files = list(arguments.before)
    if not arguments.no_rtl:
        files += [os.path.normpath(os.path.join(arguments.rtl_root, path)) for path in design["files"]]
    files += arguments.after
    if arguments.bench:
        files += design["bench"]["files"]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        sys.exit(f"sim files: missing {', '.join(missing)}")
    lines = list(files)

    # the run's plusargs, then the first clock's period as sign-off adds it
    if arguments.run:
        runs = [entry for entry in design["bench"]["plusargs"] if arguments.run in entry.split()]
        if len(runs) != 1:
            sys.exit(f"sim files: {len(runs)} bench runs hold {arguments.run} in {arguments.design}")
        lines += runs[0].split()
        lines.append(f"+period_ns={design['clocks'][0]['period_ns']}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sim files: {len(files)} files" + (f" and run '{runs[0]}'" if arguments.run else "")
          + f" written to {arguments.output}")


if __name__ == "__main__":
    main()
