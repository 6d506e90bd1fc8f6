#!/usr/bin/env python3
"""Supply sources of the engine for the drop analysis, from the chip's bump array.

Each rail's bumps stand on a 50 um grid, the two rails 25 um apart in x and y. The engine sits
on the array with the bump rows and columns centred on its die, the same margin at opposite
edges (doc/floorplan.rst, Power grid); chip integration keeps that phase. A bump's 16 um pad
feeds every M9 strap of its rail that runs under it over the pad's whole length, so each such
strap gets a source point every 2 um along the pad. The result is the [power] sources of the
sign-off configuration.
"""

import argparse
import re

PITCH = 50.0
PAD = 16.0
CONTACT_STEP = 2.0
RAILS = ("VDD", "VSS")


def first_bump(low, high):
    """Centre of the first bump row or column: the rows of both rails, 25 um apart, centred."""
    rows = int((high - low - PAD) // (PITCH / 2)) + 1
    return low + (high - low - (rows - 1) * PITCH / 2) / 2


def m9_straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    body = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {rail: [] for rail in RAILS}
    for record in re.split(r";\s*\n", body):
        words = record.split()
        if len(words) < 2 or words[1] not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", record):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            half = int(width) / 2 / units
            straps[words[1]].append((int(x0) / units - half, int(x0) / units + half,
                                     min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("toml")
    args = parser.parse_args()

    die, straps = m9_straps(args.def_path)
    x_low, y_low, x_high, y_high = die
    lines = ["# Bumps of the chip's array over the engine: a point every 2 um on each M9 strap under a 16 um pad",
             f"# Written by flow/bump_sources.py from {args.def_path}", "[power]"]
    start_x = first_bump(x_low, x_high)
    start_y = first_bump(y_low, y_high)
    lines.insert(2, f"# First VDD bump at ({start_x:.3f}, {start_y:.3f}) um, VSS 25 um further in x and y")
    for index, rail in enumerate(RAILS):
        first_x = start_x + index * PITCH / 2
        first_y = start_y + index * PITCH / 2
        points = []
        y = first_y
        while y + PAD / 2 <= y_high:
            x = first_x
            while x + PAD / 2 <= x_high:
                if x - PAD / 2 >= x_low and y - PAD / 2 >= y_low:
                    for left, right, bottom, top in straps[rail]:
                        if left < x + PAD / 2 and right > x - PAD / 2 and bottom <= y - PAD / 2 and y + PAD / 2 <= top:
                            steps = int(PAD / CONTACT_STEP)
                            for step in range(steps):
                                contact = y - PAD / 2 + (step + 0.5) * CONTACT_STEP
                                points.append(("M9", round((left + right) / 2, 3), round(contact, 3)))
                x += PITCH
            y += PITCH
        if not points:
            raise SystemExit(f"bump_sources: no M9 strap of {rail} under a bump")
        body = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        lines.append(f"sources.{rail} = [{body}]")
        print(f"bump_sources: {rail} {len(points)} points")
    with open(args.toml, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
