#!/usr/bin/env python3
"""SLVT share and utilization of each level and of the engine with its six lanes."""

import argparse
import glob
import os
import re
import sys

from gate_sim import NetlistError

SLVT_LIMIT = 32.0
LANE_START = 46.0
START_TOLERANCE = 1.0
LANE_COUNT = 6
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MEMORIES = ("fakeram", "fakeregfile")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    """Core box from the rows, and the master of every component."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise NetlistError(f"{path} has no distance units")
    scale = float(units.group(1))
    boxes = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        width = int(count) * int(step) / scale
        boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + 0.270))
    if not boxes:
        raise NetlistError(f"{path} has no rows")
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise NetlistError(f"{path} has no components")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise NetlistError(f"{path} lists {section.group(1)} components but holds {len(components)}")
    return core, [master for _, master in components]


def tally(masters_list, sizes, where):
    """Counts and areas by kind: logic cells (of which SLVT), physical cells, macros."""
    figures = {"cells": 0, "slvt": 0, "cell_area": 0.0, "physical_area": 0.0, "macro_area": 0.0, "lanes": 0}
    unknown = sorted({master for master in masters_list if master not in sizes})
    if unknown:
        raise NetlistError(f"{where}: no LEF size for {', '.join(unknown[:5])}")
    for master in masters_list:
        if master == "pwt_lane":
            figures["lanes"] += 1
            figures["macro_area"] += sizes[master]
        elif master.startswith(MEMORIES):
            figures["macro_area"] += sizes[master]
        elif master.startswith(PHYSICAL):
            figures["physical_area"] += sizes[master]
        else:
            figures["cells"] += 1
            figures["cell_area"] += sizes[master]
            if master.endswith("_ASAP7_75t_SL"):
                figures["slvt"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--engine-def")
    parser.add_argument("--lane-floorplan", help="the lane's floorplan DEF, for the starting utilization")
    parser.add_argument("--lane-lef", help="the lane's abstract, for its footprint in the engine")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    if not lefs:
        raise NetlistError(f"no LEF files in {platform}")
    if args.lane_lef:
        lefs.append(args.lane_lef)
    sizes = lef_sizes(lefs)
    failures = []
    rows = []

    def utilization(figures, core):
        area = (core[2] - core[0]) * (core[3] - core[1])
        used = figures["cell_area"] + figures["physical_area"] + figures["macro_area"]
        return 100 * used / area, area

    lane_core, lane_masters = read_def(args.lane_def)
    lane = tally(lane_masters, sizes, args.lane_def)
    lane_util, lane_area = utilization(lane, lane_core)
    rows.append(("pwt_lane", lane, lane_util, lane_area))

    if args.engine_def:
        engine_core, engine_masters = read_def(args.engine_def)
        engine = tally(engine_masters, sizes, args.engine_def)
        engine_util, engine_area = utilization(engine, engine_core)
        rows.append(("pwt_engine", engine, engine_util, engine_area))
        if engine["lanes"] != LANE_COUNT:
            failures.append(f"{args.engine_def} holds {engine['lanes']} lanes, not {LANE_COUNT}")
        # Flat: every lane's cells in place of its footprint
        flat = {key: engine[key] + LANE_COUNT * lane[key] for key in ("cells", "slvt", "cell_area", "physical_area")}
        footprints = engine["lanes"] * sizes.get("pwt_lane", 0.0)
        flat["macro_area"] = engine["macro_area"] - footprints + LANE_COUNT * lane["macro_area"]
        flat_util, _ = utilization(flat, engine_core)
        rows.append(("engine flat", flat, flat_util, engine_area))

    print(f"{'level':12} {'cells':>8} {'SLVT':>7} {'SLVT %':>7} {'cells um2':>10} {'macros um2':>11} "
          f"{'core um2':>10} {'util %':>7}")
    for name, figures, used, area in rows:
        share = 100 * figures["slvt"] / figures["cells"] if figures["cells"] else 0.0
        print(f"{name:12} {figures['cells']:8d} {figures['slvt']:7d} {share:7.1f} {figures['cell_area']:10.1f} "
              f"{figures['macro_area']:11.1f} {area:10.1f} {used:7.1f}")
        if not figures["cells"]:
            failures.append(f"{name}: no cells")
        if share > SLVT_LIMIT:
            failures.append(f"{name}: SLVT is {share:.1f}% of cells, above {SLVT_LIMIT:g}%")
        if used > 100.0:
            failures.append(f"{name}: utilization {used:.1f}% is above the core")

    # The outline was sized for the lane's scan-swapped cells and its macros, taps left out
    if args.lane_floorplan:
        start_core, start_masters = read_def(args.lane_floorplan)
        start = tally(start_masters, sizes, args.lane_floorplan)
        start_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
        start_util = 100 * (start["cell_area"] + start["macro_area"]) / start_area
        print(f"lane starting utilization {start_util:.1f}% (cells and macros of the floorplan over the core)")
        if abs(start_util - LANE_START) > START_TOLERANCE:
            failures.append(f"lane starting utilization {start_util:.1f}%, not {LANE_START:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"cell_mix: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL cell_mix cannot run: {error}")
        sys.exit(1)
