#!/usr/bin/env python3
"""A changed level's synthesized netlist with the scan chains of its routed database.

The layout flow swaps the flops for scan flops and stitches them by location, so the routed
netlist holds the chains and the synthesized one does not. This script gives each flop of the
new synthesized netlist the scan cell, scan enable and scan input that the same flop has in
the routed netlist (through its buffers), and drives each scan output port from the flop that
ends its chain. The layout tool's netlist update then sees the chains as unchanged and changes
only the logic that the RTL changed.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, function, lef_directions  # noqa: E402

SCAN = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_\d+_")
REVISION_TIE = re.compile(r"u_revision.*")


def source(netlist, net):
    """The pin or port behind a net, through buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(1000):
        net = netlist.resolve(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"{net} has no driver")
        instance, pin = driver
        if instance == "port":
            return ("port", pin), inverted
        kind = function(netlist.cells[instance])
        if kind not in ("BUF", "INV"):
            return (instance, pin), inverted
        inverted ^= kind == "INV"
        net = netlist.pins[instance]["A"]
    raise NetlistError(f"a buffer chain without end at {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk", help="clock port of the spare flops")
    args = parser.parse_args()

    directions = lef_directions(args.lefs.split())
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    # Spares and the cells of revision-ID pairs that synthesis does not give go across unchanged: a
    # spare keeps its island's tie nets, and a spare flop its clock, enable and place in the chain
    copied = {}
    for instance, cell in routed.cells.items():
        if instance in new.cells or not (SPARE.match(instance) or (REVISION_TIE.search(instance) and
                                                                   function(cell).startswith("TIE"))):
            continue
        pins = {}
        for pin, net in routed.pins[instance].items():
            net = routed.resolve(net)
            direction = directions[cell].get(pin)
            if SCAN.match(cell) and pin == "CLK":
                pins[pin] = args.clock
            elif SCAN.match(cell) and pin in ("SE", "SI", "QN"):
                continue
            elif direction == "OUTPUT" and not SPARE.match(instance):
                if routed.loads.get(net):
                    raise NetlistError(f"revision tie {instance} drives {net} in the routed netlist but is not in the new one")
            elif not re.match(r"^spare_\d+_(low|high)$", net):
                raise NetlistError(f"spare {instance} is in use ({pin} on {net}); the netlist update cannot carry it")
            else:
                pins[pin] = net
        copied[instance] = (cell, pins)
        new.cells[instance] = cell
        new.pins[instance] = dict(pins)
    new.index()

    # every scan flop's enable and input, and every scan output port's flop, in the routed netlist
    chains = {}
    for instance, cell in routed.cells.items():
        if not SCAN.match(cell):
            continue
        if instance in copied:
            chains[instance] = (cell, source(routed, routed.pins[instance]["SE"]),
                                source(routed, routed.pins[instance]["SI"]))
            continue
        if instance not in new.cells:
            raise NetlistError(f"routed scan flop {instance} is not in the new netlist")
        enable = source(routed, routed.pins[instance]["SE"])
        scan_input = source(routed, routed.pins[instance]["SI"])
        if enable[1]:
            raise NetlistError(f"the scan enable of {instance} arrives inverted")
        chains[instance] = (cell, enable, scan_input)
    outputs = {}
    for port in routed.outputs:
        if port.startswith("scan_out"):
            outputs[port] = source(routed, port)

    added = []

    def new_net(point):
        """The new netlist's net of a routed source, through an added inverter where it arrives inverted."""
        (instance, pin), inverted = point
        if instance == "port":
            net = pin
        elif instance not in new.pins or pin not in new.pins[instance]:
            raise NetlistError(f"the new netlist has no {instance}/{pin}")
        else:
            net = new.pins[instance][pin]
        if not inverted:
            return net
        name = f"scan_inverse_{len(added)}"
        added.append(f"  wire {name};\n  INVx1_ASAP7_75t_L {name}_cell (\n    .A({escaped(net)}),\n    .Y({name})\n  );")
        return name

    def escaped(name):
        return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$", name) else "\\" + name + " "

    text = open(args.new).read()

    # A revision tie that drives nothing leaves its pin open, as a spare's output is, so that the
    # netlist update keeps it
    opened = 0
    for instance, cell in new.cells.items():
        if not (REVISION_TIE.search(instance) and function(cell).startswith("TIE")):
            continue
        for pin, net in new.pins[instance].items():
            if directions[cell].get(pin) == "OUTPUT" and not new.loads.get(new.resolve(net)):
                pattern = re.compile(r"(\\?" + re.escape(instance) + r"\s*\(\s*\." + pin + r"\()([^)]*)(\))")
                text, count = pattern.subn(lambda match: match.group(1) + match.group(3), text, count=1)
                if count != 1:
                    raise NetlistError(f"cannot open the output of {instance}")
                opened += 1

    # Copied cells go in ahead of the chains, which then reach their scan pins like any flop's
    spare_nets = sorted({net for _, pins in copied.values() for net in pins.values() if net.startswith("spare_")})
    lines = [f"  wire {net};" for net in spare_nets]
    for instance, (cell, pins) in copied.items():
        connections = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in sorted(pins.items()))
        if SCAN.match(cell):
            connections += f",\n    .QN({escaped(instance + '_scan')})"
            lines.append(f"  wire {escaped(instance + '_scan')};")
            new.pins[instance]["QN"] = instance + "_scan"
        lines.append(f"  {cell} {escaped(instance)} (\n{connections}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]

    swapped = 0
    for instance, (cell, enable, scan_input) in chains.items():
        if instance in copied:
            pattern = re.compile(r"(\n\s*)" + re.escape(cell) + r"(\s+\\?" + re.escape(instance) +
                                 r"\s*\()(.*?)(\n\s*\);)", re.S)
            extra = f",\n    .SE({escaped(new_net(enable))}),\n    .SI({escaped(new_net(scan_input))})"
            text, count = pattern.subn(lambda match: match.group(1) + cell + match.group(2) + match.group(3) +
                                      extra + match.group(4), text, count=1)
            if count != 1:
                raise NetlistError(f"cannot find the copied {instance}")
            continue
        old_cell = new.cells[instance]
        pattern = re.compile(r"(\n\s*)" + re.escape(old_cell) + r"(\s+\\?" + re.escape(instance) +
                             r"\s*\()(.*?)(\n\s*\);)", re.S)
        extra = f",\n    .SE({escaped(new_net(enable))}),\n    .SI({escaped(new_net(scan_input))})"
        text, count = pattern.subn(lambda match: match.group(1) + cell + match.group(2) + match.group(3) +
                                  extra + match.group(4), text, count=1)
        if count != 1:
            raise NetlistError(f"cannot find {instance} in {args.new}")
        swapped += 1
    rewired = 0
    for port, point in outputs.items():
        driver = new.driver.get(port)
        if driver is None or driver[0] == "port":
            raise NetlistError(f"{port} has no cell driving it in {args.new}")
        instance, _ = driver
        if point[0][0] != "port" and directions.get(routed.cells.get(point[0][0]), {}).get("__macro__"):
            continue
        if function(new.cells[instance]) != "BUF":
            raise NetlistError(f"{port} is driven by {new.cells[instance]}, not a buffer, in {args.new}")
        pattern = re.compile(r"(" + re.escape(new.cells[instance]) + r"\s+\\?" + re.escape(instance) +
                             r"\s*\(.*?\.A\()([^)]*)(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new_net(point)) + match.group(3),
                                   text, count=1)
        if count != 1:
            raise NetlistError(f"cannot rewire the buffer of {port}")
        rewired += 1
    if added:
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(added) + "\n" + text[end:]
    with open(args.out, "w") as out:
        out.write(f"// Generated by flow/eco_scan.py from {args.new} and the chains of {args.routed}\n")
        out.write(text)
    spare_count = sum(1 for instance in copied if SPARE.match(instance))
    print(f"eco_scan: {swapped} scan flops, {rewired} scan outputs rewired, {len(added)} inverters added, "
          f"{spare_count} spares and {len(copied) - spare_count} revision ties copied, {opened} revision tie outputs left open")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"eco_scan: {error}", file=sys.stderr)
        sys.exit(1)
