"""Kit and netlist facts shared by the floorplan scripts."""

import glob
import os
import re

ROW = 0.270
SITE = 0.054
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
M6_OFFSET = 0.016

# One period of the M6 grid holds 90 tracks: 30 are kept for the chip buses,
# and the VDD and VSS straps sit in the other 60.
M6_PERIOD_TRACKS = 90
M6_RESERVED_TRACKS = 30
M6_PERIOD = M6_PERIOD_TRACKS * M6_PITCH


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = int(steps + 1e-9)
    elif mode == "up":
        steps = -int(-steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "*.lef")))


def lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)")


def read_netlist(path, top):
    """Instances (name, master) and ports (name, direction, bits) of the top module."""
    instances = []
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            port = PORT.match(line)
            if port:
                direction, _, high, low, name = port.groups()
                if high is None:
                    ports.append((name, direction, [None]))
                else:
                    high, low = int(high), int(low)
                    step = 1 if high >= low else -1
                    ports.append((name, direction, list(range(low, high + step, step))))
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "wire", "assign"):
                instances.append((instance.group(2).lstrip("\\"), instance.group(1)))
    return instances, ports


def port_bits(ports):
    """One name per port bit, as the layout names pins."""
    names = []
    for name, direction, bits in ports:
        for bit in bits:
            names.append((name if bit is None else f"{name}[{bit}]", name, direction))
    return names


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"
