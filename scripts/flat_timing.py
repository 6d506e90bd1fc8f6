#!/usr/bin/env python3
"""Flat timing and clock figures of the engine with its six lanes, through flat_timing.tcl."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

LANES = ["u_lane_xpos", "u_lane_xneg", "u_lane_ypos", "u_lane_yneg", "u_lane_zpos", "u_lane_zneg"]
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]
TIMING_KEYS = ["unannotated", "unconstrained", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]


class CheckError(Exception):
    pass


def session(args, name, top, netlists, sdc, spef, blocks, libs, clocks):
    """One timing session; returns its figures by name."""
    command = os.environ.get("CHECK_PNR", "")
    if not command:
        raise CheckError("CHECK_PNR is not set, so there is no timing tool to run")
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    for path in netlists + [sdc, spef] + blocks[1::2] + libs:
        if not os.path.exists(path):
            raise CheckError(f"{name}: no file {path}")
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, FLAT_LIBS=" ".join(libs), FLAT_NETLISTS=" ".join(netlists), FLAT_TOP=top,
                       FLAT_SDC=sdc, FLAT_SPEF=spef, FLAT_BLOCKS=" ".join(blocks),
                       FLAT_TREE="1" if args.stage == "final" else "0", FLAT_CLOCKS="1" if clocks else "0",
                       FLAT_RESULT=result, FLAT_REPORTS=folder)
    log = os.path.join(folder, "session.log")
    with open(log, "w") as out:
        process = subprocess.Popen(shlex.split(command) + ["scripts/flat_timing.tcl"], env=environment,
                                   stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"{name}: session ran past {args.timeout} s, see {log}")
    if status != 0 or not os.path.exists(result):
        raise CheckError(f"{name}: session ended with {status}, see {log}")
    figures = {}
    for line in open(result):
        match = re.match(r"^flat_timing (clock \S+ \S+|\w+) (.+)$", line.strip())
        if not match:
            raise CheckError(f"{name}: cannot read '{line.strip()}' in {result}")
        figures[match.group(1)] = match.group(2)
    if "done" not in figures:
        raise CheckError(f"{name}: session stopped before its last figure, see {log}")
    return figures


def corner_files(pattern, corner):
    return pattern.replace("{corner}", CORNERS[corner])


def libraries(args, corner):
    libs = (args.slow_libs if corner == "slow" else args.fast_libs).split()
    if not libs:
        raise CheckError(f"no libraries for the {corner} corner")
    return libs


def flat(args, mode, corner, clocks=False):
    blocks = []
    for lane in LANES:
        blocks += [lane, corner_files(args.block_spef, corner)]
    sdc = args.engine_func_sdc if mode == "func" else args.engine_shift_sdc
    figures = session(args, f"{mode}_{corner}", "pwt_engine", [args.block_netlist, args.top_netlist], sdc,
                      corner_files(args.top_spef, corner), blocks, libraries(args, corner), clocks)
    if mode == "func":
        core_period(args, figures, f"{mode}_{corner}", sdc)
    return figures


def core_period(args, figures, name, sdc):
    """The core clock's period as the timer read it from the constraints, which must be the one asked for."""
    period = float(value(figures, "period_clk", name))
    if abs(period - args.period) > 0.01:
        raise CheckError(f"{name}: {sdc} gives clk a period of {period:g} ps, not the {args.period:g} ps asked for")


def period_of(args, figures, clock, name):
    if clock == "clk":
        return args.period
    return float(value(figures, f"period_{clock}", name))


def value(figures, key, name):
    if key not in figures:
        raise CheckError(f"{name}: no figure {key}")
    return figures[key]


def shown(text):
    return "none" if text == "none" else f"{float(text):.1f}"


def timing(args):
    failures = []
    rows = []
    references = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            figures = flat(args, mode, corner)
            if args.stage == "final":
                for clock in ("clk", "ring_clk"):
                    references.append(f"{name} {clock}: {value(figures, f'reference_{clock}', name)}")
            numbers = {key: float(value(figures, key, name)) for key in TIMING_KEYS}
            for side in ("setup", "hold"):
                if numbers[f"{side}_wns"] < 0:
                    failures.append(f"{name}: {side} slack {numbers[f'{side}_wns']:.1f} ps, "
                                    f"total {numbers[f'{side}_tns']:.1f} ps, see {args.out}/{name}/{side}_paths.txt")
            if numbers["unconstrained"]:
                failures.append(f"{name}: {numbers['unconstrained']:.0f} unconstrained endpoints")
            if numbers["unannotated"]:
                failures.append(f"{name}: {numbers['unannotated']:.0f} loaded drivers without parasitics, "
                                f"see {args.out}/{name}/unannotated.txt")
            rows.append([mode, corner, numbers["setup_wns"], numbers["setup_tns"], numbers["hold_wns"],
                         numbers["hold_tns"], value(figures, "setup_boundary", name),
                         value(figures, "hold_boundary", name)])
    print(f"{'mode':6} {'corner':6} {'setup':>9} {'tns':>10} {'hold':>9} {'tns':>10} "
          f"{'lane setup':>10} {'lane hold':>9}")
    for mode, corner, setup, setup_total, hold, hold_total, boundary_setup, boundary_hold in rows:
        print(f"{mode:6} {corner:6} {setup:9.1f} {setup_total:10.1f} {hold:9.1f} {hold_total:10.1f} "
              f"{shown(boundary_setup):>10} {shown(boundary_hold):>9}")
    for line in references:
        print(f"port budgets from {line}")
    return failures


def clocks(args):
    """Latency and skew of the lane alone, then of the engine's registers, each lane and all of them flat."""
    failures = []
    if args.stage != "final":
        failures.append("clocks are ideal before the clock tree is built, so these latencies and skews mean nothing")
    lines = []
    order = ["pwt_lane", "pwt_engine"] + LANES + ["all"]
    for corner in CORNERS:
        lane = session(args, f"lane_{corner}", "pwt_lane", [args.block_netlist], args.lane_func_sdc,
                       corner_files(args.block_spef, corner), [], libraries(args, corner), True)
        core_period(args, lane, f"lane_{corner}", args.lane_func_sdc)
        engine = flat(args, "func", corner, clocks=True)
        for name, figures in ((f"lane_{corner}", lane), (f"func_{corner}", engine)):
            untreed = int(value(figures, "clock_untreed", name))
            if untreed and args.stage == "final":
                failures.append(f"{name}: registers clocked straight from a clock port, with no tree: {untreed}")
            keys = [key for key in figures if key.startswith("clock ")]
            keys.sort(key=lambda key: (order.index(key.split()[1]) if key.split()[1] in order else len(order), key))
            for key in keys:
                _, group, clock = key.split()
                count, _, low, mean, high = (float(number) for number in figures[key].split())
                spread = high - low
                alone = name.startswith("lane")
                level = "lane alone" if alone else group
                lines.append(f"{corner:5} {level:12} {clock:9} {int(count):7} {low:8.1f} {mean:8.1f} {high:8.1f} "
                             f"{spread:7.1f}")
                if args.stage != "final":
                    continue
                period = period_of(args, figures, clock, name)
                skew_pct = args.flat_skew_pct if group == "all" else args.skew_pct
                latency_pct = args.latency_pct if alone else args.flat_latency_pct
                if spread > skew_pct / 100 * period:
                    failures.append(f"{name}: {clock} skew {spread:.1f} ps over {level}, above "
                                    f"{skew_pct:g}% of {period:g} ps")
                if high > latency_pct / 100 * period:
                    failures.append(f"{name}: {clock} latency up to {high:.1f} ps over {level}, above "
                                    f"{latency_pct:g}% of {period:g} ps")
    print(f"{'corner':5} {'registers of':12} {'clock':9} {'count':>7} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7}")
    for line in lines:
        print(line)
    print(f"limits of clk at {args.period:g} ps: skew {args.skew_pct / 100 * args.period:.1f} ps within a level, "
          f"{args.flat_skew_pct / 100 * args.period:.1f} ps over all registers; latency "
          f"{args.latency_pct / 100 * args.period:.1f} ps in the lane alone, {args.flat_latency_pct / 100 * args.period:.1f} ps "
          f"in the engine")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for SS or FF")
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--slow-libs", default="")
    parser.add_argument("--fast-libs", default="")
    parser.add_argument("--stage", choices=["final", "placed"], default="final")
    parser.add_argument("--period", type=float, required=True, help="of the core clock clk, in ps")
    parser.add_argument("--engine-func-sdc", required=True)
    parser.add_argument("--engine-shift-sdc", required=True)
    parser.add_argument("--lane-func-sdc", required=True)
    parser.add_argument("--skew-pct", type=float, default=5.0, help="within a level, in % of the period")
    parser.add_argument("--flat-skew-pct", type=float, default=10.0, help="over all registers of the engine")
    parser.add_argument("--latency-pct", type=float, default=30.0, help="of the lane alone")
    parser.add_argument("--flat-latency-pct", type=float, default=60.0, help="in the engine, lanes included")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.period <= 0:
        raise CheckError(f"a period of {args.period:g} ps")
    os.makedirs(args.out, exist_ok=True)

    failures = timing(args) if args.check == "timing" else clocks(args)
    for failure in failures:
        print(f"FAIL {failure}")
    source = "final netlists and extracted parasitics" if args.stage == "final" else \
        "placed netlists with estimated parasitics and ideal clocks"
    print(f"flat_timing {args.check} on {source}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL flat_timing cannot run: {error}")
        sys.exit(1)
