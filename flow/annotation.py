#!/usr/bin/env python3
"""Fails a timing view whose session left a loaded net without the extraction's parasitics.

Reads the parasitic annotation report in the view's log and the routed DEF. A driver without
parasitics may stand only on a net with no load, such as a spare gate's output or an unread port.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    text = open(args.log, errors="replace").read()
    whole = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.", text, re.M)
    if not whole or not partial:
        print(f"FAIL annotation: {args.log} has no parasitic annotation report")
        return 1
    drivers = whole.group(2).split()
    if int(whole.group(1)) != len(drivers):
        print(f"FAIL annotation: {args.log} counts {whole.group(1)} unannotated drivers and lists {len(drivers)}")
        return 1
    if int(partial.group(1)):
        print(f"FAIL annotation: {partial.group(1)} drivers in {args.log} are partly without parasitics")
        return 1

    # Connections of every net in the DEF, by its driver's pin
    design = open(args.def_path).read()
    placed = set(re.findall(r"^\s*-\s+(\S+)\s+\S+", re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", design,
                                                              re.S | re.M).group(1), re.M))
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", design, re.S | re.M).group(1)
    connections = {}
    for record in re.split(r";\s*\n", body):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        for component, pin in pins:
            key = pin if component == "PIN" else f"{component}/{pin}"
            connections[key] = len(pins)

    # A pin on no net is unloaded if its cell is in the DEF; any other name was not matched
    loaded = [driver for driver in drivers
              if connections.get(driver, 0) > 1 or (driver not in connections and driver.rsplit("/", 1)[0] not in placed)]
    if loaded:
        print(f"FAIL annotation: {len(loaded)} drivers without parasitics have loads or are not in the DEF: "
              + " ".join(loaded[:10]))
        return 1
    print(f"annotation: {len(drivers)} drivers without parasitics, each on a net without a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
