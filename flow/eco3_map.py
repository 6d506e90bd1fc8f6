#!/usr/bin/env python3
"""Edits of late change 3 on a routed level, from spare gates and the revision-ID ties.

The lane's change sets STATUS bit 4 also for a table access with select 6 or 7. In the routed lane
that is one more term on the D input of the status[4] register:

    status[4].D' = status[4].D | (cfg_error.D & known)

cfg_error.D is (access & error) under the reset, and known (address <= 7) drops the unknown
addresses from the errors, so the term is exactly access & (refused | bad_table) with the reset
applied. known is the NOR of address[7:3], taken from the registers' inverted outputs:

    known = AND2(NOR2(NAND2(a7n, a6n), NAND2(a5n, a4n)), a3n)

Five spare gates of one island make it. The version moves the loads of each changed bit to the other tie of
its pair.
Writes the edits as commands of flow/metal_eco.tcl.
"""

import argparse
import math
import re
import sys


def read_def(path):
    text = open(path).read()
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for record in re.split(r";\s*\n", body):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        components[words[1]] = (words[2], int(place.group(1)) / 1000, int(place.group(2)) / 1000) if place else (words[2], None, None)
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    pin_net = {}
    net_pins = {}
    for record in re.split(r";\s*\n", body):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = record.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        net_pins[words[1]] = pins
        for component, pin in pins:
            pin_net[(component, pin)] = words[1]
    return components, pin_net, net_pins


def one(components, pattern):
    found = [name for name in components if re.search(pattern, name)]
    if len(found) != 1:
        raise SystemExit(f"eco3_map: {len(found)} components match {pattern}")
    return found[0]


def braced(name):
    return "{" + name + "}"


def version_edits(components, pin_net, net_pins, version):
    """Edits that give the level a new version, and the lines that report them."""
    edits = []
    report = []

    # Each bit that changes moves to the other tie of its pair
    pairs = {}
    for name, (master, _, _) in components.items():
        if "u_revision" in name and master.startswith("TIE"):
            bit = int(re.search(r"\[(\d+)\\?\]", name).group(1))
            pairs.setdefault(bit, {})["high" if master.startswith("TIEHI") else "low"] = name
    if sorted(pairs) != list(range(8)) or any(len(pair) != 2 for pair in pairs.values()):
        raise SystemExit("eco3_map: the revision-ID pairs are not complete")
    old_version = 0
    for bit, pair in sorted(pairs.items()):
        loaded = [kind for kind, name in pair.items()
                  if len(net_pins.get(pin_net.get((name, "H" if kind == "high" else "L"), ""), [])) > 1]
        if len(loaded) != 1:
            raise SystemExit(f"eco3_map: revision bit {bit} has {len(loaded)} loaded ties")
        old_version |= (loaded[0] == "high") << bit
        wanted = "high" if (version >> bit) & 1 else "low"
        if loaded[0] == wanted:
            continue
        # The loads move to the other tie's net. Each tie keeps a net of its own, because a tie left with
        # no connection reads as a cell without function in the written netlist.
        source, target = pair[loaded[0]], pair[wanted]
        source_pin, target_pin = ("H", "L") if loaded[0] == "high" else ("L", "H")
        bit_net = pin_net[(source, source_pin)]
        target_net = pin_net.get((target, target_pin))
        if target_net is None:
            raise SystemExit(f"eco3_map: {target}/{target_pin} is on no net")
        loads = [pin for pin in net_pins[bit_net] if pin != (source, source_pin)]
        for component, pin in loads:
            edits.append(f"eco_disconnect {braced(component)} {pin}")
            edits.append(f"eco_connect {braced(component)} {pin} {braced(target_net)}")
        report.append(f"version bit {bit}: {len(loads)} loads from {bit_net} ({source}) to {target_net} ({target})")
    report.insert(0, f"version {old_version} to {version}")
    return edits, report


def nearest_island(components, pin_net, centre_x, centre_y, wanted):
    """The spare island nearest to a point that has every wanted gate free, and those gates."""
    islands = {}
    for name, (master, x, y) in components.items():
        match = re.match(r"^(spare_\d+)_", name)
        if match:
            islands.setdefault(match.group(1), []).append((name, master, x, y))
    spare_pins = {}
    for component, pin in pin_net:
        if component.startswith("spare_"):
            spare_pins.setdefault(component, []).append(pin)

    def free(name, master):
        pins = spare_pins.get(name, [])
        output = "Y" in pins
        tied = all(re.match(r"^spare_\d+_(low|high)$", pin_net[(name, pin)]) for pin in pins if pin != "Y")
        return not output and tied

    choices = []
    for island, members in islands.items():
        x = sum(m[2] for m in members) / len(members)
        y = sum(m[3] for m in members) / len(members)
        chosen = []
        for kind in wanted:
            for name, master, _, _ in sorted(members):
                if master.startswith(kind + "x") and name not in chosen and free(name, master):
                    chosen.append(name)
                    break
        if len(chosen) == len(wanted):
            choices.append((math.hypot(x - centre_x, y - centre_y), island, chosen))
    if not choices:
        raise SystemExit("eco3_map: no island has the gates free")
    return min(choices)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--level", choices=["pwt_lane", "pwt_engine"], required=True)
    parser.add_argument("--version", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, pin_net, net_pins = read_def(args.def_path)

    edits, report = version_edits(components, pin_net, net_pins, args.version)

    if args.level == "pwt_lane":
        status = one(components, r"^u_regs\.status\\?\[4\\?\]")
        error = one(components, r"^u_regs\.cfg_error\$")
        address = {bit: one(components, r"^u_regs\.address\\?\[%d\\?\]" % bit) for bit in range(3, 8)}
        inverted = {bit: pin_net[(name, "QN")] for bit, name in address.items()}
        status_d = pin_net[(status, "D")]
        error_d = pin_net[(error, "D")]

        # Nearest island with the gates free, to the middle of the two registers
        centre_x = (components[status][1] + components[error][1]) / 2
        centre_y = (components[status][2] + components[error][2]) / 2
        wanted = ["NAND2", "NAND2", "NOR2", "AND2", "AO21"]
        distance, island, chosen = nearest_island(components, pin_net, centre_x, centre_y, wanted)
        nand_high, nand_low, nor, and_gate, ao21 = chosen
        report.append(f"island {island}, {distance:.1f} um from the middle of {status} and {error}")

        for gate, pins in ((nand_high, "A B"), (nand_low, "A B"), (nor, "A B"), (and_gate, "A B"), (ao21, "A1 A2 B")):
            for pin in pins.split():
                edits.append(f"eco_disconnect {braced(gate)} {pin}")
        connections = [
            (nand_high, "A", inverted[7]), (nand_high, "B", inverted[6]), (nand_high, "Y", "eco3_upper_high"),
            (nand_low, "A", inverted[5]), (nand_low, "B", inverted[4]), (nand_low, "Y", "eco3_upper_low"),
            (nor, "A", "eco3_upper_high"), (nor, "B", "eco3_upper_low"), (nor, "Y", "eco3_upper_zero"),
            (and_gate, "A", "eco3_upper_zero"), (and_gate, "B", inverted[3]), (and_gate, "Y", "eco3_known"),
            (ao21, "A1", error_d), (ao21, "A2", "eco3_known"), (ao21, "B", status_d), (ao21, "Y", "eco3_status_set"),
        ]
        edits.append(f"eco_disconnect {braced(status)} D")
        connections.append((status, "D", "eco3_status_set"))
        for gate, pin, net in connections:
            edits.append(f"eco_connect {braced(gate)} {pin} {braced(net)}")
        report.append("gates " + ", ".join(f"{gate} ({components[gate][0]})" for gate in (nand_high, nand_low, nor, and_gate, ao21)))

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco3_map.py from " + args.def_path + "\n")
        for line in report:
            out.write(f"# {line}\n")
        out.write("\n".join(edits) + "\n")
    for line in report:
        print(f"eco3_map: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
