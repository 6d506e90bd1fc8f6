#!/usr/bin/env python3
"""Splices the changed nets of a metal-only change into the routed DEF.

The scratch DEF of flow/metal_eco.tcl holds every changed net with its new pins and wires. A net
routed anew replaces its record in the routed DEF; a branch net (NAME__branch) adds its new pins
and wires to the record of NAME, whose own wires stay as they were. Every other line of the routed
DEF is copied unchanged.
"""

import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit(f"def_splice: no {name} section")
    return match


def records(body):
    found = {}
    order = []
    for record in re.split(r"(?<=;)\n", body):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found[words[1]] = record.strip("\n")
        order.append(words[1])
    return found, order


def split_record(record):
    """Pins part, the other properties, and the routing statements of a net record."""
    body = record.rstrip().rstrip(";").rstrip()
    routed = re.search(r"\+\s+ROUTED\b", body)
    head, wiring = (body[:routed.start()], body[routed.start():]) if routed else (body, "")
    pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+")[0])
    return head, pins, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="the routed DEF of the level")
    parser.add_argument("--scratch", required=True, help="the DEF of the metal-only session")
    parser.add_argument("--changed", required=True, help="changed nets, a branch with the net it joins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed_text = open(args.routed).read()
    scratch_text = open(args.scratch).read()
    routed_nets = section(routed_text, "NETS")
    routed_records, order = records(routed_nets.group(2))
    scratch_records, _ = records(section(scratch_text, "NETS").group(2))

    replaced, added, grown = 0, 0, 0
    for line in open(args.changed).read().splitlines():
        if not line.strip():
            continue
        name, *joined = line.split()
        if name not in scratch_records:
            raise SystemExit(f"def_splice: {name} is not in {args.scratch}")
        if not joined:
            if name in routed_records:
                replaced += 1
            else:
                order.append(name)
                added += 1
            routed_records[name] = scratch_records[name]
            continue

        # A branch: its pins but the one it shares with the net, and its wires, join the net
        target = joined[0]
        if target not in routed_records:
            raise SystemExit(f"def_splice: {target} is not in {args.routed}")
        head, pins, wiring = split_record(routed_records[target])
        _, branch_pins, branch_wiring = split_record(scratch_records[name])
        new_pins = [pin for pin in branch_pins if pin not in pins]
        if len(new_pins) != len(branch_pins) - 1:
            raise SystemExit(f"def_splice: the branch {name} shares {len(branch_pins) - len(new_pins)} pins with {target}")
        if not branch_wiring:
            raise SystemExit(f"def_splice: the branch {name} has no wires")
        first_property = head.find("+")
        pin_text = " ".join(new_pins)
        head = head[:first_property].rstrip() + " " + pin_text + "\n  " + head[first_property:] if first_property >= 0 \
            else head.rstrip() + " " + pin_text
        branch_wiring = re.sub(r"^\+\s+ROUTED\b", "NEW", branch_wiring.strip())
        wiring = (wiring.rstrip() + "\n    " + branch_wiring) if wiring else "+ ROUTED" + branch_wiring[3:]
        routed_records[target] = head.rstrip() + "\n  " + wiring + " ;"
        grown += 1

    body = "\n".join(routed_records[name] for name in order) + "\n"
    start, end = routed_nets.start(), routed_nets.end()
    spliced = routed_text[:start] + f"NETS {len(order)} ;\n" + body + "END NETS" + routed_text[end:]
    with open(args.out, "w") as out:
        out.write(spliced)
    print(f"def_splice: {replaced} nets routed anew, {added} new nets, {grown} nets grown by a branch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
