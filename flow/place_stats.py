#!/usr/bin/env python3
"""Cell counts, area, utilization and threshold mix of a placed level, from its DEF."""

import argparse
import json
import re

from layout_data import kit_lefs, lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("--core-margin", type=float, default=1.08)
parser.add_argument("--extra-lef", action="append", default=[])
parser.add_argument("--json")
args = parser.parse_args()

sizes = lef_sizes(kit_lefs() + args.extra_lef)
text = open(args.def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0, "flops": 0, "slvt": 0, "buffers": 0}
area = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
    width, height = sizes[master]
    if master.startswith("TAPCELL"):
        kind = "taps"
    elif master.startswith(("FILLER", "DECAP")):
        kind = "fill"
    elif master.startswith(("fakeram", "fakeregfile", "pwt_lane")):
        kind = "macros"
    else:
        kind = "cells"
        if master.startswith(("SDFH", "DFF", "ASYNC")):
            counts["flops"] += 1
        if master.endswith("_SL"):
            counts["slvt"] += 1
        if master.startswith(("BUF", "HB")):
            counts["buffers"] += 1
    counts[kind] += 1
    area[kind] += width * height

core = (die[2] - die[0] - 2 * args.core_margin) * (die[3] - die[1] - 2 * args.core_margin)
stats = {
    "die_um": [round(die[2] - die[0], 3), round(die[3] - die[1], 3)],
    "placed_cells": counts["cells"], "flops": counts["flops"], "buffers": counts["buffers"],
    "taps": counts["taps"], "macros": counts["macros"],
    "cell_area_um2": round(area["cells"], 1), "macro_area_um2": round(area["macros"], 1),
    "utilization_pct": round(100 * (area["cells"] + area["taps"] + area["macros"]) / core, 1),
    "slvt_pct": round(100 * counts["slvt"] / max(counts["cells"], 1), 1),
}
if args.json:
    with open(args.json, "w") as out:
        json.dump(stats, out, indent=1)
print(" ".join(f"{key}={value}" for key, value in stats.items()))
