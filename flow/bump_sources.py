#!/usr/bin/env python3
"""Supply sources of the engine for the drop analysis, from the chip's bump array.

Each rail's bumps stand on a 50 um grid, the two rails 25 um apart in x and y. A bump's 16 um
pad feeds every M9 strap of its rail that runs under it, so each such strap gets one source
point at the pad's centre line. The result is the [power] sources of the sign-off configuration.
"""

import argparse
import re

PITCH = 50.0
OFFSET = 25.0
PAD = 16.0
RAILS = {"VDD": (OFFSET, OFFSET), "VSS": (OFFSET + PITCH / 2, OFFSET + PITCH / 2)}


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
    lines = ["# Bumps of the chip's array over the engine: one point on each M9 strap under a 16 um pad",
             f"# Written by flow/bump_sources.py from {args.def_path}", "[power]"]
    for rail, (first_x, first_y) in RAILS.items():
        points = []
        y = first_y
        while y + PAD / 2 <= y_high:
            x = first_x
            while x + PAD / 2 <= x_high:
                if x - PAD / 2 >= x_low and y - PAD / 2 >= y_low:
                    for left, right, bottom, top in straps[rail]:
                        if left < x + PAD / 2 and right > x - PAD / 2 and bottom <= y <= top:
                            points.append(("M9", round((left + right) / 2, 3), round(y, 3)))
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
