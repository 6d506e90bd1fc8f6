#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py --level pwt_lane --def build/pwt_lane/place.def [--settings flow/settings/pwt_lane.mk]
A speed grade's settings follow the base's in a second --settings, and override them.
Prints one line for each failure and exits 1 if there is any.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_data import M6_OFFSET, M6_PERIOD_TRACKS, M6_PITCH, M6_RESERVED_TRACKS  # noqa: E402

TOLERANCE = 0.01

# Every logic cell should have spares within this distance
SPARE_REACH = 30.0

# Targets of the lane
LANE = {
    "aspect": 1.5,
    "utilization": (0.44, 0.60),
    "pin_edge": "south",
    "pin_layers": {"M5"},
    "top_layer": 6,
    "chains": 4,
    "groups": ("bc_", None, "lc_"),
    "pairs": [("u_conv0", "u_conv1"), ("u_factor0", "u_factor1"), ("u_factor2", "u_factor3")],
    "pair_channel": {"fakeram_256x64": 10.0},
    # Bank columns, west and east: the west column turns its pins to the logic, the east one to the channel
    "columns": [("u_bank0", "u_bank2"), ("u_bank1", "u_bank3")],
    "column_channel": 16.0,
    "halo": 1.0,
}

# Targets of the engine
ENGINE = {
    "aspect": None,
    "utilization": (0.60, 0.95),
    "pin_layers": {"M4", "M5", "M6", "M7"},
    "top_layer": 7,
    "chains": 5,
    "lane_rows": (("u_lane_xpos", "u_lane_ypos", "u_lane_zpos"), ("u_lane_xneg", "u_lane_yneg", "u_lane_zneg")),
    "lane_channel": 12.0,
    "halo": 0.0,
}

LAYER_LEVEL = {f"M{n}": n for n in range(1, 10)}
STANDARD_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.nets = {}
        self.routed_layers = set()
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                            text, re.M):
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count) * int(step)) / self.units))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def _records(self, body):
        return [record.strip() for record in re.split(r";\s*\n", body) if record.strip().startswith("-")]

    def _components(self, body):
        for record in self._records(body):
            words = record.split()
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
            if place:
                status, x, y, orientation = place.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orientation, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")

    def _pins(self, body):
        for record in self._records(body):
            name = record.split()[1]
            if "+ USE POWER" in record or "+ USE GROUND" in record or "+ SPECIAL" in record:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            if not layer or not place:
                self.pins[name] = None
                continue
            self.pins[name] = (layer.group(1), int(place.group(2)) / self.units, int(place.group(3)) / self.units)

    def _blockages(self, body):
        for record in self._records(body):
            layer = re.search(r"-\s+LAYER\s+(\w+)", record)
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                box = tuple(int(v) / self.units for v in rect.groups())
                self.blockages.append((layer.group(1) if layer else "PLACEMENT", box))

    def _special(self, body):
        for record in self._records(body):
            net = record.split()[1]
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", record):
                layer, width, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = int(width) / 2
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                self.special.append((net, layer, tuple(v / self.units for v in box)))

    def _nets(self, body):
        for record in self._records(body):
            words = record.split()
            name = words[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", record):
                self.routed_layers.add(layer)


def lef_macros():
    sizes = {}
    classes = {}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "*.lef"))) + sorted(glob.glob("build/*/views/*.lef"))
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def footprint(component, sizes):
    master, x, y, orientation, _ = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b, margin=0.0):
    return a[0] < b[2] + margin - 1e-6 and b[0] < a[2] + margin - 1e-6 and a[1] < b[3] + margin - 1e-6 and b[1] < a[3] + margin - 1e-6


def read_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"check_floorplan: no settings file {path}")
        for line in open(path).read().replace("\\\n", " ").splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*:?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def find(components, pattern):
    return [name for name in components if re.search(r"(^|[./])%s([./]|$)" % pattern, name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["pwt_lane", "pwt_engine"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", default=[])
    args = parser.parse_args()

    targets = LANE if args.level == "pwt_lane" else ENGINE
    if not os.path.exists(args.def_path):
        raise SystemExit(f"check_floorplan: no DEF {args.def_path}")
    layout = Def(args.def_path)
    sizes, classes = lef_macros()
    settings = read_settings(args.settings)
    failures = []
    notes = []

    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    macros = {name: c for name, c in layout.components.items() if classes.get(c[0]) == "BLOCK"}
    cells = {name: c for name, c in layout.components.items() if name not in macros}

    # Placement status and outline
    unplaced = [name for name, c in layout.components.items() if c[1] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
    if targets["aspect"] and abs(width / height - targets["aspect"]) > TOLERANCE * targets["aspect"]:
        failures.append(f"outline {width:.2f} x {height:.2f} um is not 3:2")

    # Utilization: cells, taps and macros over the core, which the rows span
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout.components.values() if c[0] in sizes)
    margin = float(settings.get("LANE_CORE_MARGIN", 1.08)) if args.level == "pwt_lane" else 0.0
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    low, high = targets["utilization"]
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1%} outside {low:.0%} to {high:.0%}")
    notes.append(f"utilization {utilization:.1%}")
    if args.level == "pwt_lane" and settings.get("LANE_UTILIZATION") not in (None, "0.46"):
        failures.append(f"starting utilization set to {settings['LANE_UTILIZATION']}, not 0.46")

    # Macros: fixed, on the grid, inside the die, apart
    for name, c in macros.items():
        if c[4] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"macro {name} is {c[4]}, not fixed")
        if c[1] is None:
            continue
        if abs(c[1] * 1000 - round(c[1] * 1000)) > 1e-6 or abs(c[2] * 1000 - round(c[2] * 1000)) > 1e-6:
            failures.append(f"macro {name} is off the manufacturing grid")
        box = footprint(c, sizes)
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            failures.append(f"macro {name} reaches outside the die")
    placed_macros = [(n, footprint(c, sizes)) for n, c in macros.items() if c[1] is not None]
    for index, (name, box) in enumerate(placed_macros):
        for other, other_box in placed_macros[index + 1:]:
            if overlap(box, other_box):
                failures.append(f"macros {name} and {other} overlap")

    # Keep-outs: halos round macros and the pin channels of facing pairs
    keepouts = [(n, b) for n, b in placed_macros]
    if args.level == "pwt_lane":
        for west, east in targets["pairs"]:
            found_west, found_east = find(macros, west), find(macros, east)
            if len(found_west) != 1 or len(found_east) != 1:
                failures.append(f"pair {west} and {east} not found")
                continue
            mw, me = macros[found_west[0]], macros[found_east[0]]
            # Pins lie on the west edge of an unmirrored macro: the west one of a pair is mirrored
            if mw[3] != "FN" or me[3] != "N":
                failures.append(f"pair {west} ({mw[3]}) and {east} ({me[3]}) do not face each other (FN, N)")
            bw, be = footprint(mw, sizes), footprint(me, sizes)
            channel = be[0] - bw[2]
            wanted = targets["pair_channel"][mw[0]]
            if abs(channel - wanted) > 0.6:
                failures.append(f"channel between {west} and {east} is {channel:.2f} um, not {wanted} um")
            keepouts.append((f"channel {west}-{east}", (bw[2], min(bw[1], be[1]), be[0], max(bw[3], be[3]))))
        for west, east in targets["columns"]:
            found_west, found_east = find(macros, west), find(macros, east)
            if len(found_west) != 1 or len(found_east) != 1:
                failures.append(f"bank column pair {west} and {east} not found")
                continue
            mw, me = macros[found_west[0]], macros[found_east[0]]
            if mw[3] != "N" or me[3] != "N":
                failures.append(f"banks {west} ({mw[3]}) and {east} ({me[3]}) do not turn their pins west (N, N)")
            bw, be = footprint(mw, sizes), footprint(me, sizes)
            channel = be[0] - bw[2]
            if abs(channel - targets["column_channel"]) > 0.6:
                failures.append(f"channel between {west} and {east} is {channel:.2f} um, not {targets['column_channel']} um")
            keepouts.append((f"channel {west}-{east}", (bw[2], min(bw[1], be[1]), be[0], max(bw[3], be[3]))))
        stage = find(macros, "u_stage")
        band_bottom = min((b[1] for n, b in placed_macros if macros[n][0] == "fakeram_256x64"), default=None)
        if len(stage) != 1 or band_bottom is None:
            failures.append("staging memory or macro band not found")
        elif footprint(macros[stage[0]], sizes)[3] > band_bottom:
            failures.append("staging memory is not below the macro band")
        if band_bottom is not None and band_bottom + sizes["fakeram_256x64"][1] < y1 - 2.0:
            failures.append("macro band does not sit on the north edge")
    # A cell's centre counts, so that a placement not yet legal is judged too
    halo = targets["halo"] / 2
    intruders = 0
    for name, c in cells.items():
        if c[1] is None or c[0] not in sizes:
            continue
        box = footprint(c, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) * 2
        for keepout, area_box in keepouts:
            margin = halo if not keepout.startswith("channel") else 0.0
            if overlap(centre, area_box, margin):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"cell {name} lies in the keep-out of {keepout}")
                break
    if intruders > 5:
        failures.append(f"{intruders - 5} more cells in keep-outs")

    # Pins: on the spine edge and in their groups
    signal_pins = {n: p for n, p in layout.pins.items() if n not in ("VDD", "VSS")}
    unplaced_pins = [n for n, p in signal_pins.items() if p is None]
    if unplaced_pins:
        failures.append(f"{len(unplaced_pins)} pins unplaced, first {unplaced_pins[0]}")
    for name, pin in signal_pins.items():
        if pin is None:
            continue
        layer, px, py = pin
        if layer not in targets["pin_layers"]:
            failures.append(f"pin {name} on {layer}")
        if args.level == "pwt_lane" and abs(py - y0) > 0.5:
            failures.append(f"pin {name} is not on the south edge")
    if args.level == "pwt_lane":
        west = [p[1] for n, p in signal_pins.items() if p and n.startswith("bc_")]
        east = [p[1] for n, p in signal_pins.items() if p and n.startswith("lc_")]
        middle = [p[1] for n, p in signal_pins.items() if p and not n.startswith(("bc_", "lc_"))]
        if west and middle and east and not (max(west) < min(middle) and max(middle) < min(east)):
            failures.append("pin groups are not broadcast, register bus and test, contribution from west to east")

    # Lanes of the engine: two rows of three, port edges facing the spine, narrow channels
    if args.level == "pwt_engine":
        rows = []
        for row in targets["lane_rows"]:
            found = []
            for lane in row:
                names = find(macros, lane)
                if len(names) != 1:
                    failures.append(f"lane {lane} not found")
                    break
                found.append(macros[names[0]])
            rows.append(found)
        if all(len(row) == 3 for row in rows):
            upper, lower = rows
            if any(c[3] != "N" for c in upper) or any(c[3] != "FS" for c in lower):
                failures.append("upper lanes must be unmirrored (N) and lower lanes mirrored about x (FS)")
            for row in rows:
                boxes = sorted(footprint(c, sizes) for c in row)
                for left, right in zip(boxes, boxes[1:]):
                    if right[0] - left[2] > targets["lane_channel"] + 1e-6:
                        failures.append(f"channel of {right[0] - left[2]:.2f} um between lanes of a row")
                if len({round(b[1], 3) for b in boxes}) != 1:
                    failures.append("lanes of a row are not level")
            if min(footprint(c, sizes)[1] for c in upper) < max(footprint(c, sizes)[3] for c in lower):
                failures.append("upper row overlaps lower row")
            if layout.rows:
                row_height = sizes["TAPCELL_ASAP7_75t_L"][1]
                core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
                        max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + row_height)
                for c in upper + lower:
                    box = footprint(c, sizes)
                    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                        failures.append(f"a lane at {box[0]:.3f} {box[1]:.3f} reaches {max(box[3] - core[3], core[1] - box[1]):.3f} um "
                                        "outside the core")

    # Routing layers
    top = targets["top_layer"]
    for layer in layout.routed_layers:
        if LAYER_LEVEL.get(layer, 0) > top:
            failures.append(f"signal wiring on {layer}, above M{top}")
    for net, layer, _ in layout.special:
        if args.level == "pwt_lane" and LAYER_LEVEL.get(layer, 0) > top:
            failures.append(f"supply {net} on {layer}, above M{top}")
            break
    key = "LANE_TOP_LAYER" if args.level == "pwt_lane" else "ENGINE_TOP_LAYER"
    if key in settings and settings[key] != f"M{top}":
        failures.append(f"flow routes up to {settings[key]}, not M{top}")

    # M6 reservation: in every period a group of a third of the tracks is blocked across the whole level,
    # and no supply wire uses it
    reserved = [b for layer, b in layout.blockages if layer == "M6"]
    if args.level == "pwt_lane":
        period = M6_PERIOD_TRACKS * M6_PITCH
        start = 0
        while M6_OFFSET + start * M6_PITCH < y1:
            low_track = M6_OFFSET + start * M6_PITCH
            high_track = min(M6_OFFSET + (start + M6_RESERVED_TRACKS - 1) * M6_PITCH, y1 - M6_PITCH / 2)
            covered = [b for b in reserved if b[1] <= low_track - M6_PITCH / 4 + 1e-6 and b[3] >= high_track + M6_PITCH / 4 - 1e-6
                       and b[0] <= x0 + 1e-6 and b[2] >= x1 - 1e-6]
            if not covered:
                failures.append(f"M6 tracks from {low_track:.3f} um not reserved across the lane")
            start += M6_PERIOD_TRACKS
        share = sum((b[3] - b[1]) * (b[2] - b[0]) for b in reserved) / (width * height)
        if abs(share - M6_RESERVED_TRACKS / M6_PERIOD_TRACKS) > 0.03:
            failures.append(f"reserved M6 share is {share:.1%}, not a third")
        notes.append(f"M6 reserved {share:.1%} in {len(reserved)} groups of {period:.2f} um periods")
    for net, layer, box in layout.special:
        if layer == "M6" and any(overlap(box, r) for r in reserved):
            failures.append(f"{net} strap on M6 at y {box[1]:.3f} um crosses the reserved tracks")
            break

    # Spare islands: the island's mix, about 1% of the logic cells, none in a keep-out, and every
    # logic cell near one. At the engine the channels between the lanes are keep-outs.
    kit = read_settings([os.path.join(os.path.dirname(args.settings[0]) if args.settings else "flow/settings", "kit.mk")])
    mix = sorted(kit.get("SPARE_ISLAND", "").split())
    islands = {}
    for name, c in cells.items():
        match = re.match(r"^spare_(\d+)_", name)
        if match:
            islands.setdefault(match.group(1), []).append((name, c))
    spare_count = sum(len(members) for members in islands.values())
    logic = {n: c for n, c in cells.items() if c[1] is not None and not c[0].startswith(STANDARD_PREFIXES)
             and not n.startswith("spare_") and c[0] in sizes}
    island_keepouts = list(keepouts)
    if args.level == "pwt_engine" and all(len(row) == 3 for row in rows):
        spine = (max(footprint(c, sizes)[3] for c in lower), min(footprint(c, sizes)[1] for c in upper))
        columns = sorted(footprint(c, sizes) for c in upper)
        gaps = [(x0, columns[0][0])] + [(a[2], b[0]) for a, b in zip(columns, columns[1:])] + [(columns[-1][2], x1)]
        for left, right in gaps:
            island_keepouts.append(("channel below the spine", (left, y0, right, spine[0])))
            island_keepouts.append(("channel above the spine", (left, spine[1], right, y1)))
    if not islands:
        failures.append("no spare islands")
    else:
        centres = {}
        for island, members in sorted(islands.items()):
            masters = sorted(c[0] for _, c in members)
            if mix and masters != mix:
                failures.append(f"island spare_{island} holds {len(masters)} cells, not the island mix of {len(mix)}")
            boxes = [footprint(c, sizes) for _, c in members if c[1] is not None]
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            centres[island] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for keepout, area_box in island_keepouts:
                if overlap(box, area_box):
                    failures.append(f"island spare_{island} lies in the keep-out of {keepout}")
                    break
        share = spare_count / max(1, len(logic) + spare_count)
        if not 0.007 <= share <= 0.015:
            failures.append(f"{spare_count} spare cells are {share:.2%} of the cells, not about 1%")
        farthest, channel_farthest, far_cells = 0.0, 0.0, 0
        for name, c in logic.items():
            box = footprint(c, sizes)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values())
            if args.level == "pwt_engine" and any(overlap((x, y, x, y), b) for k, b in island_keepouts if k.startswith("channel")):
                channel_farthest = max(channel_farthest, nearest)
                continue
            farthest = max(farthest, nearest)
            if nearest > SPARE_REACH:
                far_cells += 1
        if far_cells:
            failures.append(f"{far_cells} logic cells lie more than {SPARE_REACH:.0f} um from the nearest island")
        notes.append(f"{len(islands)} spare islands, {spare_count} spare cells ({share:.2%}), every logic cell within "
                     f"{farthest:.1f} um of one" + (f" (in the channels within {channel_farthest:.1f} um)" if channel_farthest else ""))

    # Revision-ID pairs: a high and a low tie for each of the eight bits, side by side
    ties = {n: c for n, c in cells.items() if "u_revision" in n and c[0].startswith("TIE")}
    wanted_ties = int(kit.get("REVISION_TIES", "16"))
    if len(ties) != wanted_ties:
        failures.append(f"{len(ties)} revision-ID ties, not {wanted_ties}")
    pairs = {}
    for name, c in ties.items():
        bit = re.search(r"\[(\d+)\\?\]", name)
        pairs.setdefault(bit.group(1) if bit else name, []).append(c)
    for bit, pair in sorted(pairs.items()):
        if sorted(c[0][:5] for c in pair) != ["TIEHI", "TIELO"]:
            failures.append(f"revision bit {bit} has no pair of a high and a low tie")
        elif all(c[1] is not None for c in pair):
            (a, b) = [footprint(c, sizes) for c in pair]
            if abs(a[1] - b[1]) > 1e-6 or min(abs(a[2] - b[0]), abs(b[2] - a[0])) > 1e-6:
                failures.append(f"the ties of revision bit {bit} are not side by side")
    notes.append(f"{len(ties)} revision-ID ties in {len(pairs)} pairs")

    # Scan chains, once stitched: from each scan_in bit through SI and QN to its scan_out bit
    pin_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            pin_of[(component, pin)] = net
    scan_flops = [n for n, c in layout.components.items() if c[0].startswith("SDFH")]
    if any((n, "SI") in pin_of for n in scan_flops):
        net_of_port = {}
        loads = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    net_of_port[pin] = net
                else:
                    loads.setdefault(net, []).append((component, pin))

        # Scan inputs on a net, through the buffers and inverters that repair puts on scan wires
        def scan_loads(net):
            found, front, visited = [], [net], set()
            while front:
                net = front.pop()
                if net in visited:
                    continue
                visited.add(net)
                for component, pin in loads.get(net, []):
                    master = layout.components.get(component, ("",))[0]
                    if pin == "SI":
                        found.append(component)
                    elif master.startswith(("BUF", "INV", "HB", "CKINV")) and pin == "A":
                        output = pin_of.get((component, "Y"))
                        if output:
                            front.append(output)
            return found

        lengths = []
        seen = set()
        for index in range(targets["chains"]):
            port = f"scan_in[{index}]" if args.level == "pwt_lane" else f"scan_in[{24 + index}]"
            net = net_of_port.get(port)
            length = 0
            while net:
                following = scan_loads(net)
                if not following:
                    break
                if len(following) > 1:
                    failures.append(f"chain from {port} forks at net {net}")
                    break
                flop = following[0]
                if flop in seen:
                    failures.append(f"chain from {port} loops at {flop}")
                    break
                seen.add(flop)
                length += 1
                net = pin_of.get((flop, "QN"))
            lengths.append(length)
        missing = len(scan_flops) - len(seen)
        if missing:
            failures.append(f"{missing} scan flops are in no chain")
        # The engine's ring chain has a clock of its own and is not balanced with the core chains
        balanced = lengths[:4]
        if balanced and max(balanced) - min(balanced) > max(2, 0.02 * max(balanced)):
            failures.append(f"chains are unbalanced: {lengths}")
        notes.append(f"chains {lengths}")
    else:
        notes.append("chains not stitched yet")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan {args.level}: {len(failures)} failures; " + "; ".join(notes))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
