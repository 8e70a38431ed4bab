#!/usr/bin/env python3
# Floorplan of every level

import argparse
import json
import math
import os
import sys

# kit grids in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
X_GRID = 0.432          # sites and M5 tracks (0.048) line up
Y_GRID = 2.16           # rows and M4 tracks (0.048) line up
M5_TRACK_OFFSET_NM = 12
M5_PITCH_NM = 48
PIN_LENGTH = 0.2

# specification and architecture
SLICES = 4
SLICE_UTILIZATION = 0.52
COLLECTOR_UTILIZATION = 0.50
SLICE_CHANNEL = 23 * X_GRID        # 9.936 um between slices
COLLECTOR_CHANNEL = 4 * Y_GRID     # 8.64 um from the slices to the collector
SIDE_STRIP = 23 * X_GRID           # west (enqueue) and east (ring) strips, 9.936 um
# The south strip holds the four copy lanes' output buffers (about 660 flops
# a lane) and gets 10.8 um, the north strip the grant and credit-return
# registers.
SOUTH_STRIP = 5 * Y_GRID
NORTH_STRIP_LEAST = 8.0
CHANNEL_LIMIT = 12.0

# The die's height is half its width, which the slice row sets. A slice
# taller than that height allows widens a grid step at a time, from the width
# of release 1.0, until the slices, the collector and the strips fit.
SLICE_WIDTH_LEAST = 82.944
CORE_MARGIN = 1.08                 # 20 sites, 4 rows: pin access at a partition's edge

# memories in the slice
PENDING_BANK = "fakeregfile_128x64"
DESCRIPTOR_RAM = "fakeram_256x64"
NORTH_BAND = 10.8                  # rows above the banks: enqueue path, request and release registers
SOUTH_BAND = 10.8                  # rows under the descriptor RAM: copy output registers
# Every memory is flush with the core on the side away from its pins, so the
# rows cut around it leave one free side, in front of the pins: room there
# for the hold buffers that its inputs need.
PIN_SIDE_HALO = 3.24
OTHER_HALO = 1.08

# Scan swap turns each DFFHQN (0.2916 um2) into an SDFH (0.3645 um2); the
# outline must hold the scan netlist, so the difference is counted in.
SCAN_GROWTH = 0.3645 - 0.2916

# Setup repair and buffering at placement grow the collector's scan netlist
# by 7.4% in its wire-bound strip (the slice by 4.8%, inside its window), so
# the collector is sized for the placed netlist.
COLLECTOR_PLACEMENT_GROWTH = 0.074


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_near(value, grid):
    return round(round(value / grid) * grid, 4)


def load_stats(path):
    with open(path) as handle:
        return json.load(handle)


def placed_area(stats):
    cells = stats["cell_area_um2"] + stats["registers"] * SCAN_GROWTH
    return cells, stats["block_area_um2"]


def plan(slice_stats, collector_stats):
    slice_cells, slice_blocks = placed_area(slice_stats)
    collector_cells, _ = placed_area(collector_stats)
    collector_cells *= 1 + COLLECTOR_PLACEMENT_GROWTH
    slice_core_area = (slice_cells + slice_blocks) / SLICE_UTILIZATION
    collector_core_area = collector_cells / COLLECTOR_UTILIZATION

    # The south strip gets its full height first, for the copy lanes; the
    # collector then sits on the row grid above the slices, and the north
    # strip keeps what is left. A collector too low for its die moves up a
    # grid step at a time, until the north strip is narrow enough. Slices
    # that leave the north strip too narrow widen a grid step.
    slice_width = SLICE_WIDTH_LEAST
    while True:
        slice_height = snap_up(slice_core_area / (slice_width - 2 * CORE_MARGIN) + 2 * CORE_MARGIN, ROW_HEIGHT)
        row = round(SLICES * slice_width + (SLICES - 1) * SLICE_CHANNEL, 4)
        collector_height = snap_up(collector_core_area / (row - 2 * CORE_MARGIN) + 2 * CORE_MARGIN, ROW_HEIGHT)
        die_width = round(row + 2 * SIDE_STRIP, 4)
        die_height = snap_near(die_width / 2, Y_GRID)
        spare = die_height - slice_height - COLLECTOR_CHANNEL - collector_height
        south = min(SOUTH_STRIP, snap_down(spare - NORTH_STRIP_LEAST, Y_GRID))
        collector = {"x": SIDE_STRIP, "y": snap_up(south + slice_height + COLLECTOR_CHANNEL, Y_GRID)}
        while die_height - collector["y"] - collector_height > CHANNEL_LIMIT:
            collector["y"] = round(collector["y"] + Y_GRID, 4)
        if south >= SOUTH_STRIP and die_height - collector["y"] - collector_height >= NORTH_STRIP_LEAST:
            break
        slice_width = round(slice_width + X_GRID, 4)

    slices = []
    for index in range(SLICES):
        slices.append({
            "x": round(SIDE_STRIP + index * (slice_width + SLICE_CHANNEL), 4),
            "y": south,
        })
    north = round(die_height - collector["y"] - collector_height, 4)
    channels = {
        "west_strip": SIDE_STRIP,
        "east_strip": round(die_width - slices[-1]["x"] - slice_width, 4),
        "south_strip": south,
        "north_strip": north,
        "between_slices": SLICE_CHANNEL,
        "slices_to_collector": round(collector["y"] - south - slice_height, 4),
    }
    return {
        "die": {"width": die_width, "height": die_height},
        "slice": {"width": slice_width, "height": slice_height, "cells_um2": round(slice_cells, 1),
                  "blocks_um2": round(slice_blocks, 1), "places": slices},
        "collector": {"width": row, "height": collector_height, "cells_um2": round(collector_cells, 1),
                      "place": collector},
        "channels": channels,
    }


def core_of(width, height, margin):
    return {"x0": margin, "y0": margin, "x1": round(width - margin, 4), "y1": round(height - margin, 4)}


def utilization(area, core):
    return area / ((core["x1"] - core["x0"]) * (core["y1"] - core["y0"]))


class Tcl:
    def __init__(self, title):
        self.lines = [f"# {title}", "# Written by flow/floorplan.py from the synthesized areas; edit that script, not this file."]

    def blank(self):
        self.lines.append("")

    def comment(self, text):
        self.lines.append(f"# {text}")

    def line(self, text):
        self.lines.append(text)

    def text(self):
        return "\n".join(self.lines) + "\n"


PIN_PROCS = """
# Spread the given ports evenly along one edge, each on a track of its layer.
proc spread_pins {ports layer edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set track [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "north" || $edge eq "south"} {
    set origin [expr {[lindex [$track getGridPatternX 0] 0] / double($dbu)}]
    set pitch [expr {[lindex [$track getGridPatternX 0] 2] / double($dbu)}]
  } else {
    set origin [expr {[lindex [$track getGridPatternY 0] 0] / double($dbu)}]
    set pitch [expr {[lindex [$track getGridPatternY 0] 2] / double($dbu)}]
  }
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  if {$step < $pitch} {
    error "spread_pins: $count pins do not fit between $from and $to on $layer"
  }
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [expr {$height - %(half)s}]] ; set size {0.024 %(length)s} }
      south { set location [list $along %(half)s] ; set size {0.024 %(length)s} }
      west  { set location [list %(half)s $along] ; set size {%(length)s 0.024} }
      east  { set location [list [expr {$width - %(half)s}] $along] ; set size {%(length)s 0.024} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# List the bits of several buses, bit by bit: a[0] b[0] a[1] b[1] ..
proc interleave {buses first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses {
      lappend ports [port_bit $bus $bit]
    }
  }
  return $ports
}

# Look up one bit of a bus.
proc port_bit {bus bit} {
  set name "$bus\\[$bit\\]"
  if {[llength [get_ports -quiet $name]] != 1} {
    error "no port $name"
  }
  return $name
}

# List the ports that match patterns, buses bit by bit in order.
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {![llength $found]} {
      error "ports_of: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}
""" % {"half": PIN_LENGTH / 2, "length": PIN_LENGTH}

LANE_PROC = """
# List the ports of one copy lane: valid, ready, then its queue, desc and dest bits.
proc lane_ports {lane} {
  set ports [list [port_bit copy_valid $lane] [port_bit copy_ready $lane]]
  foreach {bus width} {copy_queue 8 copy_desc 40 copy_dest 64} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend ports [port_bit $bus $bit]
    }
  }
  return $ports
}
"""

MACRO_PROCS = """
# Find the instances of one master, by name order.
proc instances_of {master} {
  set found [lsort -dictionary [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {get_full_name $cell}]]
  if {![llength $found]} {
    error "instances_of: no instance of $master"
  }
  return $found
}
"""


def west_facing_x(x):
    """Step a macro whose pins face west back by whole sites until the M5
    track over its 24 nm pins lies 4 to 6 nm from their inner end, as it
    does on the mirrored bank. With the track at the outer end the router's
    via patch reached into the bank's M4 supply bars (330 violations)."""
    for steps in range(8):
        place = round(x - steps * SITE_WIDTH, 4)
        into_pin = (M5_TRACK_OFFSET_NM - round(place * 1000)) % M5_PITCH_NM
        if 18 <= into_pin <= 20:
            return place
    raise SystemExit(f"floorplan: no site near {x} puts an M5 track at the pins' inner end")


def pin_layers():
    return {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}


def slice_floorplan(geometry, tcl):
    width = geometry["slice"]["width"]
    height = geometry["slice"]["height"]
    core = core_of(width, height, CORE_MARGIN)
    layers = pin_layers()

    # memories: banks high on the west and east edges, descriptor RAM low on the east edge
    bank_width, bank_height = 8.36, 33.6
    ram_width, ram_height = 16.72, 42.0
    # Macro heights snap to rows and M4 tracks at once: every signal pin is
    # on M4, and off its tracks the router finds no way into it (DRT-0073).
    bank_top = core["y1"] - NORTH_BAND
    bank_y = round(snap_down(bank_top - bank_height, Y_GRID), 4)
    west_bank_x = core["x0"]
    # flush east, within a site, so that the macros stay on the site grid
    east_bank_x = west_facing_x(round(snap_down(core["x1"] - bank_width - core["x0"], SITE_WIDTH) + core["x0"], 4))
    ram_x = round(snap_down(core["x1"] - ram_width - core["x0"], SITE_WIDTH) + core["x0"], 4)
    ram_y = round(snap_up(SOUTH_BAND + core["y0"], Y_GRID), 4)
    if ram_y + ram_height > bank_y:
        raise SystemExit("floorplan: the slice is too short for its memories")

    tcl.comment(f"Outline {width} x {height} um, core {core['x1'] - core['x0']:.3f} x {core['y1'] - core['y0']:.3f} um")
    tcl.line(MACRO_PROCS)
    tcl.line(PIN_PROCS)

    tcl.comment("Place the pending banks on the upper half, pins facing the decision logic between them")
    tcl.line(f"set banks [instances_of {PENDING_BANK}]")
    tcl.line(f"place_macro -macro_name [lindex $banks 0] -location {{{west_bank_x} {bank_y}}} -orientation MY -exact")
    tcl.line(f"place_macro -macro_name [lindex $banks 1] -location {{{east_bank_x} {bank_y}}} -orientation R0 -exact")
    tcl.blank()
    tcl.comment("Place the descriptor RAM on the lower half, R0, so its M4 pin edge faces the slice centre")
    tcl.line(f"set ram [instances_of {DESCRIPTOR_RAM}]")
    tcl.line(f"place_macro -macro_name $ram -location {{{ram_x} {ram_y}}} -orientation R0 -exact")
    tcl.blank()
    enqueue = (round(0.03 * width, 3), round(0.30 * width, 3))
    crossing = (round(0.32 * width, 3), round(0.97 * width, 3))
    chain = (round(0.01 * height, 3), round(0.03 * height, 3))
    copy = (round(0.03 * width, 3), round(0.76 * width, 3))
    settings = (round(0.79 * width, 3), round(0.97 * width, 3))
    control = (round(0.40 * height, 3), round(0.60 * height, 3))

    tcl.comment("Place the enqueue pins on the north-west, where the steering registers feed them")
    tcl.line(f"spread_pins [ports_of {{enq_valid enq_queue* enq_desc* enq_dest* enq_credit}}] {layers['north']} north {enqueue[0]} {enqueue[1]}")
    tcl.blank()
    tcl.comment("Place request, award and release of each destination side by side, north, under the collector")
    tcl.line(f"spread_pins [interleave {{request award credit_release}} 0 63] {layers['north']} north {crossing[0]} {crossing[1]}")
    tcl.blank()
    tcl.comment("Place the copy pins south, over the lane's output buffer")
    tcl.line(f"spread_pins [ports_of {{copy_valid copy_queue* copy_desc* copy_dest* copy_credit}}] {layers['south']} south {copy[0]} {copy[1]}")
    tcl.blank()
    tcl.comment("Place settings and counter pulses south-east, towards the register block")
    tcl.line(f"spread_pins [ports_of {{cfg_* stat_*}}] {layers['south']} south {settings[0]} {settings[1]}")
    tcl.blank()
    tcl.comment("Place the chain's ends low on the west edge, next to the top's scan pins under the slice")
    tcl.line(f"spread_pins [ports_of {{scan_in scan_out}}] {layers['west']} west {chain[0]} {chain[1]}")
    tcl.blank()
    tcl.comment("Place clock, reset and scan enable on the west edge")
    tcl.line(f"spread_pins [ports_of {{core_clk core_rst_n scan_en}}] {layers['west']} west {control[0]} {control[1]}")

    cells, blocks = placed_area_of(geometry, "slice")
    return {
        "die": [0, 0, width, height],
        "core": core,
        "macros": {
            "pending_west": {"master": PENDING_BANK, "x": west_bank_x, "y": bank_y, "orientation": "MY"},
            "pending_east": {"master": PENDING_BANK, "x": east_bank_x, "y": bank_y, "orientation": "R0"},
            "descriptor": {"master": DESCRIPTOR_RAM, "x": ram_x, "y": ram_y, "orientation": "R0"},
        },
        "utilization": round(utilization(cells + blocks, core), 4),
        "crossing_pins": crossing,
        "row_halo": [PIN_SIDE_HALO, OTHER_HALO],
    }


def placed_area_of(geometry, name):
    part = geometry[name]
    return part["cells_um2"], part.get("blocks_um2", 0.0)


def collector_floorplan(geometry, tcl):
    width = geometry["collector"]["width"]
    height = geometry["collector"]["height"]
    core = core_of(width, height, CORE_MARGIN)
    layers = pin_layers()
    slice_width = geometry["slice"]["width"]
    origin = geometry["collector"]["place"]["x"]

    tcl.comment(f"Outline {width} x {height} um, core {core['x1'] - core['x0']:.3f} x {core['y1'] - core['y0']:.3f} um")
    tcl.line(PIN_PROCS)

    tcl.comment("Place each slice's request, award and credit release pins south, right above that slice's own pins")
    for index, place in enumerate(geometry["slice"]["places"]):
        left = round(place["x"] - origin + 0.32 * slice_width, 3)
        right = round(place["x"] - origin + 0.97 * slice_width, 3)
        first = 64 * index
        tcl.line(f"spread_pins [interleave {{request award credit_release}} {first} {first + 63}] {layers['south']} south {left} {right}")
    tcl.blank()
    tcl.comment("Place grants and credit return north, under the top's north pins")
    tcl.line(f"spread_pins [ports_of {{grant_valid* grant_mask*}}] {layers['north']} north {round(0.05 * width, 3)} {round(0.62 * width, 3)}")
    tcl.line(f"spread_pins [ports_of {{credit_return_valid* credit_return_data*}}] {layers['north']} north {round(0.66 * width, 3)} {round(0.92 * width, 3)}")
    tcl.blank()
    tcl.comment("Place the settings on the east edge, towards the register block")
    tcl.line(f"spread_pins [ports_of {{cfg_*}}] {layers['east']} east {core['y0']} {core['y1']}")
    tcl.blank()
    tcl.comment("Place clock, reset and scan on the west edge")
    tcl.line(f"spread_pins [ports_of {{core_clk core_rst_n scan_en scan_in scan_out}}] {layers['west']} west {core['y0']} {core['y1']}")

    cells, _ = placed_area_of(geometry, "collector")
    return {"die": [0, 0, width, height], "core": core, "macros": {},
            "utilization": round(utilization(cells, core), 4)}


def top_floorplan(geometry, top_stats, tcl):
    width = geometry["die"]["width"]
    height = geometry["die"]["height"]
    core = core_of(width, height, CORE_MARGIN)
    layers = pin_layers()
    slice_width = geometry["slice"]["width"]
    slice_height = geometry["slice"]["height"]
    collector = geometry["collector"]

    tcl.comment(f"Die {width} x {height} um; slices {slice_width} x {slice_height}, collector {collector['width']} x {collector['height']}")
    tcl.line(MACRO_PROCS)
    tcl.line(PIN_PROCS)
    tcl.line(LANE_PROC)

    tcl.comment("Place the four slices in a row along the south, in name order from west to east")
    tcl.line("set slices [instances_of mcs_slice]")
    for index, place in enumerate(geometry["slice"]["places"]):
        tcl.line(f"place_macro -macro_name [lindex $slices {index}] -location {{{place['x']} {place['y']}}} -orientation R0 -exact")
    tcl.blank()
    tcl.comment("Place the collector as a strip over the whole slice row")
    tcl.line("set collector [instances_of mcs_collector]")
    tcl.line(f"place_macro -macro_name $collector -location {{{collector['place']['x']} {collector['place']['y']}}} -orientation R0 -exact")
    tcl.blank()

    # M7 bands for the chip's buses over the whole outline
    # Start the bands at the west edge, which fits a band into the last part pitch
    # whenever that part is at least a band wide, so the bands reach a third.
    band_width, band_pitch = 8.0, 24.0
    bands = []
    x = 0.0
    while x < width:
        left = max(0.0, x)
        right = min(width, x + band_width)
        if right > left:
            bands.append((round(left, 3), round(right, 3)))
        x += band_pitch
    tcl.comment(f"Reserve a third of M7 for the chip's buses: {len(bands)} vertical bands of {band_width} um on a {band_pitch} um pitch")
    tcl.line("set block [ord::get_db_block]")
    tcl.line("set m7 [[ord::get_db_tech] findLayer M7]")
    tcl.line("set dbu [$block getDbUnitsPerMicron]")
    tcl.line(f"foreach band {{{' '.join('{%s %s}' % band for band in bands)}}} {{")
    tcl.line("  lassign $band left right")
    tcl.line(f"  odb::dbObstruction_create $block $m7 [expr {{round($left * $dbu)}}] 0 [expr {{round($right * $dbu)}}] [expr {{round({height} * $dbu)}}]")
    tcl.line("}")
    tcl.blank()

    tcl.comment("Place the enqueue pins west, by the steering logic")
    tcl.line(f"spread_pins [ports_of {{enq_valid enq_ready enq_queue* enq_desc* enq_dest*}}] {layers['west']} west {round(0.16 * height, 3)} {round(0.78 * height, 3)}")
    tcl.blank()
    tcl.comment("Place each chain's scan pins by the flops it runs through: 0 to 3 under the slices,")
    tcl.comment("4 by the collector's own pins, 5 west, 6 east and 7 by the ring node")
    collector_middle = round(collector["place"]["y"] + collector["height"] / 2, 3)
    tcl.line(f"spread_pins [ports_of {{scan_en}}] {layers['west']} west {round(0.10 * height, 3)} {round(0.12 * height, 3)}")
    tcl.line(f"spread_pins [list [port_bit scan_in 5] [port_bit scan_out 5]] {layers['west']} west {round(0.04 * height, 3)} {round(0.08 * height, 3)}")
    tcl.line(f"spread_pins [list [port_bit scan_in 4] [port_bit scan_out 4]] {layers['west']} west {round(collector_middle - 1.0, 3)} {round(collector_middle + 1.0, 3)}")
    tcl.line(f"spread_pins [list [port_bit scan_in 6] [port_bit scan_out 6]] {layers['east']} east {round(0.04 * height, 3)} {round(0.08 * height, 3)}")
    tcl.line(f"spread_pins [list [port_bit scan_in 7] [port_bit scan_out 7]] {layers['east']} east {round(0.62 * height, 3)} {round(0.66 * height, 3)}")
    tcl.blank()
    tcl.comment("Place grants and credit return north, over the collector")
    tcl.line(f"spread_pins [ports_of {{grant_valid* grant_mask*}}] {layers['north']} north {round(0.06 * width, 3)} {round(0.60 * width, 3)}")
    tcl.line(f"spread_pins [ports_of {{credit_return_valid* credit_return_data*}}] {layers['north']} north {round(0.64 * width, 3)} {round(0.90 * width, 3)}")
    tcl.blank()
    tcl.comment("Place each copy lane south, under its own slice, with its chain's scan pins")
    for index, place in enumerate(geometry["slice"]["places"]):
        left = round(place["x"] + 0.05 * slice_width, 3)
        right = round(place["x"] + 0.97 * slice_width, 3)
        tcl.line(f"spread_pins [list [port_bit scan_in {index}] [port_bit scan_out {index}]] {layers['south']} south {place['x']} {round(place['x'] + 0.04 * slice_width, 3)}")
        tcl.line(f"spread_pins [lane_ports {index}] {layers['south']} south {left} {right}")
    tcl.blank()
    tcl.comment("Place the core clock and reset south, in the middle channel, so the tree starts at the centre")
    middle = round(geometry["slice"]["places"][2]["x"] - SLICE_CHANNEL / 2, 3)
    tcl.line(f"spread_pins [ports_of {{core_clk core_rst_n}}] {layers['south']} south {round(middle - 1.0, 3)} {round(middle + 1.0, 3)}")
    tcl.blank()
    tcl.comment("Place the ring east, by the ring node")
    tcl.line(f"spread_pins [ports_of {{ring_clk ring_rst_n ring_in* ring_out*}}] {layers['east']} east {round(0.40 * height, 3)} {round(0.60 * height, 3)}")

    # room left for the top's own cells
    top_cells = 0.0
    if top_stats:
        top_cells = top_stats["cell_area_um2"] + top_stats["registers"] * SCAN_GROWTH
    die_area = (core["x1"] - core["x0"]) * (core["y1"] - core["y0"])
    blocked = SLICES * slice_width * slice_height + collector["width"] * collector["height"]
    row_area = die_area - blocked

    # M7 strap pairs in the free gaps, two to a gap, as offsets from the core edge
    gap_starts = sorted({right for _, right in bands if right < width - 1.0})
    first_gap = min(gap_starts, key=lambda start: (start - core["x0"]) % band_pitch)
    strap_offsets = [round((first_gap + inset - core["x0"]) % band_pitch, 3) for inset in (3.0, 10.0)]
    grid = Tcl("Top grid geometry")
    grid.comment("M7 bands are reserved; strap pairs repeat at the band pitch inside the gaps")
    grid.line(f"set m7_band_pitch {band_pitch}")
    grid.line(f"set m7_strap_offsets {{{' '.join(str(offset) for offset in strap_offsets)}}}")

    return {
        "die": [0, 0, width, height],
        "core": core,
        "macros": {},
        "grid_tcl": grid.text(),
        "bands_m7": bands,
        "channel_area_um2": round(row_area, 1),
        "top_cells_um2": round(top_cells, 1),
        "channel_utilization": round(top_cells / row_area, 4) if row_area > 0 else None,
    }


def main():
    parser = argparse.ArgumentParser(description="Sizes the die, partitions and channels from synthesis and writes "
                                                 "one level's floorplan as make settings, Tcl and JSON.")
    parser.add_argument("level", choices=["mcs_slice", "mcs_collector", "mcs_top"])
    parser.add_argument("--slice-stats", required=True)
    parser.add_argument("--collector-stats", required=True)
    parser.add_argument("--top-stats")
    parser.add_argument("--output", required=True, help="folder for floorplan.mk, floorplan.tcl and floorplan.json")
    arguments = parser.parse_args()

    geometry = plan(load_stats(arguments.slice_stats), load_stats(arguments.collector_stats))
    for name, value in geometry["channels"].items():
        if value > CHANNEL_LIMIT:
            raise SystemExit(f"floorplan: {name} is {value} um, over the {CHANNEL_LIMIT} um limit")

    titles = {"mcs_slice": "Slice floorplan", "mcs_collector": "Collector floorplan", "mcs_top": "Top floorplan"}
    tcl = Tcl(titles[arguments.level])
    if arguments.level == "mcs_slice":
        level = slice_floorplan(geometry, tcl)
    elif arguments.level == "mcs_collector":
        level = collector_floorplan(geometry, tcl)
    else:
        top_stats = load_stats(arguments.top_stats) if arguments.top_stats else None
        level = top_floorplan(geometry, top_stats, tcl)

    os.makedirs(arguments.output, exist_ok=True)
    die = level["die"]
    core = level["core"]
    with open(os.path.join(arguments.output, "floorplan.mk"), "w") as handle:
        handle.write(f"# {titles[arguments.level]}, written by flow/floorplan.py\n")
        handle.write(f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n")
        handle.write(f"export CORE_AREA = {core['x0']} {core['y0']} {core['x1']} {core['y1']}\n")
        if "row_halo" in level:
            handle.write(f"export MACRO_ROWS_HALO_X = {level['row_halo'][0]}\n")
            handle.write(f"export MACRO_ROWS_HALO_Y = {level['row_halo'][1]}\n")
    with open(os.path.join(arguments.output, "floorplan.tcl"), "w") as handle:
        handle.write(tcl.text())
    if "grid_tcl" in level:
        with open(os.path.join(arguments.output, "floorplan_grid.tcl"), "w") as handle:
            handle.write(level.pop("grid_tcl"))
    with open(os.path.join(arguments.output, "floorplan.json"), "w") as handle:
        json.dump({"level": arguments.level, "plan": geometry, "floorplan": level}, handle, indent=2)
        handle.write("\n")

    summary = f"floorplan: {arguments.level}: die {die[2]} x {die[3]} um"
    if "utilization" in level and level["utilization"]:
        summary += f", utilization {100 * level['utilization']:.1f}%"
    if level.get("channel_utilization") is not None:
        summary += f", top cells fill {100 * level['channel_utilization']:.1f}% of the channels"
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
