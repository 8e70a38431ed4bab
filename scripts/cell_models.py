#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import os
import re
import subprocess
import sys
import tempfile

# A flop that Yosys writes from a Liberty ff group
FLOP = re.compile(r"^(  always @\(posedge (\w+)\)\n    (\w+) <= (\w+);)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells in Liberty files")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    # read every library into one set of modules
    with tempfile.TemporaryDirectory() as scratch:
        written = os.path.join(scratch, "cells.v")
        commands = [f"read_liberty -ignore_miss_func {path}" for path in arguments.libs]
        commands.append(f"write_verilog -noattr {written}")
        script = os.path.join(scratch, "cells.ys")
        with open(script, "w") as handle:
            handle.write("\n".join(commands) + "\n")
        result = subprocess.run([arguments.yosys, "-q", "-s", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            sys.exit(f"cell models: yosys failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(written) as handle:
            text = handle.read()

    # An edge from or to an unknown clock may or may not have happened, so a flop
    # whose data differs from its state goes unknown there. Yosys writes a plain
    # capture, which would let a gated clock stuck at X shift as if it were free.
    text, flops = FLOP.subn(lambda match: f"  always @(posedge {match.group(2)})\n"
                            f"    {match.group(3)} <= {match.group(2)} === 1'b1 || {match.group(3)} === "
                            f"{match.group(4)} ? {match.group(4)} : 1'bx;", text)
    modules = len(re.findall(r"^module ", text, re.MULTILINE))
    if flops == 0:
        sys.exit("cell models: no flop found to model, so the Liberty files or Yosys's output changed")
    with open(arguments.output, "w") as handle:
        handle.write(f"// Cell models, written by scripts/cell_models.py from {len(arguments.libs)} Liberty files\n")
        handle.write(text)
    print(f"cell models: {modules} cells, {flops} flop state bits made pessimistic about unknown clocks, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
