#!/usr/bin/env python3
"""Compares a level's DEF after a metal-only change with the DEF that it started from.

Components, pins, special nets and every net outside the changed list must be the same, and each
changed net is listed with its pin and wire counts. Exits 1 on any other difference.
"""

import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit(f"def_compare: no {name} section")
    return match.group(1)


def records(body):
    found = {}
    for record in re.split(r"(?<=;)\n", body):
        words = record.split()
        if len(words) >= 2 and words[0] == "-":
            found[words[1]] = words
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="changed nets, as flow/metal_eco.tcl lists them")
    args = parser.parse_args()

    before = open(args.before).read()
    after = open(args.after).read()
    expected = set()
    for line in open(args.changed).read().splitlines():
        words = line.split()
        if words:
            expected.add(words[-1] if len(words) > 1 else words[0])
    failures = []

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        first, second = records(section(before, name)), records(section(after, name))
        differing = sorted(key for key in set(first) | set(second) if first.get(key) != second.get(key))
        if differing:
            failures.append(f"{len(differing)} {name.lower()} differ, first {differing[0]}")
        else:
            print(f"def_compare: {len(first)} {name.lower()} unchanged")
    for name in ("DIEAREA", "ROW"):
        first = re.findall(r"^%s\b.*$" % name, before, re.M)
        if first != re.findall(r"^%s\b.*$" % name, after, re.M):
            failures.append(f"{name} lines differ")

    first, second = records(section(before, "NETS")), records(section(after, "NETS"))
    differing = sorted(key for key in set(first) | set(second) if first.get(key) != second.get(key))
    unexpected = [name for name in differing if name not in expected]
    if unexpected:
        failures.append(f"{len(unexpected)} nets differ that the change does not touch, first {unexpected[0]}")
    for name in differing:
        words = second.get(name, [])
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(words).split("+")[0]))
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d)", " ".join(words))))
        state = "new" if name not in first else ("removed" if name not in second else "changed")
        print(f"def_compare: net {name} {state}, {pins} pins, wires on {' '.join(layers) or 'none'}")
    print(f"def_compare: {len(first)} nets before, {len(second)} after, {len(differing)} differ, "
          f"{len(differing) - len(unexpected)} of them changed by the edits")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
