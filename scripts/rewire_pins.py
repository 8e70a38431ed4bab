#!/usr/bin/env python3
# Instance pins back to the RTL's nets

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with named instance pins tied to other nets.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", nargs="+", required=True, metavar="INSTANCE/PIN=NET",
                        help="each pin and the net that the RTL gives it")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # rewire each pin inside its instance's connection list
    for item in arguments.pin:
        target, _, net = item.partition("=")
        instance, _, pin = target.partition("/")
        found = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(instance), text, re.M)
        if not found or not net:
            print(f"rewire_pins: no instance {instance} or no net for {target}", file=sys.stderr)
            return 1
        end = text.index(");", found.end())
        body, count = re.subn(r"\.%s\(\s*[^)]*\)" % re.escape(pin), f".{pin}({net})", text[found.start():end])
        if count != 1:
            print(f"rewire_pins: {instance} has {count} connections of {pin}", file=sys.stderr)
            return 1
        text = text[:found.start()] + body + text[end:]
        print(f"rewire_pins: {target} now on {net}")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
