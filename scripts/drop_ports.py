#!/usr/bin/env python3
# Output ports off a netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with some output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("ports", help="port names, parted by commas")
    parser.add_argument("output")
    arguments = parser.parse_args()
    ports = arguments.ports.split(",")

    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.S)
    if not header:
        print(f"drop_ports: no module {arguments.top}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        print(f"drop_ports: no port {', '.join(missing)}", file=sys.stderr)
        return 1
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s*(\[[^\]]*\])?\s*%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            print(f"drop_ports: no output declaration of {port}", file=sys.stderr)
            return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"drop_ports: {', '.join(ports)} taken off {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
