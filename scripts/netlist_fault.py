#!/usr/bin/env python3
# Netlist fault planting

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one pin tied to a constant")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="pattern of the cell; the first instance in the file is taken")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="1'b0")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # find the first instance of the cell
    for match in INSTANCE.finditer(text):
        if fnmatch.fnmatchcase(match.group(1), arguments.cell):
            break
    else:
        sys.exit(f"netlist fault: no instance of {arguments.cell} in {arguments.netlist}")
    end = text.index(";", match.end())
    statement = text[match.start():end]

    # tie its pin
    connection = re.compile(r"\." + re.escape(arguments.pin) + r"\(([^()]*)\)")
    found = connection.search(statement)
    if not found:
        sys.exit(f"netlist fault: {match.group(2).strip()} has no pin {arguments.pin}")
    statement = statement[:found.start()] + f".{arguments.pin}({arguments.value})" + statement[found.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start()] + statement + text[end:])
    print(f"netlist fault: {match.group(2).strip()} ({match.group(1)}) has {arguments.pin} tied to {arguments.value} "
          f"in place of {found.group(1)}, written to {arguments.output}")


if __name__ == "__main__":
    main()
