#!/usr/bin/env python3
"""Static drop of the engine's grid with each lane's power drawn along its supply straps.

The engine's share of the static drop (Targets, IR drop shared between the levels) is the
drop from the bumps to the lanes' M6 supply pins and to the engine's own cells. This
check feeds the grid at the plan's bump points, as the sign-off configuration lists them,
and draws each lane's power (the lane's own signed-off figure) through taps along the
lane's M6 supply straps:

- each memory's share of the lane's memory power through the taps over its footprint,
  the share split as the specification's IR figures for the three memory sizes;
- the rest of the lane's power evenly through the taps that lie over no memory.

The engine's own cells draw what the timing session computes for them at the typical
corner from its default activity. Layer resistances are the platform's RC figures at
each layer's minimum width, in ohms a square; M8 and M9, which the platform leaves
without a figure, take M7's.

The limits of both levels and the engine's constraints must give clk the period of
--period, so that a speed grade is judged on its own files.

Writes OUT/report.txt and exits 1 if a rail's drop exceeds the engine's share, or if any
step fails or gives no figure.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

TAP_STEP_UM = 1.35
NETS = ("VDD", "VSS")
STRAP_LAYER = "M6"


class CheckError(Exception):
    pass


def lef_macros(paths):
    """Size and supply pin rectangles of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin in NETS and words[0] == "RECT" and layer == STRAP_LAYER:
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"].setdefault(pin, []).append(box)
    return macros


def def_components(path, masters):
    """Placed components of the given masters: name, master, (x, y) in um, orientation."""
    units = None
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.match(line)
        if match and match.group(2) in masters:
            if units is None:
                raise CheckError(f"{path}: components before UNITS")
            found.append((match.group(1), match.group(2), int(match.group(3)) / units,
                          int(match.group(4)) / units, match.group(5)))
    return found


def place(point, size, origin, orient):
    """A point of a macro in its parent's coordinates, under the DEF orientation."""
    x, y = point
    width, height = size
    transforms = {
        "N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y),
    }
    if orient not in transforms:
        raise CheckError(f"orientation {orient} not handled")
    local_x, local_y = transforms[orient]
    return origin[0] + local_x, origin[1] + local_y


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def lane_taps(lane_lef, memories, lane_mw, memory_mw, memory_weights):
    """Taps along the lane's supply straps, in the lane's coordinates, with their power in watts."""
    footprints = []
    for name, master, x, y, orient in memories:
        width, height = memory_weights[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            raise CheckError(f"memory {name} is rotated ({orient})")
        footprints.append((name, master, (x, y, x + width, y + height)))
    total_weight = sum(memory_weights[master]["weight"] for _, master, _ in footprints)
    taps = {}
    for net in NETS:
        points = []
        for box in lane_lef["pins"].get(net, []):
            y = (box[1] + box[3]) / 2
            steps = max(1, int((box[2] - box[0]) / TAP_STEP_UM))
            for step in range(steps):
                points.append((box[0] + (step + 0.5) * (box[2] - box[0]) / steps, y))
        if not points:
            raise CheckError(f"the lane's LEF has no {STRAP_LAYER} shape on {net}")
        owner = []
        for point in points:
            hit = [name for name, _, box in footprints if inside(point, box)]
            owner.append(hit[0] if hit else None)
        power = [0.0] * len(points)
        for name, master, _ in footprints:
            mine = [index for index, who in enumerate(owner) if who == name]
            if not mine:
                raise CheckError(f"no {net} strap crosses memory {name}")
            share = memory_mw * memory_weights[master]["weight"] / total_weight
            for index in mine:
                power[index] += share / len(mine) * 1e-3
        free = [index for index, who in enumerate(owner) if who is None]
        for index in free:
            power[index] += (lane_mw - memory_mw) / len(free) * 1e-3
        taps[net] = list(zip(points, power))
    return taps


def load_config(path, seen=()):
    """A sign-off configuration with the files it includes, its own settings over theirs."""
    if path in seen:
        raise CheckError(f"{path} includes itself")
    own = tomllib.load(open(path, "rb"))
    included = own.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        merge(merged, load_config(name, seen + (path,)))
    merge(merged, own)
    return merged


def merge(into, other):
    for key, item in other.items():
        if isinstance(item, dict) and isinstance(into.get(key), dict):
            merge(into[key], item)
        else:
            into[key] = item


def limits_period(limits, path):
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", []) if clock.get("name") == "clk"]
    if len(periods) != 1 or periods[0] is None:
        raise CheckError(f"{path}: no single period for clk")
    return periods[0] * 1000


def figure(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        raise CheckError(f"no {what} in the analysis log")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="the engine's routed database")
    parser.add_argument("--engine-def", required=True, help="the engine's DEF, for the lanes' placement")
    parser.add_argument("--lane-def", required=True, help="the lane's final DEF, for its memories' placement")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--memory-lefs", required=True, help="space-separated LEF files of the memories")
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report, for its power")
    parser.add_argument("--config", required=True, help="the engine's sign-off configuration, for the bump points")
    parser.add_argument("--limits", required=True, help="the engine's limits, for its share of the drop")
    parser.add_argument("--lane-limits", required=True, help="the lane's limits, for the memories' IR figures")
    parser.add_argument("--libs", required=True, help="space-separated typical Liberty files")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", type=float, required=True, help="of the core clock clk, in ps")
    parser.add_argument("--rc", required=True, help="the platform's RC figures (setRC.tcl)")
    parser.add_argument("--lane-scale", type=float, default=1.0, help="scales the lane's power (faulty input only)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lines = []
    try:
        limits = tomllib.load(open(args.limits, "rb"))
        lane_limits = tomllib.load(open(args.lane_limits, "rb"))
        for path, content in ((args.limits, limits), (args.lane_limits, lane_limits)):
            period = limits_period(content, path)
            if abs(period - args.period) > 0.01:
                raise CheckError(f"{path} gives clk a period of {period:g} ps, not the {args.period:g} ps asked for")
        report = json.load(open(args.lane_report))
        # A lane whose only open items are on the pending list (verdict OPEN) still has a signed-off power
        verdict = report.get("verdict")
        power_status = report.get("checks", {}).get("power", {}).get("status")
        if verdict not in ("PASS", "OPEN") or power_status != "pass":
            raise CheckError(f"{args.lane_report}: verdict {verdict} and power check {power_status}, "
                             f"not a whole run whose power check passed")
        if verdict == "OPEN":
            lines.append(f"note: the lane's run is OPEN on its pending items; its power check passed")
        figures = report.get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            raise CheckError(f"{args.lane_report}: no power_mw or macro_power_mw")
        lane_mw = figures["power_mw"] * args.lane_scale
        memory_mw = figures["macro_power_mw"] * args.lane_scale
        config = load_config(args.config)
        sources = config.get("power", {}).get("sources", {})
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        memory_ir_mw = lane_limits.get("power", {}).get("macro_mw", {})
        if limit_pct is None:
            raise CheckError(f"{args.limits}: no ir_drop_pct")
        macros = lef_macros([args.lane_lef] + args.memory_lefs.split())
        if "pwt_lane" not in macros:
            raise CheckError(f"{args.lane_lef}: no pwt_lane")
        memory_weights = {}
        for name in macros:
            if name == "pwt_lane" or macros[name]["size"] is None:
                continue
            if name not in memory_ir_mw:
                raise CheckError(f"{args.lane_limits}: no IR figure for {name}")
            memory_weights[name] = {"size": macros[name]["size"], "weight": memory_ir_mw[name]}
        memories = def_components(args.lane_def, set(memory_weights))
        if not memories:
            raise CheckError(f"{args.lane_def}: no memories")
        lanes = def_components(args.engine_def, {"pwt_lane"})
        if len(lanes) != 6:
            raise CheckError(f"{args.engine_def}: {len(lanes)} lanes, not 6")
        local = lane_taps(macros["pwt_lane"], memories, lane_mw, memory_mw, memory_weights)
        size = macros["pwt_lane"]["size"]
        tap_file = os.path.join(args.out, "taps.tcl")
        with open(tap_file, "w") as out:
            out.write("# Generated by scripts/ir_spread.py: lane, net, x, y (um) and power (W) of each tap\n")
            out.write("set ::ir_taps {\n")
            for name, _, x, y, orient in lanes:
                for net in NETS:
                    for point, watts in local[net]:
                        px, py = place(point, size, (x, y), orient)
                        out.write(f"  {{{name} {net} {px:.4f} {py:.4f} {watts:.6e}}}\n")
            out.write("}\n")
        with open(os.path.join(args.out, "ir_taps.lef"), "w") as out:
            out.write("# Generated by scripts/ir_spread.py: one tap master a supply net\n")
            out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
            for net in NETS:
                use = "POWER" if net == "VDD" else "GROUND"
                out.write(f"MACRO IR_TAP_{net}\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;\n"
                          f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                          f"      LAYER {STRAP_LAYER} ;\n        RECT 0 0 0.2 0.2 ;\n    END\n  END {net}\n"
                          f"END IR_TAP_{net}\n")
            out.write("END LIBRARY\n")
        for net in NETS:
            points = sources.get(net)
            if not points:
                raise CheckError(f"{args.config}: no [power] sources for {net}")
            with open(os.path.join(args.out, f"{net}.vsrc"), "w") as out:
                for layer, x, y in points:
                    if layer != "M9":
                        raise CheckError(f"source on {layer}, not M9")
                    out.write(f"{x}, {y}, 2, {0.7 if net == 'VDD' else 0.0}\n")
        lines.append(f"lanes: {len(lanes)}, each {lane_mw:.2f} mW, {memory_mw:.2f} mW of it in "
                     f"{len(memories)} memories; taps a lane: "
                     + ", ".join(f"{net} {len(local[net])}" for net in NETS))
        env = dict(os.environ, IR_ODB=args.odb, IR_TAPS=tap_file, IR_LIBS=args.libs, IR_SDC=args.sdc,
                   IR_RC=args.rc, IR_OUT=args.out)
        tool = os.environ.get("CHECK_PNR", "tools/pnr.sh")
        failed = False
        for net in NETS:
            log_path = os.path.join(args.out, f"{net}.log")
            with open(log_path, "w") as log:
                run = subprocess.run([tool, "scripts/ir_spread.tcl"], env=dict(env, IR_NET=net), stdout=log,
                                     stderr=subprocess.STDOUT, timeout=3600)
            text = open(log_path).read()
            if run.returncode != 0 or "IR_SPREAD DONE" not in text:
                raise CheckError(f"the analysis of {net} did not finish (exit {run.returncode}), see {log_path}")
            period = figure(text, r"IR_SPREAD period_clk ([0-9.eE+-]+)", "period of clk")
            if abs(period - args.period) > 0.01:
                raise CheckError(f"{args.sdc} gives clk a period of {period:g} ps, not the {args.period:g} ps asked for")
            drop_pct = figure(text, r"Percentage drop\s*:\s*([0-9.eE+-]+)", f"drop of {net}")
            drop_v = figure(text, r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)", f"worst drop of {net}")
            drawn = figure(text, r"IR_SPREAD taps_w ([0-9.eE+-]+)", f"tap power of {net}")
            expected = 6 * lane_mw * 1e-3
            if abs(drawn - expected) > 1e-3 * expected:
                raise CheckError(f"{net}: the taps draw {drawn:.6f} W, not the lanes' {expected:.6f} W")
            worst_lane = figure(text, r"IR_SPREAD worst_tap_drop ([0-9.eE+-]+)", f"worst drop at a tap of {net}")
            worst_cell = figure(text, r"IR_SPREAD worst_cell_drop ([0-9.eE+-]+)", f"worst drop at a cell of {net}")
            verdict = "PASS" if drop_pct <= limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{verdict} {net}: drop {drop_pct:.2f}% ({drop_v * 1e3:.1f} mV), limit {limit_pct}%; "
                         f"worst at the lanes' straps {worst_lane * 1e3:.1f} mV, at the engine's cells {worst_cell * 1e3:.1f} mV")
    except (CheckError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        lines.append(f"FAIL {error}")
        failed = True
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
