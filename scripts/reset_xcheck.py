#!/usr/bin/env python3
"""Four-state reset simulation of the engine: no control output may be unknown after reset."""

import argparse
import glob
import json
import os
import re
import sys

from gate_sim import MEMORY_MODELS, NetlistError, cell_wrappers, kit_models, masters, read_netlist, run_simulator

BENCH = "tb/pwt_reset_xcheck_tb.sv"
TOP = "pwt_reset_xcheck_tb"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", action="append", help="gate netlist of the engine, then of the lane")
    source.add_argument("--rtl", action="store_true", help="the RTL of designs/pwt_engine.json instead")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    models = kit_models()
    wrappers = os.path.join(args.out, "cells.v")
    if args.rtl:
        design = json.load(open("designs/pwt_engine.json"))["files"]
        cells = set()
        for path in design:
            cells.update(re.findall(r"\b\w+_ASAP7_75t_S?L\b", open(path).read()))
        cell_wrappers(cells, models, wrappers)
        files = models + [wrappers] + design
    else:
        modules = {}
        for path in args.netlist:
            if not os.path.exists(path):
                raise NetlistError(f"no netlist {path}")
            read_netlist(path, modules)
        for name in ("pwt_engine", "pwt_lane"):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        cell_wrappers(masters(modules), models, wrappers)
        files = models + [wrappers] + list(reversed(args.netlist))
    files += sorted(glob.glob(MEMORY_MODELS)) + [BENCH]
    for path in files:
        if not os.path.exists(path):
            raise NetlistError(f"no file {path}")

    log = os.path.join(args.out, "sim.log")
    status, output = run_simulator(files, TOP, args.out, log, args.timeout)
    unknown = re.findall(r"^XCHECK (.*)$", output, re.M)
    summary = re.search(r"^reset_xcheck: (\d+) core edges, (\d+) ring edges, unknown outputs (\d+).*$", output, re.M)

    failures = list(unknown)
    if not summary:
        failures.append(f"the simulation ended with {status} before its summary, see {log}")
    elif status != 0 and not unknown:
        failures.append(f"the simulation ended with {status}, see {log}")
    elif int(summary.group(3)) != len(unknown):
        failures.append(f"unknown outputs {summary.group(3)}, of which {len(unknown)} named")
    for failure in failures:
        print(f"FAIL {failure}")
    what = "RTL" if args.rtl else " ".join(args.netlist)
    print(f"reset_xcheck on {what}: " + (summary.group(0).split(": ", 1)[1] if summary else "no summary")
          + f"; {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset_xcheck cannot run: {error}")
        sys.exit(1)
