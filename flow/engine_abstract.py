#!/usr/bin/env python3
"""Open the reserved M6 groups in the engine's abstract, so that the chip's buses can cross it."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the engine's abstract, rewritten in place")
    parser.add_argument("--plan", required=True, help="the engine's floorplan summary")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    width, height = plan["die"][2], plan["die"][3]
    bands = sorted({(round(box[1], 3), round(box[3], 3)) for box in plan["reserved"]})
    if not bands:
        sys.exit(f"engine_abstract: {args.plan} holds no reserved groups")

    # The abstract writer blocks every occupied layer over the whole outline
    text = open(args.lef).read()
    block = re.search(r"(    LAYER M6 ;\n)(\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;\n)", text)
    if not block:
        sys.exit(f"engine_abstract: no M6 obstruction in {args.lef}")
    box = [float(value) for value in block.group(3, 4, 5, 6)]
    if abs(box[0]) > 1e-3 or abs(box[1]) > 1e-3 or abs(box[2] - width) > 1e-3 or abs(box[3] - height) > 1e-3:
        sys.exit(f"engine_abstract: the M6 obstruction {box} is not the outline {width} x {height}")

    # M6 stays blocked between the groups only
    rects = []
    low = 0.0
    for band_low, band_high in bands:
        if band_low > low:
            rects.append((low, band_low))
        low = max(low, band_high)
    if low < height:
        rects.append((low, height))
    lines = "".join(f"     RECT  0 {y0:.3f} {width:.3f} {y1:.3f} ;\n" for y0, y1 in rects)
    text = text[:block.start(2)] + lines + text[block.end(2):]
    open(args.lef, "w").write(text)
    print(f"engine_abstract: M6 open in {len(bands)} reserved groups across {width:.3f} um")


if __name__ == "__main__":
    main()
