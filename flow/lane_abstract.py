#!/usr/bin/env python3
"""LEF abstract of the placed lane: its pins on the spine edge, its M6 supply straps as pins,
and obstructions over everything else, the reserved M6 tracks among them."""

import argparse
import re

PIN_CLEARANCE = 0.6


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = []
    body = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for record in re.split(r";\s*\n", body):
        if "- " not in record or "+ SPECIAL" in record or "USE POWER" in record or "USE GROUND" in record:
            continue
        name = record.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", record).group(1)
        use = re.search(r"\+ USE (\w+)", record)
        layer = re.search(r"\+ LAYER (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        place = re.search(r"\+ (?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        lx0, ly0, lx1, ly1 = (int(v) for v in layer.groups()[1:])
        px, py = (int(v) for v in place.groups())
        box = ((px + lx0) / units, (py + ly0) / units, (px + lx1) / units, (py + ly1) / units)
        pins.append((name, direction, use.group(1) if use else "SIGNAL", layer.group(1), box))
    straps = {"VDD": [], "VSS": []}
    body = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for record in re.split(r";\s*\n", body):
        words = record.split()
        if len(words) < 2 or words[1] not in straps:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M6\s+(\d+)\s+\+\s+SHAPE STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", record):
            width, x0, y0, x1, y1 = match.groups()
            x1 = int(x0) if x1 == "*" else int(x1)
            y1 = int(y0) if y1 == "*" else int(y1)
            if int(y0) != y1:
                continue
            half = int(width) / 2
            straps[words[1]].append((min(int(x0), x1) / units, (int(y0) - half) / units, max(int(x0), x1) / units, (int(y0) + half) / units))
    reserved = []
    body = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for record in re.findall(r"- LAYER M6 RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body.group(1) if body else ""):
        reserved.append(tuple(int(v) / units for v in record))
    return die, pins, straps, reserved


def rect(box):
    return "RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef")
    parser.add_argument("--name", default="pwt_lane")
    args = parser.parse_args()

    die, pins, straps, reserved = read_def(args.def_path)
    x0, y0, width, height = die
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {args.name}", "  CLASS BLOCK ;", f"  FOREIGN {args.name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for name, direction, use, layer, box in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        {rect(box)}", "    END", f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for box in straps[net]:
            lines += ["    PORT", "      LAYER M6 ;", f"        {rect(box)}", "    END"]
        lines.append(f"  END {net}")

    # M1 to M4 are the lane's own; M5 leaves a strip at the spine edge for the pins;
    # M6 is blocked between the supply straps, which covers the reserved track groups too
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      {rect((0, 0, width, height))}"]
    lines += ["    LAYER M5 ;", f"      {rect((0, PIN_CLEARANCE, width, height))}"]
    lines.append("    LAYER M6 ;")
    for box in reserved:
        lines.append(f"      {rect(box)}")
    all_straps = [b for net in straps for b in straps[net]]
    left = min((b[0] for b in all_straps), default=width)
    right = max((b[2] for b in all_straps), default=0.0)
    lines.append(f"      {rect((0, 0, left, height))}")
    lines.append(f"      {rect((right, 0, width, height))}")
    low = 0.0
    for bottom, top in sorted((b[1], b[3]) for b in all_straps):
        if bottom > low:
            lines.append(f"      {rect((left, low, right, bottom))}")
        low = max(low, top)
    if low < height:
        lines.append(f"      {rect((left, low, right, height))}")
    lines += ["  END", f"END {args.name}", "", "END LIBRARY", ""]
    with open(args.lef, "w") as out:
        out.write("\n".join(lines))
    print(f"lane_abstract: {args.name} {width:.3f} x {height:.3f} um, {len(pins)} pins, "
          f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps")


if __name__ == "__main__":
    main()
