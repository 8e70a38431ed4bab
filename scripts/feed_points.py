#!/usr/bin/env python3
# Top supply feed points

import argparse
import json
import re

# bump grid and pad
BUMP_PITCH = 40.0
PAD_SIZE = 16.0


def strap_grid(pdn_path):
    """Width, spacing, pitch and offset of the M9 straps in the top's grid script."""
    with open(pdn_path) as handle:
        text = handle.read()
    match = re.search(r"-layer M9 -width ([\d.]+) -spacing ([\d.]+) -pitch ([\d.]+) -offset ([\d.]+)", text)
    if not match:
        raise SystemExit(f"feed points: no M9 strap in {pdn_path}")
    return (float(value) for value in match.groups())


def main():
    parser = argparse.ArgumentParser(description="Writes the top's IR feed points: a bump grid whose pads land on the M9 straps.")
    parser.add_argument("floorplan", help="the top's floorplan.json")
    parser.add_argument("pdn", help="the top's grid script")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)["floorplan"]
    core = floorplan["core"]
    centre = floorplan["die"][2] / 2
    width, spacing, pitch, offset = strap_grid(args.pdn)
    print(f"# feed points: {BUMP_PITCH:g} um bump grid, {PAD_SIZE:g} um pads, M9 straps {width:g} um at {pitch:g} um", flush=True)

    # Each pair of straps lays ground first. VDD bumps sit on every fourth VDD
    # strap, and VSS bumps half a step away in both directions. Of the four
    # choices of strap, take one that fits the most columns across the core,
    # and of those the one with a column nearest the die's centre line, which
    # runs through the middle of the collector.
    vdd_first = core["x0"] + offset + width + spacing
    def columns(shift):
        return [vdd_first + shift + step * BUMP_PITCH
                for step in range(int((core["x1"] - vdd_first - shift) // BUMP_PITCH) + 1)]
    shift = min((phase * pitch for phase in range(int(round(BUMP_PITCH / pitch)))),
                key=lambda shift: (-len(columns(shift)), min(abs(x - centre) for x in columns(shift))))
    for index, net in enumerate(("VDD", "VSS")):
        first = core["x0"] + offset + (width + spacing if net == "VDD" else 0.0) + shift
        x = first + index * BUMP_PITCH / 2
        while x - BUMP_PITCH >= core["x0"]:
            x -= BUMP_PITCH
        bumps = []
        while x <= core["x1"]:
            y = core["y0"] + BUMP_PITCH / 2 + index * BUMP_PITCH / 2
            while y <= core["y1"]:
                bumps.append((x, y))
                y += BUMP_PITCH
            x += BUMP_PITCH

        # cover the pad's length of strap with sources of the strap's width
        steps = int(round(PAD_SIZE / width))
        points = []
        for x, y in bumps:
            for step in range(steps):
                along = y - PAD_SIZE / 2 + width / 2 + step * width
                if core["y0"] <= along - width / 2 and along + width / 2 <= core["y1"]:
                    points.append((x, along))
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 4]) + ",")
        print("]")
        print(f"# feed points: {net} {len(bumps)} bumps, {len(points)} sources", flush=True)


if __name__ == "__main__":
    main()
