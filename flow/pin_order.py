#!/usr/bin/env python3
"""Pin order of a hardened level from its DEF: one line per signal pin, by edge and along it."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.def_path).read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
body = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)

pins = []
for record in re.split(r";\s*\n", body):
    if "- " not in record or "+ SPECIAL" in record or "USE POWER" in record or "USE GROUND" in record:
        continue
    name = record.split()[1].replace("\\", "")
    direction = re.search(r"\+ DIRECTION (\w+)", record).group(1)
    layer = re.search(r"\+ LAYER (\w+)", record).group(1)
    x, y = (int(v) / units for v in re.search(r"\+ (?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record).groups())
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    edge = min(distances, key=distances.get)
    along = x if edge in ("south", "north") else y
    pins.append((edge, along, name, direction, layer))

order = {"south": 0, "east": 1, "north": 2, "west": 3}
pins.sort(key=lambda pin: (order[pin[0]], pin[1]))
with open(args.out, "w") as out:
    out.write(f"# {design}: edge, position along the edge (um, from the south or west corner), pin, direction, layer\n")
    for edge, along, name, direction, layer in pins:
        out.write(f"{edge} {along:.3f} {name} {direction.lower()} {layer}\n")
print(f"pin_order: {len(pins)} pins of {design}")
