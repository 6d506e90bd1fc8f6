#!/usr/bin/env python3
"""Table of the banks' read-add-write loops: memory clock to output, cells and wires apart."""

import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s+(?:[\d.-]+\s+)*([\d.-]+)\s+([\d.-]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")


def loops(text):
    """Per path: start and end memory, memory clock to output, cell and wire delay, slack."""
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        data = block.split("data arrival time")[0]
        points = [m.groups() for m in map(PIN_LINE.match, data.splitlines()) if m]
        slack = re.search(r"([-\d.]+)\s+slack", block)
        if len(points) < 3 or not slack:
            raise SystemExit(f"bank_loops: cannot read the path from {start}")
        # After the memory's clock pin the points alternate: an output (cell arc) and an input (wire arc)
        memory = float(points[1][0])
        cells = sum(float(p[0]) for p in points[3::2])
        wires = sum(float(p[0]) for p in points[2::2])
        found.append((start, points[-1][2], memory, cells, wires, float(slack.group(1))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    rows = loops(open(args.report).read())
    if len(rows) != 4:
        sys.exit(f"bank_loops: {len(rows)} loops in {args.report}, not 4")
    print(f"{'loop':<24} {'endpoint':<40} {'memory':>7} {'cells':>7} {'wires':>7} {'slack':>7}")
    for start, end, memory, cells, wires, slack in rows:
        print(f"{start:<24} {end:<40} {memory:7.1f} {cells:7.1f} {wires:7.1f} {slack:7.1f}")


if __name__ == "__main__":
    main()
