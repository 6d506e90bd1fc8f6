#!/usr/bin/env python3
"""Routed M6 of the lane and of the engine against the lane's reserved track groups."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_data import M6_OFFSET, M6_PERIOD, M6_PITCH, M6_RESERVED_TRACKS  # noqa: E402

LAYER = "M6"
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
EPSILON = 1e-4
SHOWN = 5


class LayoutError(Exception):
    pass


def tech(path):
    """Default wire widths and the metal of each fixed via, from the technology LEF."""
    widths = {}
    vias = {}
    layer = via = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None and len(words) == 2:
            widths.setdefault(layer, float(words[1]))
        elif words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = {}
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT" and layer:
            vias[via].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif via and words[0] == "END" and words[1:2] == [via]:
            via = layer = None
        elif words[0] == "END" and via is None:
            layer = None
    return widths, vias


class Layout:
    """Die, placed components and every routed M6 shape of a DEF, in um."""

    def __init__(self, path, widths, fixed_vias):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise LayoutError(f"{path} has no units or die area")
        self.path = path
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.widths = widths
        self.vias = {name: {layer: [tuple(v * self.scale for v in box) for box in boxes]
                            for layer, boxes in layers.items()} for name, layers in fixed_vias.items()}
        self.vias.update(self._def_vias(self._section(text, "VIAS")))
        self.components = {}
        for name, master, x, y, orientation in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                self._section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, int(x) / self.scale, int(y) / self.scale, orientation)
        self.shapes = []
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            for record in self._records(self._section(text, section)):
                self._routing(record, special)

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def _records(body):
        return [record for record in re.split(r";\s*$", body, flags=re.M) if record.strip().startswith("-")]

    def _def_vias(self, body):
        """Metal of the DEF's own vias, given as rectangles or by a via rule's cut array."""
        vias = {}
        for record in self._records(body):
            words = record.replace("(", " ( ").replace(")", " ) ").split()
            name = words[1]
            layers = {}
            if "VIARULE" in words:
                value = {key: words[words.index(key) + 1:words.index(key) + 5] for key in
                         ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL") if key in words}
                if any(key in words for key in ("ORIGIN", "OFFSET", "PATTERN")) or len(value) != 5:
                    raise LayoutError(f"{self.path}: cannot read via {name}")
                cut_x, cut_y = (int(v) for v in value["CUTSIZE"][:2])
                space_x, space_y = (int(v) for v in value["CUTSPACING"][:2])
                rows, columns = (int(v) for v in value["ROWCOL"][:2])
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                enclosure = [int(v) for v in value["ENCLOSURE"][:4]]
                bottom, _, top = value["LAYERS"][:3]
                for layer, (extra_x, extra_y) in ((bottom, enclosure[:2]), (top, enclosure[2:])):
                    half_x, half_y = width / 2 + extra_x, height / 2 + extra_y
                    layers[layer] = [(-half_x, -half_y, half_x, half_y)]
            else:
                rectangle = r"RECT\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                for layer, *box in re.findall(rectangle, record):
                    layers.setdefault(layer, []).append(tuple(int(v) for v in box))
                if not layers:
                    raise LayoutError(f"{self.path}: cannot read via {name}")
            vias[name] = layers
        return vias

    def _add(self, net, kind, box):
        low_x, low_y, high_x, high_y = (value / self.scale for value in box)
        box = (min(low_x, high_x), min(low_y, high_y), max(low_x, high_x), max(low_y, high_y))
        self.shapes.append((net, kind, box))

    def _via(self, net, name, x, y):
        if name not in self.vias:
            raise LayoutError(f"{self.path}: net {net} uses via {name}, which is not defined")
        for box in self.vias[name].get(LAYER, []):
            self._add(net, "via", (x + box[0], y + box[1], x + box[2], y + box[3]))

    def _routing(self, record, special):
        """Wires, vias and patches of one net's routing statements."""
        words = record.replace("(", " ( ").replace(")", " ) ").split()
        net = words[1]
        index = 2
        while index < len(words):
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if words[index] == "+" and keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self._statement(words, index + 2, net, special)
            elif words[index] == "NEW":
                index = self._statement(words, index + 1, net, special)
            elif words[index] == "+" and words[index + 1:index + 2] == ["RECT"]:
                layer = words[index + 2]
                box = [int(words[index + 4]), int(words[index + 5]), int(words[index + 8]), int(words[index + 9])]
                if layer == LAYER:
                    self._add(net, "patch", box)
                index += 11
            elif words[index] == "+" and words[index + 1:index + 2] == ["POLYGON"]:
                raise LayoutError(f"{self.path}: net {net} has a polygon, which this check cannot read")
            else:
                index += 1

    def _statement(self, words, index, net, special):
        layer = words[index]
        index += 1
        width = None
        if special and index < len(words) and words[index].isdigit():
            width = int(words[index])
            index += 1
        if width is None or width == 0:
            width = self.widths.get(layer, 0.0) * self.scale
        point = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word in ("MASK", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None and layer == LAYER:
                    grow = width / 2 if extension is None else max(width / 2, extension)
                    self._add(net, "wire", (min(point[0], x) - grow, min(point[1], y) - width / 2,
                                            max(point[0], x) + grow, max(point[1], y) + width / 2)
                              if point[1] == y else
                              (x - width / 2, min(point[1], y) - grow, x + width / 2, max(point[1], y) + grow))
                point = (x, y)
                index = end + 1
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                if layer == LAYER:
                    self._add(net, "patch", (point[0] + values[0], point[1] + values[1],
                                             point[0] + values[2], point[1] + values[3]))
                index += 7
            elif point is not None and word != "NEW" and re.match(r"^[A-Za-z_]\w*$", word):
                self._via(net, word, *point)
                index += 1
            else:
                return index
        return index


def groups(height):
    """Reserved groups of a lane, from its own origin upwards."""
    low = M6_OFFSET - M6_PITCH / 4
    high = M6_OFFSET + (M6_RESERVED_TRACKS - 1) * M6_PITCH + M6_PITCH / 4
    found = []
    period = 0
    while period * M6_PERIOD + low < height - EPSILON:
        found.append((period * M6_PERIOD + low, min(period * M6_PERIOD + high, height)))
        period += 1
    return found


def intruders(shapes, bands, span):
    """Shapes that reach into a reserved group inside a horizontal span."""
    found = []
    for net, kind, box in shapes:
        if box[2] <= span[0] + EPSILON or box[0] >= span[1] - EPSILON:
            continue
        for low, high in bands:
            if box[1] < high - EPSILON and box[3] > low + EPSILON:
                found.append((net, kind, box, (low, high)))
                break
    return found


def report(level, found, failures):
    for net, kind, box, (low, high) in found[:SHOWN]:
        failures.append(f"{level}: {kind} of {net} at x {box[0]:.3f}, y {box[1]:.3f} to {box[3]:.3f} um "
                        f"reaches the reserved group {low:.3f} to {high:.3f} um")
    if len(found) > SHOWN:
        failures.append(f"{level}: {len(found) - SHOWN} more M6 shapes in reserved groups")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--engine-def")
    parser.add_argument("--lane-lef", help="the lane's abstract, which must have the lane's size")
    parser.add_argument("--engine-lef", help="the engine's abstract, which must leave the groups open on M6")
    args = parser.parse_args()

    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TECH_LEF)
    if not os.path.exists(lef):
        raise LayoutError(f"no technology LEF {lef}")
    widths, fixed_vias = tech(lef)
    if LAYER not in widths:
        raise LayoutError(f"{lef} gives no width for {LAYER}")
    failures = []

    # Lane: nothing of its own on M6 in a group, across the whole die
    lane = Layout(args.lane_def, widths, fixed_vias)
    x0, y0, x1, y1 = lane.die
    bands = groups(y1 - y0)
    found = intruders(lane.shapes, bands, (x0, x1))
    report("pwt_lane", found, failures)
    if args.lane_lef:
        abstract = open(args.lane_lef).read()
        size = re.search(r"^MACRO pwt_lane\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract, re.S | re.M)
        if not size:
            raise LayoutError(f"{args.lane_lef} has no size for pwt_lane")
        if abs(float(size.group(1)) - (x1 - x0)) > EPSILON or abs(float(size.group(2)) - (y1 - y0)) > EPSILON:
            failures.append(f"the lane's abstract is {size.group(1)} x {size.group(2)} um, "
                            f"its layout {x1 - x0:.3f} x {y1 - y0:.3f} um")
    print(f"pwt_lane: {len(lane.shapes)} M6 shapes, {len(bands)} reserved groups, {len(found)} shapes in them")

    # Engine: the lanes' groups on one grid in each row, and kept free across the whole width
    if args.engine_def:
        engine = Layout(args.engine_def, widths, fixed_vias)
        height = y1 - y0
        rows = {}
        for name, (master, x, y, orientation) in sorted(engine.components.items()):
            if master != "pwt_lane":
                continue
            if orientation == "N":
                placed = [(y + low, y + high) for low, high in bands]
            elif orientation == "FS":
                placed = [(y + height - high, y + height - low) for low, high in bands]
            else:
                failures.append(f"pwt_engine: lane {name} is {orientation}, neither N nor FS")
                continue
            rows.setdefault((orientation, round(y, 3)), []).append((name, placed))
        if sum(len(lanes) for lanes in rows.values()) != 6:
            failures.append(f"pwt_engine: {sum(len(lanes) for lanes in rows.values())} lanes found, not 6")
        phases = {}
        for (orientation, _), lanes in rows.items():
            for name, placed in lanes:
                phases[name] = (placed[0][0] - M6_OFFSET + M6_PITCH / 4) % M6_PERIOD
        reference = next(iter(phases.values()), 0.0)
        for name, phase in phases.items():
            gap = min(abs(phase - reference), M6_PERIOD - abs(phase - reference))
            if gap > EPSILON:
                failures.append(f"pwt_engine: reserved groups of {name} are {gap:.3f} um off the grid of the others")
        engine_found = []
        for lanes in rows.values():
            engine_found += intruders(engine.shapes, lanes[0][1], (engine.die[0], engine.die[2]))
        report("pwt_engine", engine_found, failures)
        print(f"pwt_engine: {len(engine.shapes)} M6 shapes, {len(rows)} rows of lanes, "
              f"{len(engine_found)} shapes in reserved groups")

        # The chip's buses cross the engine in the groups, so its abstract must not block them
        if args.engine_lef:
            abstract = open(args.engine_lef).read()
            obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\b", abstract, re.S | re.M)
            if not obstructions:
                raise LayoutError(f"{args.engine_lef} has no obstructions")
            blocked = []
            layer = None
            for line in obstructions.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == LAYER:
                    blocked.append(tuple(float(value) for value in words[1:5]))
            closed = []
            for lanes in rows.values():
                for low, high in lanes[0][1]:
                    if any(box[1] < high - EPSILON and box[3] > low + EPSILON for box in blocked):
                        closed.append((low, high))
            for low, high in closed[:SHOWN]:
                failures.append(f"pwt_engine: the abstract blocks M6 in the reserved group {low:.3f} to {high:.3f} um")
            if len(closed) > SHOWN:
                failures.append(f"pwt_engine: the abstract blocks {len(closed) - SHOWN} more reserved groups")
            print(f"pwt_engine abstract: {len(blocked)} M6 obstructions, {len(closed)} reserved groups blocked")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"m6_reservation: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL m6_reservation cannot run: {error}")
        sys.exit(1)
