#!/usr/bin/env python3
"""Insertion delay of a hardened block's clock pin, from its timing view."""

import argparse
import re


def table(text, name):
    match = re.search(r"lu_table_template\(%s\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)" % re.escape(name), text)
    return [float(v) for v in match.group(1).split(",")]


def interpolate(xs, ys, x):
    for (x0, y0), (x1, y1) in zip(zip(xs, ys), zip(xs[1:], ys[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return ys[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--slew", type=float, default=25.0, help="clock slew at the pin, ps")
    args = parser.parse_args()

    text = open(args.lib).read()
    start = text.find('pin("%s")' % args.pin)
    if start < 0:
        raise SystemExit(f"clock_path: no pin {args.pin} in {args.lib}")
    body = text[start:text.find("\n    pin(", start + 1)]
    delays = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)" % kind, body)
        if not match:
            raise SystemExit(f"clock_path: no {kind} rise table on {args.pin} in {args.lib}")
        values = [float(v) for v in match.group(2).split(",")]
        delays[kind] = interpolate(table(text, match.group(1)), values, args.slew)

    # The block's registers sit between its earliest and latest clock tree paths
    print(f"{(delays['min_clock_tree_path'] + delays['max_clock_tree_path']) / 2:.1f}")


if __name__ == "__main__":
    main()
