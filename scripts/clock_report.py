#!/usr/bin/env python3
# Clock insertion delay and skew

import argparse
import json
import statistics
import sys

COLUMNS = ["pin", "kind", "master", "clock", "corner", "early_ps", "late_ps"]
KINDS = {"register", "gated", "gate", "macro", "block"}


class BadInput(Exception):
    pass


def read_arrivals(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BadInput(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BadInput(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}")
            pin, kind, master, clock, corner, early, late = fields
            if kind not in KINDS:
                raise BadInput(f"{path}:{number}: unknown kind '{kind}'")
            try:
                early, late = float(early), float(late)
            except ValueError:
                raise BadInput(f"{path}:{number}: arrival '{early}:{late}' is not a number")
            if late < early:
                raise BadInput(f"{path}:{number}: late arrival {late} before early {early}")
            rows.append({"pin": pin, "kind": kind, "master": master, "clock": clock, "corner": corner,
                         "latency": (early + late) / 2})
    if not any(row["kind"] in ("register", "gated") for row in rows):
        raise BadInput(f"{path}: no register clock pin")
    return rows


def read_insertions(entries):
    """{master: {clock: {corner: mean insertion}}} from NAME=SUMMARY pairs,
    each the JSON summary of a hardened partition's own clock report."""
    insertions = {}
    for entry in entries:
        master, _, path = entry.partition("=")
        if not path:
            raise BadInput(f"--block wants NAME=SUMMARY, not '{entry}'")
        with open(path) as handle:
            summary = json.load(handle)
        insertions[master] = {clock: {corner: values["insertion_mean_ps"] for corner, values in corners.items()}
                              for clock, corners in summary.items()}
    return insertions


def summarize(rows, insertions):
    summary = {}
    for clock in sorted({row["clock"] for row in rows}):
        for corner in sorted({row["corner"] for row in rows if row["clock"] == clock}):
            group = [row for row in rows if row["clock"] == clock and row["corner"] == corner]
            registers = [row for row in group if row["kind"] in ("register", "gated")]
            if not registers:
                continue
            latencies = [row["latency"] for row in registers]
            mean = statistics.mean(latencies)
            entry = {
                "registers": len(registers),
                "insertion_mean_ps": round(mean, 1),
                "insertion_min_ps": round(min(latencies), 1),
                "insertion_max_ps": round(max(latencies), 1),
                "skew_ps": round(max(latencies) - min(latencies), 1),
            }
            gated = [row["latency"] for row in registers if row["kind"] == "gated"]
            free = [row["latency"] for row in registers if row["kind"] == "register"]
            if gated and free:
                entry["gated_minus_free_ps"] = round(statistics.mean(gated) - statistics.mean(free), 1)
            macros = {row["pin"]: round(row["latency"] - mean, 1) for row in group if row["kind"] == "macro"}
            if macros:
                entry["macro_offsets_ps"] = macros
            blocks = {}
            for row in group:
                if row["kind"] != "block":
                    continue
                inside = insertions.get(row["master"], {}).get(clock, {}).get(corner)
                if inside is None:
                    raise BadInput(f"no insertion delay of {row['master']} for {clock} at {corner}; give --block")
                blocks[row["pin"]] = round(row["latency"] + inside - mean, 1)
            if blocks:
                entry["block_offsets_ps"] = blocks
            summary.setdefault(clock, {})[corner] = entry
    return summary


def main():
    parser = argparse.ArgumentParser(description="Sums up the clock arrivals that the layout's report wrote: insertion delay, skew, gated branches and macros.")
    parser.add_argument("arrivals", help="tab-separated clock arrivals of one stage")
    parser.add_argument("--max-skew", type=float, help="fail where the registers of one clock spread wider, in ps")
    parser.add_argument("--max-macro-offset", type=float, help="fail where a macro's clock pin is this far from its registers' mean, in ps")
    parser.add_argument("--block", action="append", default=[], help="NAME=SUMMARY: a hardened partition's own clock summary, whose insertion delay is added at its clock pin")
    parser.add_argument("--max-block-offset", type=float, help="fail where a partition's registers are this far from the level's mean, in ps")
    parser.add_argument("--output", help="JSON summary to write")
    arguments = parser.parse_args()

    print(f"clock report: reading {arguments.arrivals}")
    try:
        rows = read_arrivals(arguments.arrivals)
        summary = summarize(rows, read_insertions(arguments.block))
    except (OSError, ValueError, BadInput) as error:
        print(f"clock report: failed, {error}")
        return 1

    faults = []
    for clock, corners in summary.items():
        for corner, entry in corners.items():
            line = (f"clock report: {clock} at {corner}: {entry['registers']} registers, insertion "
                    f"{entry['insertion_mean_ps']} ps (from {entry['insertion_min_ps']} to {entry['insertion_max_ps']}), "
                    f"skew {entry['skew_ps']} ps")
            if "gated_minus_free_ps" in entry:
                line += f", gated branches {entry['gated_minus_free_ps']:+} ps from the rest"
            print(line)
            for pin, offset in entry.get("macro_offsets_ps", {}).items():
                print(f"clock report:   macro pin {pin} {offset:+} ps from the mean")
                if arguments.max_macro_offset is not None and abs(offset) > arguments.max_macro_offset:
                    faults.append(f"{pin} at {corner} is {offset:+} ps from the mean, over {arguments.max_macro_offset}")
            for pin, offset in entry.get("block_offsets_ps", {}).items():
                print(f"clock report:   partition registers behind {pin} {offset:+} ps from the mean")
                if arguments.max_block_offset is not None and abs(offset) > arguments.max_block_offset:
                    faults.append(f"{pin} at {corner} reaches its registers {offset:+} ps from the mean, over {arguments.max_block_offset}")
            if arguments.max_skew is not None and entry["skew_ps"] > arguments.max_skew:
                faults.append(f"{clock} at {corner} has {entry['skew_ps']} ps of skew, over {arguments.max_skew}")

    if arguments.output:
        with open(arguments.output, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")
    for fault in faults:
        print(f"clock report: {fault}")
    if faults:
        print(f"clock report: failed, {len(faults)} limits missed")
        return 1
    print("clock report: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
