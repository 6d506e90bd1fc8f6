#!/usr/bin/env python3
"""Lane floorplan: outline, macro band, channels, M6 reservation and pin order."""

import argparse
import json
import math
import os

from layout_data import (M4_PITCH, M5_OFFSET, M5_PITCH, M6_OFFSET, M6_PERIOD, M6_PERIOD_TRACKS, M6_PITCH,
                         M6_RESERVED_TRACKS, ROW, SITE, kit_lefs, lef_sizes, port_bits, read_netlist,
                         snap, tcl_list)


def setting(name, default):
    return type(default)(os.environ.get(name, default))


UTILIZATION = setting("LANE_UTILIZATION", 0.46)
ASPECT = 1.5
CORE_MARGIN = setting("LANE_CORE_MARGIN", 1.08)
HALO = setting("LANE_MACRO_HALO", 1.08)
PAIR_CHANNEL = setting("LANE_PAIR_CHANNEL", 10.0)
BANK_CHANNEL = setting("LANE_BANK_CHANNEL", 16.0)
PAIR_GAP = setting("LANE_PAIR_GAP", 1.08)
BANK_GAP = setting("LANE_BANK_GAP", 0.96)
FIXED_WIDTH = setting("LANE_WIDTH", 0.0)
# A speed grade keeps the outline of the first implementation: "WIDTH HEIGHT" in um takes the die as
# given instead of deriving it from the netlist, and the starting utilization then follows from it
OUTLINE = os.environ.get("LANE_OUTLINE", "").split()

PIN_WIDTH = 0.024
PIN_ACCESS = 0.6
MOUTH = 4.32
PIN_LENGTH = 0.432

TABLE = "fakeram_256x64"
BANK = "fakeregfile_128x64"
STAGE = "fakeregfile_64x64"


def scan_area(instances, sizes):
    """Standard-cell area once every flop is a scan flop."""
    area = 0.0
    flops = 0
    for _, master in instances:
        if master in (TABLE, BANK, STAGE):
            continue
        width, height = sizes[master]
        if master.startswith("DFFHQN"):
            flops += 1
            width, height = sizes[master.replace("DFFHQN", "SDFH")]
        area += width * height
    return area, flops


def outline(cell_area, macro_area, band_width):
    """Die of ratio 3:2 whose core holds the cells and macros at the starting utilization."""
    core_area = (cell_area + macro_area) / UTILIZATION
    margin = CORE_MARGIN
    # (w - 2m) (w / 1.5 - 2m) = core_area
    a = 1 / ASPECT
    b = -2 * margin * (1 + a)
    c = 4 * margin * margin - core_area
    width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    width = max(width, band_width + 2 * margin, FIXED_WIDTH)
    height = snap(width / ASPECT - 2 * margin, ROW, "up") + 2 * margin
    width = snap(height * ASPECT, SITE * 8, "nearest")
    return width, height


def place_band(core, sizes):
    """Macros along the north edge of the core, as (master, pattern, x, y, orientation)."""
    x0, y0, x1, y1 = core
    table_w, table_h = sizes[TABLE]
    bank_w, bank_h = sizes[BANK]
    stage_w, stage_h = sizes[STAGE]
    placed = []
    channels = []

    # Table pairs face one pin channel each: conversion tables at the west end, then factor tables
    top = snap(y1 - table_h, M4_PITCH, "down")
    x = x0
    for west, east in (("u_conv0", "u_conv1"), ("u_factor0", "u_factor1"), ("u_factor2", "u_factor3")):
        placed.append((TABLE, west, x, top, "MY"))
        east_x = snap(x + table_w + PAIR_CHANNEL, SITE, "up")
        placed.append((TABLE, east, east_x, top, "R0"))
        channels.append((x + table_w, top - HALO, east_x, y1))
        x = snap(east_x + table_w + PAIR_GAP, SITE, "up")
    band_east = x - PAIR_GAP

    # Target-sum banks: two columns of two at the east end, reaching below the band. The left column
    # turns its pins to the logic in the west, the right one to the channel between the columns.
    right = snap(x1 - bank_w, SITE, "down")
    left = snap(right - BANK_CHANNEL - bank_w, SITE, "down")
    upper = snap(y1 - bank_h, M4_PITCH, "down")
    lower = snap(upper - BANK_GAP - bank_h, M4_PITCH, "down")
    placed.append((BANK, "u_bank0", left, upper, "R0"))
    placed.append((BANK, "u_bank1", left, lower, "R0"))
    placed.append((BANK, "u_bank2", right, upper, "R0"))
    placed.append((BANK, "u_bank3", right, lower, "R0"))
    channels.append((left + bank_w, lower - HALO, right, y1))
    # Wires that run down the channel took the vertical tracks next to the right column's pins and left
    # the pins no way in, so M3 and M5 keep a strip clear along that edge
    keepouts = [(layer, (right - PIN_ACCESS, lower, right, upper + bank_h)) for layer in ("M3", "M5")]
    if left - band_east < 2 * HALO:
        raise SystemExit(f"lane_floorplan: the band needs {band_east + 2 * BANK_CHANNEL:.1f} um of a {x1 - x0:.1f} um core")

    # Staging memory under the band between the conversion and factor tables, pins towards the translators
    stage_x = snap(x0 + 2 * table_w + PAIR_CHANNEL + PAIR_GAP - stage_w / 2, SITE, "nearest")
    stage_y = snap(top - 2 * HALO - stage_h, M4_PITCH, "down")
    placed.append((STAGE, "u_stage", stage_x, stage_y, "MY"))
    # Below each channel the wires fan out to the logic, so the placer keeps the cells there sparse
    mouths = [(cx0 - HALO, max(y0, cy0 - MOUTH), cx1 + HALO, cy0) for cx0, cy0, cx1, _ in channels]

    # The right column's buses cross the left one, where M6 is the only horizontal layer, so the gap
    # between the left banks is a passage that gives them M2 and M4 as well
    channels.append((left - HALO, lower + bank_h, left + bank_w, upper))
    return placed, channels, keepouts, mouths, top



def halos(placed, sizes, core):
    """Boxes just inside the rows' cut round each macro, so that global placement keeps off as well."""
    x0, y0, x1, y1 = core
    inset = HALO - 4 * SITE
    boxes = []
    for master, _, x, y, _ in placed:
        width, height = sizes[master]
        boxes.append((max(x0, x - inset), max(y0, y - inset), min(x1, x + width + inset), min(y1, y + height + inset)))
    return boxes


def reservation(die):
    """M6 blockages over the reserved group of every period, in die coordinates."""
    _, _, width, height = die
    boxes = []
    start = 0
    while True:
        low = M6_OFFSET + start * M6_PITCH - M6_PITCH / 4
        high = M6_OFFSET + (start + M6_RESERVED_TRACKS - 1) * M6_PITCH + M6_PITCH / 4
        if low >= height:
            break
        boxes.append((0.0, round(max(low, 0.0), 4), width, round(min(high, height), 4)))
        start += M6_PERIOD_TRACKS
    return boxes


def strap_offsets():
    """Centres of the VDD and VSS straps inside the free tracks of a period."""
    free = M6_PERIOD_TRACKS - M6_RESERVED_TRACKS
    vdd = M6_RESERVED_TRACKS + free // 4
    vss = M6_RESERVED_TRACKS + 3 * free // 4
    return M6_OFFSET + vdd * M6_PITCH, M6_OFFSET + vss * M6_PITCH


def pin_groups(bits):
    """Ports of the south edge, west to east: broadcast, then register bus, clock, reset and test, then contribution."""
    west, middle, east = [], [], []
    for pin, port, _ in bits:
        if port.startswith("bc_"):
            west.append(pin)
        elif port.startswith("lc_"):
            east.append(pin)
        else:
            middle.append(pin)
    # Clock in the centre of the middle group
    if "clk" in middle:
        middle.remove("clk")
        middle.insert(len(middle) // 2, "clk")
    return [west, middle, east]


def place_pins(groups, die):
    _, _, width, _ = die
    total = sum(len(group) for group in groups)
    gap = 4.0
    usable = width - 2 * CORE_MARGIN - gap * (len(groups) - 1)
    pitch = snap(usable / total, M5_PITCH, "down")
    spans = [len(group) * pitch for group in groups]
    spare = usable - sum(spans)
    x = CORE_MARGIN + spare / 2
    pins = []
    for group, span in zip(groups, spans):
        for index, name in enumerate(group):
            centre = snap(x + (index + 0.5) * pitch - M5_OFFSET, M5_PITCH, "nearest") + M5_OFFSET
            pins.append((name, round(centre, 4)))
        x += span + gap
    return pins, pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pwt_lane")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(kit_lefs())
    instances, ports = read_netlist(args.netlist, args.top)
    cell_area, flops = scan_area(instances, sizes)
    macros = [master for _, master in instances if master in (TABLE, BANK, STAGE)]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros)

    table_w = sizes[TABLE][0]
    bank_w = sizes[BANK][0]
    band_width = 3 * (2 * table_w + PAIR_CHANNEL) + 2 * PAIR_GAP + 2 * bank_w + BANK_CHANNEL + 4 * HALO
    if OUTLINE:
        width, height = (float(v) for v in OUTLINE)
        if width < band_width + 2 * CORE_MARGIN:
            raise SystemExit(f"lane_floorplan: the band needs {band_width + 2 * CORE_MARGIN:.2f} um, the outline is {width} um")
    else:
        width, height = outline(cell_area, macro_area, band_width)
    die = (0.0, 0.0, width, height)
    core = (CORE_MARGIN, CORE_MARGIN, snap(width - CORE_MARGIN, SITE, "down"), round(height - CORE_MARGIN, 4))

    placed, channels, keepouts, mouths, band_bottom = place_band(core, sizes)
    reserved = reservation(die)
    vdd, vss = strap_offsets()
    pins, pitch = place_pins(pin_groups(port_bits(ports)), die)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    summary = {
        "die": die, "core": core, "cells": len(instances) - len(macros), "flops": flops,
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / core_area, 4),
        "macros": [dict(zip(("master", "name", "x", "y", "orientation"), m)) for m in placed],
        "channels": channels, "band_bottom": band_bottom,
        "m6_period": M6_PERIOD, "m6_reserved": reserved, "m6_vdd": vdd, "m6_vss": vss,
        "pin_pitch": pitch, "pins": pins, "pin_layer": "M5", "pin_edge": "south",
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {tcl_list(die)}\n")
        out.write(f"set core_area {tcl_list(core)}\n")
        out.write("set macro_places {\n")
        for master, name, x, y, orientation in placed:
            out.write(f"  {{{master} {name} {x:.3f} {y:.3f} {orientation}}}\n")
        out.write("}\n")
        out.write("set channels {\n")
        for box in channels:
            out.write(f"  {tcl_list(f'{v:.3f}' for v in box)}\n")
        out.write("}\n")
        out.write("set halos {\n")
        for box in halos(placed, sizes, core):
            out.write(f"  {tcl_list(f'{v:.3f}' for v in box)}\n")
        out.write("}\n")
        out.write("set mouths {\n")
        for box in mouths:
            out.write(f"  {tcl_list(f'{v:.3f}' for v in box)}\n")
        out.write("}\n")
        out.write("set island_keepouts {}\n")
        out.write("set routing_keepouts {\n")
        for layer, box in keepouts:
            out.write(f"  {{{layer} {tcl_list(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")
        out.write("set reserved_tracks {\n")
        for box in reserved:
            out.write(f"  {tcl_list(f'{v:.3f}' for v in box)}\n")
        out.write("}\n")
        out.write(f"set macro_halo {HALO}\n")
        out.write(f"set m6_period {M6_PERIOD:.3f}\n")
        out.write(f"set m6_vdd_centre {vdd:.3f}\n")
        out.write(f"set m6_vss_centre {vss:.3f}\n")
        out.write("set pin_places {\n")
        for name, x in pins:
            out.write(f"  {{{{{name}}} M5 {x:.3f} {PIN_LENGTH / 2:.3f} {PIN_WIDTH} {PIN_LENGTH}}}\n")
        out.write("}\n")
    print(f"lane_floorplan: die {width:.3f} x {height:.3f} um, {len(instances) - len(macros)} cells, "
          f"{flops} flops, starting utilization {summary['utilization'] * 100:.1f}%")


if __name__ == "__main__":
    main()
