#!/usr/bin/env python3
"""Cell count of the engine level: synthesized logic by unit, and what the layout added to it."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

from gate_sim import NetlistError, read_netlist

LIBRARY_FILES = "asap7sc7p5t_*_SS_nldm_*.lib*"
LANE = "pwt_lane"
PHYSICAL = {"FILLER": "fill", "DECAP": "decaps", "TAPCELL": "taps"}
SHOWN = 5

# Layout cells other than the synthesized ones, by name
ADDED = [
    ("hold buffers", r"hold\d+"),
    ("repeaters", r"(rebuffer|split|wire|max_cap|max_length|load_slew)\d+"),
    ("remapped gates", r"remap\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("clock tree", r"clkbuf_\w+|clkload\d+|clktrunk_\w+|clkroot\w*"),
    ("scan-out buffers", r"scan_out_buffer_\w+"),
]

LIBERTY = re.compile(r"""
    ^\s*cell\s*\(\s*"?(?P<cell>\w+)"?\s*\)
  | ^\s*area\s*:\s*(?P<area>[\d.]+)
  | ^\s*pin\s*\(\s*"?(?P<pin>\w+)"?\s*\)
  | ^\s*direction\s*:\s*(?P<direction>\w+)
  | ^\s*(?P<state>ff|latch|statetable|clock_gating_integrated_cell)\b
  """, re.M | re.X)


class SizeError(Exception):
    pass


class Master:
    def __init__(self):
        self.area = None
        self.outputs = set()
        self.sequential = False


def read_liberty(folder):
    """Area, output pins and whether it holds state, for every cell of the kit's slow corner."""
    paths = [path for path in sorted(glob.glob(os.path.join(folder, LIBRARY_FILES))) if "FAKE" not in path]
    if not paths:
        raise SizeError(f"no Liberty files {LIBRARY_FILES} in {folder}")
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        master = pin = None
        for match in LIBERTY.finditer(text):
            if match.group("cell"):
                master = masters.setdefault(match.group("cell"), Master())
                pin = None
            elif master is None:
                continue
            elif match.group("area") and master.area is None:
                master.area = float(match.group("area"))
            elif match.group("pin"):
                pin = match.group("pin")
            elif match.group("direction") == "output" and pin:
                master.outputs.add(pin)
            elif match.group("state"):
                master.sequential = True
    return masters


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SizeError(f"{path} has no components")
    components = [(name.replace("\\", ""), master)
                  for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)]
    return components, int(section.group(1))


def unit_of(name):
    """Top-level unit of a hierarchical name; the merge tree's columns count as units of their own."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_merge" and len(parts) > 2 and parts[1].startswith("u_column"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# A combinational cell belongs to the unit of the nearest registers (or clock gates) that its output
# reaches, nearest meaning fewest combinational cells in between. When those nearest registers lie
# in two or more units the cell is counted as shared. A cell whose output reaches no register (it
# feeds only lane pins or output ports) takes the unit of the nearest registers in its fan-in by the
# same rule. A cell with no register either way is "other". Tie cells are counted on their own row.
def attribute(cells, masters):
    drivers = {}
    loads = defaultdict(list)
    for cell in cells:
        for pin, nets in cell.pins.items():
            for net in nets:
                if pin in masters[cell.master].outputs:
                    drivers[net] = cell
                else:
                    loads[net].append(cell)

    def upstream(cell):
        for pin, nets in cell.pins.items():
            if pin not in masters[cell.master].outputs:
                for net in nets:
                    if net in drivers:
                        yield drivers[net]

    def downstream(cell):
        for pin in masters[cell.master].outputs:
            for net in cell.pins.get(pin, []):
                yield from loads.get(net, [])

    registers = [cell for cell in cells if masters[cell.master].sequential]
    found = []
    for step in (upstream, downstream):
        units = {cell.name: {unit_of(cell.name) or "other"} for cell in registers}
        frontier = registers
        while frontier:
            reached = {}
            for cell in frontier:
                for neighbour in step(cell):
                    if neighbour.name in units and neighbour.name not in reached:
                        continue
                    reached.setdefault(neighbour.name, neighbour)
                    units.setdefault(neighbour.name, set()).update(units[cell.name])
            frontier = list(reached.values())
        found.append(units)
    feeding, fed = found

    rows = {}
    shared = Counter()
    for cell in cells:
        master = masters[cell.master]
        if master.sequential:
            rows[cell.name] = unit_of(cell.name) or "other"
        elif cell.master.startswith("TIE"):
            rows[cell.name] = "tie cells"
        else:
            units = feeding.get(cell.name) or fed.get(cell.name) or {"other"}
            rows[cell.name] = min(units) if len(units) == 1 else "shared"
            if len(units) > 1:
                shared["/".join(sorted(units))] += 1
    return rows, shared


def drive(master):
    match = re.match(r"^(?:DFFHQN|SDFH)x(\d+)_ASAP7_75t_(\w+)$", master)
    return match.groups() if match else None


def table(header, rows):
    rows = [[f"{value:,.1f}" if isinstance(value, float) else f"{value:,}" if isinstance(value, int) else value
             for value in row] for row in rows]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(text).rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the engine level")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the engine level")
    parser.add_argument("--netlist", help="routed netlist of the engine level, for its cell count")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"))
    args = parser.parse_args()
    masters = read_liberty(args.lib_dir)

    # Synthesized netlist
    modules = read_netlist(args.synth)
    top = [module for module in modules.values() if any(cell.master == LANE for cell in module.instances)]
    if len(top) != 1:
        raise SizeError(f"{args.synth}: expected one module holding the lanes, found {len(top)}")
    lanes = [cell for cell in top[0].instances if cell.master == LANE]
    cells = [cell for cell in top[0].instances if cell.master != LANE]
    unknown = sorted({cell.master for cell in cells if cell.master not in masters})
    if unknown:
        raise SizeError(f"{args.synth}: no Liberty view of {', '.join(unknown[:SHOWN])}")
    synthesized = {cell.name: cell.master for cell in cells}

    # Synthesized logic by unit
    rows, shared = attribute(cells, masters)
    count = defaultdict(Counter)
    area = defaultdict(float)
    for cell in cells:
        kind = "registers" if masters[cell.master].sequential else "combinational"
        count[rows[cell.name]][kind] += 1
        area[rows[cell.name]] += masters[cell.master].area
    order = sorted(unit for unit in count if unit.startswith("u_"))
    order += [unit for unit in ("tie cells", "shared", "other") if unit in count]
    unit_rows = [(unit, count[unit]["registers"], count[unit]["combinational"],
                  sum(count[unit].values()), area[unit]) for unit in order]
    unit_total = sum(sum(counter.values()) for counter in count.values())
    unit_rows.append(("total", sum(count[unit]["registers"] for unit in order),
                      sum(count[unit]["combinational"] for unit in order), unit_total, sum(area.values(), 0.0)))
    print(f"Synthesized logic of {args.synth}, without its {len(lanes)} lanes\n")
    print(table(("unit", "registers", "combinational", "cells", "area um2"), unit_rows))
    if shared:
        print("shared: " + ", ".join(f"{units} {number}" for units, number in shared.most_common()))

    failures = []
    if unit_total != len(cells):
        failures.append(f"units hold {unit_total} cells, the netlist {len(cells)}")

    # Layout, one category per component
    components, declared = read_components(args.layout)
    category = Counter()
    placed_area = defaultdict(float)
    apart = Counter()
    unmatched = []
    for name, master in components:
        physical = [label for prefix, label in PHYSICAL.items() if master.startswith(prefix)]
        if physical:
            apart[physical[0]] += 1
            continue
        if master == LANE:
            apart["lanes"] += 1
            continue
        if master not in masters:
            unmatched.append(f"{name} ({master}, no Liberty view)")
            continue
        if name in synthesized:
            label = "synthesized, kept"
        else:
            label = next((label for label, pattern in ADDED if re.fullmatch(pattern, name)), None)
        # The tie repair names its cells after the instance they feed, so they go by master
        if label is None and master.startswith("TIE"):
            label = "tie cells"
        if label is None:
            unmatched.append(f"{name} ({master})")
            continue
        category[label] += 1
        placed_area[label] += masters[master].area
    if unmatched:
        failures.append(f"cells that match no rule ({len(unmatched)}): {', '.join(unmatched[:SHOWN])}")

    # Synthesized cells the layout removed or put on another master
    placed = dict(components)
    removed = [name for name in synthesized if name not in placed]
    resized = 0
    resize_area = 0.0
    for name, before in synthesized.items():
        after = placed.get(name)
        if after is None:
            continue
        # A flop is resized only if its scan flop has another drive strength than the synthesized one
        if after.startswith("SDFH") and drive(before):
            before = "SDFHx{}_ASAP7_75t_{}".format(*drive(before))
        if after != before:
            resized += 1
            resize_area += masters[after].area - masters[before].area

    # Scan swap, at the drive strength that synthesis chose
    scan_flops = [(name, master) for name, master in components if master.startswith("SDFH")]
    scan_area = 0.0
    for name, master in scan_flops:
        before = synthesized.get(name, "")
        if not before.startswith("DFFHQN"):
            failures.append(f"scan flop {name} was {before or 'not'} in synthesis, not a DFFHQN")
            continue
        twin = "SDFHx{}_ASAP7_75t_{}".format(*drive(before))
        scan_area += masters[twin].area - masters[before].area

    labels = ["synthesized, kept"] + [label for label, _ in ADDED] + ["tie cells"]
    layout_rows = [(label, category[label], placed_area[label]) for label in labels]
    total = sum(category.values())
    layout_rows.append(("total", total, sum(placed_area.values(), 0.0)))
    print(f"\nPlaced cells of {args.layout}, without fill, taps and lanes\n")
    print(table(("category", "cells", "area um2"), layout_rows))
    print(f"\nsynthesized {len(cells):,}, removed by the layout {len(removed):,}, "
          f"resized {resized:,} ({resize_area:+.1f} um2)")
    print(f"scan flops {len(scan_flops):,}, {scan_area:+.1f} um2 over the DFFHQN they replace")
    print("apart: " + ", ".join(f"{label} {apart[label]:,}" for label in ("lanes", "taps", "fill", "decaps")))

    # Sums
    expected = declared - sum(apart.values())
    if total != expected:
        failures.append(f"categories hold {total} cells, the DEF declares {expected} besides fill, taps and lanes")
    if category["synthesized, kept"] + len(removed) != len(cells):
        failures.append(f"{category['synthesized, kept']} kept and {len(removed)} removed "
                        f"against {len(cells)} synthesized")
    if args.netlist:
        routed = [cell for module in read_netlist(args.netlist).values() for cell in module.instances
                  if cell.master != LANE and not cell.master.startswith(tuple(PHYSICAL))]
        if len(routed) != total:
            failures.append(f"categories hold {total} cells, {args.netlist} {len(routed)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"engine_size: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SizeError, NetlistError, OSError, ValueError) as error:
        print(f"FAIL engine_size cannot run: {error}")
        sys.exit(1)
