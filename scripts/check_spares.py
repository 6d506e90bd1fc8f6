#!/usr/bin/env python3
"""Spare cells and revision-ID ties of a revision's final layout against the base layout of its level.

Every spare and every revision-ID tie of the base must still be there, with the same cell, place and
orientation. A revision may use spares (their pins then join other nets) but never lose one.

Usage: check_spares.py --base build/pwt_lane/final.def --revision build/eco/eco1/pwt_lane/final.def
Prints one line for each failure and exits 1 if there is any.
"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")


def components(text):
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise SystemExit("check_spares: no COMPONENTS section")
    found = {}
    for record in re.split(r";\s*\n", body.group(1)):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if not (SPARE.match(name) or ("u_revision" in name and master.startswith("TIE"))):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if not place:
            raise SystemExit(f"check_spares: {name} has no place")
        found[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    return found


def net_pins(text):
    """Pins of each component that are on a net other than its island's tie nets."""
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        raise SystemExit("check_spares: no NETS section")
    used = {}
    for record in re.split(r";\s*\n", body.group(1)):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        island_net = re.match(r"^spare_\d+_(low|high)$", net)
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record):
            if SPARE.match(component) and not island_net and not (pin in ("CLK", "SE", "SI", "QN")):
                used.setdefault(component, []).append(f"{pin} on {net}")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    revision_text = open(args.revision).read()
    base = components(base_text)
    revision = components(revision_text)
    failures = []

    spares = [name for name in base if SPARE.match(name)]
    ties = [name for name in base if not SPARE.match(name)]
    if not spares:
        failures.append(f"the base {args.base} has no spare cells")
    for name, (master, x, y, orientation) in sorted(base.items()):
        if name not in revision:
            failures.append(f"{name} ({master}) is missing")
            continue
        other = revision[name]
        if other[0] != master:
            failures.append(f"{name} is {other[0]}, not {master}")
        if other[1:] != (x, y, orientation):
            failures.append(f"{name} moved from {x} {y} {orientation} to {other[1]} {other[2]} {other[3]}")
    added = sorted(set(revision) - set(base))
    if added:
        failures.append(f"{len(added)} spares or revision ties not in the base, first {added[0]}")

    used = net_pins(revision_text)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_spares {args.revision}: {len(failures)} failures; {len(spares)} spare cells and {len(ties)} "
          f"revision-ID ties of the base compared, {len(used)} spares in use"
          + (": " + ", ".join(f"{name} ({'; '.join(pins)})" for name, pins in sorted(used.items())) if used else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
