#!/usr/bin/env python3
"""Engine floorplan: two rows of three lanes on the spine, the reserved M6 tracks across the
channels, and the pins of each edge."""

import argparse
import json
import math
import os
import re

from layout_data import (M4_PITCH, M5_OFFSET, M5_PITCH, M6_OFFSET, M6_PERIOD, M6_PERIOD_TRACKS, M6_PITCH,
                         M6_RESERVED_TRACKS, ROW, SITE, lef_sizes, port_bits, read_netlist, snap, tcl_list)


def setting(name, default):
    return type(default)(os.environ.get(name, default))


CHANNEL = setting("ENGINE_LANE_CHANNEL", 12.0)
EDGE = setting("ENGINE_EDGE", 6.48)
RING_CHANNEL = setting("ENGINE_RING_CHANNEL", 0)
CORE_MARGIN = 1.08
SPINE_PERIODS = setting("ENGINE_SPINE_PERIODS", 6)
LANE_HALO = 0.54
M7_PITCH = 0.064
M7_OFFSET = 0.016
LANE_GRID = 0.432
# A speed grade keeps the outline and the lanes' places of the first implementation: "WIDTH HEIGHT"
# and "LOWER_Y UPPER_Y X0 X1 X2" in um are taken as given instead of being derived from the lane's size
OUTLINE = os.environ.get("ENGINE_OUTLINE", "").split()
LANE_PLACES = os.environ.get("ENGINE_LANE_PLACES", "").split()

UPPER = ("u_lane_xpos", "u_lane_ypos", "u_lane_zpos")
LOWER = ("u_lane_xneg", "u_lane_yneg", "u_lane_zneg")

# Lane-local reserved M6 groups start at the lane's origin, every period
RESERVED_SPAN = (M6_RESERVED_TRACKS - 1) * M6_PITCH + M6_PITCH / 2


def lane_pin_x(lef, name):
    """Centre of a lane pin along the lane's pin edge."""
    text = open(lef).read()
    match = re.search(r"PIN %s\s.*?RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        raise SystemExit(f"engine_floorplan: no pin {name} in {lef}")
    return (float(match.group(1)) + float(match.group(2))) / 2


def rows(lane_height):
    """Lower row origin, spine height and upper row origin.

    The spine is a whole number of M6 periods less one reserved group, so that the mirrored
    lower lanes put their reserved groups on the same grid as the upper ones, and the lower
    row's top lies half a track off the M6 grid, as the mirror needs."""
    spine = SPINE_PERIODS * M6_PERIOD - RESERVED_SPAN
    lower = CORE_MARGIN
    while abs(((lower + lane_height - 2 * M6_OFFSET) / M6_PITCH) % 1) > 1e-6 and \
            abs(((lower + lane_height - 2 * M6_OFFSET) / M6_PITCH) % 1 - 1) > 1e-6:
        lower = round(lower + 0.001, 3)
    upper = round(lower + lane_height + spine, 3)
    return lower, spine, upper


def edge_pins(names, layer, edge, low, high, die):
    """Pins spread evenly over [low, high] of one edge, on the layer's tracks."""
    _, _, width, height = die
    pitch = M5_PITCH if layer == "M5" else M4_PITCH
    offset = M5_OFFSET if layer == "M5" else 0.012
    step = snap((high - low) / max(len(names), 1), pitch, "down")
    if step < 2 * pitch:
        raise SystemExit(f"engine_floorplan: {len(names)} pins do not fit {high - low:.1f} um of the {edge} edge")
    start = low + ((high - low) - step * len(names)) / 2
    length = 0.432
    placed = []
    for index, name in enumerate(names):
        along = snap(start + (index + 0.5) * step - offset, pitch, "nearest") + offset
        if edge == "west":
            placed.append((name, layer, length / 2, along, length, 0.024))
        elif edge == "east":
            placed.append((name, layer, width - length / 2, along, length, 0.024))
        elif edge == "north":
            placed.append((name, layer, along, height - length / 2, 0.024, length))
        else:
            placed.append((name, layer, along, length / 2, 0.024, length))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top", default="pwt_engine")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    lane_width, lane_height = lef_sizes([args.lane_lef])["pwt_lane"]
    _, ports = read_netlist(args.netlist, args.top)

    lower, spine, upper = rows(lane_height)
    width = snap(2 * EDGE + 3 * lane_width + 2 * CHANNEL, SITE * 8, "up")
    core_height = snap(upper + lane_height - CORE_MARGIN, ROW, "up")
    height = round(core_height + 2 * CORE_MARGIN, 3)
    given_columns = None
    if OUTLINE:
        width, height = (float(v) for v in OUTLINE)
    if LANE_PLACES:
        lower, upper, *given_columns = (float(v) for v in LANE_PLACES)
        spine = round(upper - lower - lane_height, 3)
    die = (0.0, 0.0, width, height)
    # The outline stays as delivered in release 1.0. Its height came out one row short of the upper
    # lanes, so the core's top edge goes to the first row boundary above them instead.
    core_top = CORE_MARGIN + math.ceil((upper + lane_height - CORE_MARGIN) / ROW - 1e-6) * ROW
    core = (CORE_MARGIN, CORE_MARGIN, snap(width - CORE_MARGIN, SITE, "down"), round(min(core_top, height), 3))
    if core[3] < upper + lane_height:
        raise SystemExit("engine_floorplan: the upper lanes end above the die")

    # Lanes, columns from the west; the lower row mirrored about the x axis
    lanes = []
    columns = []
    # Columns on a common grid of sites and M5 tracks, so that the lanes' pins stay on track
    step = snap(lane_width + CHANNEL, LANE_GRID, "down")
    x = snap((width - 2 * step - lane_width) / 2, LANE_GRID, "nearest")
    for column in range(3):
        if given_columns:
            x = given_columns[column]
        columns.append(x)
        lanes.append(("pwt_lane", UPPER[column], x, upper, "R0"))
        lanes.append(("pwt_lane", LOWER[column], x, lower, "MX"))
        x = round(x + step, 3)
    channels = [(columns[i] + lane_width, columns[i + 1]) for i in range(2)]
    if min(b - a for a, b in channels) < 0 or columns[0] < core[0] or columns[2] + lane_width > core[2] or \
            lower < core[1] or lower + lane_height > upper:
        raise SystemExit("engine_floorplan: the lanes do not fit the given places")

    # Reserved M6 groups of both rows, continued over the channels and the engine's edges
    reserved = []
    free_spans = [(0.0, columns[0])] + channels + [(columns[2] + lane_width, width)]
    for start in range(0, int(lane_height / M6_PITCH) + 1, M6_PERIOD_TRACKS):
        low = M6_OFFSET + start * M6_PITCH - M6_PITCH / 4
        high = min(low + RESERVED_SPAN, lane_height)
        if low >= lane_height:
            break
        for left, right in free_spans:
            reserved.append((left, round(upper + low, 3), right, round(upper + high, 3)))
            reserved.append((left, round(lower + lane_height - high, 3), right, round(lower + lane_height - low, 3)))

    # Supply straps of the engine's own M6 grid: the upper lanes' positions, which the mirror keeps free too
    vdd = (upper + M6_OFFSET + (M6_RESERVED_TRACKS + (M6_PERIOD_TRACKS - M6_RESERVED_TRACKS) // 4) * M6_PITCH) % M6_PERIOD
    vss = (upper + M6_OFFSET + (M6_RESERVED_TRACKS + 3 * (M6_PERIOD_TRACKS - M6_RESERVED_TRACKS) // 4) * M6_PITCH) % M6_PERIOD

    # Pins: multipole input and core reset at the spine on the west, local output on the east,
    # ring up the chosen channel of the upper row to the north, test down the lower channels to the south
    bits = port_bits(ports)
    west = [b[0] for b in bits if b[1] in ("mp_valid", "mp_first", "mp_data", "mp_ready")]
    west = west[:len(west) // 2] + [b[0] for b in bits if b[1] == "rst_n"] + west[len(west) // 2:]
    east = [b[0] for b in bits if b[1].startswith("le_")]
    north = [b[0] for b in bits if b[1].startswith("ring_")]
    south = [b[0] for b in bits if b[1] in ("scan_en", "test_mode", "scan_in", "scan_out")]
    spine_low, spine_high = lower + lane_height + 1.0, upper - 1.0
    ring_left, ring_right = channels[RING_CHANNEL]
    pins = edge_pins(west, "M4", "west", spine_low, spine_high, die)
    pins += edge_pins(east, "M4", "east", spine_low, spine_high, die)
    pins += edge_pins(north, "M5", "north", ring_left + 0.5, ring_right - 0.5, die)
    half = len(south) // 2
    pins += edge_pins(south[:half], "M5", "south", channels[0][0] + 0.5, channels[0][1] - 0.5, die)
    pins += edge_pins(south[half:], "M5", "south", channels[1][0] + 0.5, channels[1][1] - 0.5, die)

    # Core clock in the middle of the south edge, on M7 straight under the middle lanes' clock pins. It
    # crosses the lower middle lane on M7 between two of the lane's supply straps and reaches the spine
    # at the centre of the clock trunk, the same distance from every column of lanes.
    clock_x = columns[1] + lane_pin_x(args.lane_lef, "clk")
    clock_x = M7_OFFSET + round((clock_x - M7_OFFSET) / M7_PITCH) * M7_PITCH
    pins.append(("clk", "M7", round(clock_x, 3), 0.216, 0.032, 0.432))
    missing = {b[0] for b in bits} - {p[0] for p in pins}
    if missing:
        raise SystemExit(f"engine_floorplan: no place for {sorted(missing)[:5]}")

    summary = {"die": die, "core": core, "lanes": lanes, "channels": channels, "spine": [lower + lane_height, upper],
               "lane_size": [lane_width, lane_height], "reserved": reserved, "m6_vdd": vdd, "m6_vss": vss,
               "pins": len(pins)}
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    with open(args.tcl, "w") as out:
        out.write(f"set die_area {tcl_list(die)}\n")
        out.write(f"set core_area {tcl_list(core)}\n")
        out.write("set macro_places {\n")
        for master, name, x, y, orientation in lanes:
            out.write(f"  {{{master} {name} {x:.3f} {y:.3f} {orientation}}}\n")
        out.write("}\n")
        out.write("set channels {}\nset halos {}\n")
        out.write("set island_keepouts {\n")
        spine_low, spine_high = lower + lane_height, upper
        for left, right in [(0.0, columns[0])] + channels + [(columns[2] + lane_width, width)]:
            for box in ((left, core[1], right, spine_low), (left, spine_high, right, core[3])):
                out.write(f"  {tcl_list(f'{v:.3f}' for v in box)}\n")
        out.write("}\n")
        out.write("set reserved_tracks {\n")
        for box in reserved:
            out.write(f"  {tcl_list(f'{v:.3f}' for v in box)}\n")
        out.write("}\n")
        out.write(f"set m6_period {M6_PERIOD:.3f}\nset m6_vdd_centre {vdd:.3f}\nset m6_vss_centre {vss:.3f}\n")
        out.write(f"set macro_halo {LANE_HALO}\n")
        out.write("set pin_places {\n")
        for name, layer, x, y, w, h in pins:
            out.write(f"  {{{{{name}}} {layer} {x:.3f} {y:.3f} {w} {h}}}\n")
        out.write("}\n")
    print(f"engine_floorplan: die {width:.3f} x {height:.3f} um, spine {spine:.3f} um, channels {CHANNEL} um, {len(pins)} pins")


if __name__ == "__main__":
    main()
