#!/usr/bin/env python3
# ECO round table

import argparse
import glob
import json
import os
import sys

COLUMNS = ["round", "what", "round_cells_added", "round_cells_resized", "round_cells_moved", "round_cells_removed",
           "cells_added", "cells_moved", "cells_resized", "cells_removed", "nets_rerouted",
           "setup_slow_ps", "hold_fast_ps", "hold_slow_ps", "setup_fast_ps"]


def main():
    parser = argparse.ArgumentParser(description="Gathers the ECO rounds and the final report into one table")
    parser.add_argument("rounds", help="folder of the rounds' roundN.json")
    parser.add_argument("final", help="final_report.json of the ECO level")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.rounds, "round*.json")),
                   key=lambda path: int(os.path.basename(path)[5:-5]))
    if not paths:
        sys.exit(f"eco rounds: no round reports in {arguments.rounds}")
    rows = [json.load(open(path)) for path in paths]

    # the flow's final report, on the database as written, after fill
    with open(arguments.final) as handle:
        final = json.load(handle)
    with open(os.path.join(arguments.rounds, "eco_counts.json")) as handle:
        counts = json.load(handle)
    row = dict(counts, round="final", what=f"final report, fill {counts['fill_added']} added and {counts['fill_removed']} removed")
    for key in ("cells_added", "cells_resized", "cells_moved", "cells_removed"):
        row[f"round_{key}"] = "-"
    for corner, figures in final["corners"].items():
        row[f"setup_{corner}_ps"] = figures["setup_ps"]
        row[f"hold_{corner}_ps"] = figures["hold_ps"]
    rows.append(row)

    with open(arguments.output, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            missing = [column for column in COLUMNS if column not in row]
            if missing:
                sys.exit(f"eco rounds: round {row.get('round')} lacks {', '.join(missing)}")
            handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    for row in rows:
        print(f"eco rounds: {row['round']}: {row['cells_added']} added, {row['cells_moved']} moved, "
              f"{row['cells_resized']} resized, {row['cells_removed']} removed; setup {row['setup_slow_ps']:.1f} ps at SS, "
              f"hold {row['hold_fast_ps']:.1f} ps at FF")
    print(f"eco rounds: allowance used {rows[-1]['cells_added'] + rows[-1]['cells_moved']} of 150 cells added or moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
