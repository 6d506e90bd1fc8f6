#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate netlist."""

import argparse
import glob
import os
import random
import re
import sys

from gate_sim import (MEMORY_MODELS, NetlistError, cell_wrappers, kit_models, kit_ports, masters, read_netlist,
                      run_simulator)

LANES = ["u_lane_xpos", "u_lane_xneg", "u_lane_ypos", "u_lane_yneg", "u_lane_zpos", "u_lane_zneg"]
LANE_CHAINS = 4
CLOCKS = {"clk", "ring_clk"}
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "ring_rst_n"}
MARGIN = 64
PULSE_GAP = 24


class ChainError(Exception):
    pass


class Connectivity:
    """Loads of every net of one module, with assigned nets merged."""

    def __init__(self, module, modules, directions):
        self.parent = {}
        for target, source in module.assigns:
            target, source = self.root(target), self.root(source)
            if target != source:
                self.parent[target] = source
        self.loads = {}
        self.outputs = {}
        self.pin_nets = {}
        for instance in module.instances:
            child = modules.get(instance.master)
            nets = {}
            for pin, bits in instance.pins.items():
                if child:
                    if pin not in child.ports:
                        raise ChainError(f"{instance.name} connects {pin}, which {child.name} lacks")
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        raise ChainError(f"{instance.name}.{pin} has {len(bits)} bits, not {len(names)}")
                    pairs = zip(names, bits)
                    direction = child.ports[pin]
                else:
                    pairs = [(pin, bit) for bit in bits]
                    kit_name = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", instance.master)
                    direction = directions.get(kit_name, {}).get(pin)
                for name, bit in pairs:
                    nets[name] = self.root(bit)
                    if direction == "input":
                        self.loads.setdefault(nets[name], []).append((instance, name))
            self.pin_nets[instance.name] = nets
        for bit in module.port_bits("output"):
            self.outputs[self.root(bit)] = bit

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def reached(self, net, modules):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        front = [(self.root(net), 0)]
        seen = set()
        while front:
            net, inverted = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.outputs.get(net, "").startswith("scan_out["):
                found.append(("port", self.outputs[net], inverted))
            for instance, pin in self.loads.get(net, []):
                master = instance.master
                if master in modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverted))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", instance, inverted))
                elif pin == "A" and master.startswith(("BUF", "HB")):
                    front.append((self.pin_nets[instance.name]["Y"], inverted))
                elif pin == "A" and master.startswith(("INV", "CKINV")):
                    front.append((self.pin_nets[instance.name]["Y"], 1 - inverted))
        return found


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.views = {}
        self.traced = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = Connectivity(self.modules[name], self.modules, self.directions)
        return self.views[name]

    def trace(self, name, start):
        """Flops, inversions and end port of the chain from one scan input of a module."""
        key = (name, start)
        if key in self.traced:
            return self.traced[key]
        view = self.view(name)
        flops = []
        blocks = []
        inverted = 0
        net = start
        seen = set()
        while True:
            found = view.reached(net, self.modules)
            if not found:
                raise ChainError(f"chain from {name}.{start} stops at net {net} after {len(flops)} flops")
            if len(found) > 1:
                ends = ", ".join(describe(item) for item in found[:4])
                raise ChainError(f"chain from {name}.{start} forks at net {net} into {ends}")
            kind, item, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                break
            if kind == "flop":
                if item.name in seen:
                    raise ChainError(f"chain from {name}.{start} loops at {item.name}")
                seen.add(item.name)
                flops.append(item.name)
                inverted ^= 1
                net = view.pin_nets[item.name].get("QN")
                if net is None:
                    raise ChainError(f"scan flop {item.name} has no QN connection")
                continue
            instance, pin = item
            inner = self.trace(instance.master, pin)
            flops.extend(f"{instance.name}.{flop}" for flop in inner["flops"])
            blocks.append((instance.name, pin, inner["end"]))
            inverted ^= inner["inverted"]
            net = view.pin_nets[instance.name].get(inner["end"])
            if net is None:
                raise ChainError(f"{instance.name}.{inner['end']} is not connected")
        result = {"flops": flops, "inverted": inverted, "end": item, "blocks": blocks}
        self.traced[key] = result
        return result

    def scan_flops(self, name):
        count = 0
        for instance in self.modules[name].instances:
            if instance.master in self.modules:
                count += self.scan_flops(instance.master)
            elif instance.master.startswith("SDF"):
                count += 1
        return count


def describe(item):
    kind, target, _ = item
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"flop {target.name}"
    return f"{target[0].name}.{target[1]}"


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"no module {wanted} in the netlists")
        return wanted
    used = {instance.master for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"netlists have {len(roots)} top modules: {' '.join(roots)}")
    return roots[0]


def lane_order_faults(top, chains):
    """Engine chain 4i + c must run through chain c of lane i, and the engine's own chains through no lane."""
    faults = []
    if not any(instance.master == "pwt_lane" for instance in top.instances):
        return faults
    for index, chain in chains.items():
        if chain is None:
            continue
        lane, bit = divmod(index, LANE_CHAINS)
        wanted = [(LANES[lane], f"scan_in[{bit}]", f"scan_out[{bit}]")] if lane < len(LANES) else []
        if chain["blocks"] != wanted:
            seen = ", ".join(f"{block}.{entry} to {end}" for block, entry, end in chain["blocks"]) or "no lane"
            expected = ", ".join(f"{block}.{entry} to {end}" for block, entry, end in wanted) or "no lane"
            faults.append(f"chain {index} runs through {seen}, not {expected}")
    return faults


def harness(top, width, cycles, folder):
    connections = []
    for name in top.port_order:
        direction = top.ports[name]
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    stimulus = os.path.abspath(os.path.join(folder, "stimulus.memb"))
    response = os.path.abspath(os.path.join(folder, "response.txt"))
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer response;

  {top.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Inputs change after the falling edge, and scan_out is read just before the rising edge
  initial begin
    $readmemb("{stimulus}", stimulus);
    response = $fopen("{response}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%b\\n", scan_out);
      if (cycle % 256 == 0) $display("scan_shift cycle %0d", cycle);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(response);
    $display("scan_shift done, %0d cycles", {cycles});
    $finish;
  end

endmodule
"""
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write(text)
    return path


def pulses(generator, cycles):
    """Zeros with a burst of one to four ones starting, on average, every PULSE_GAP cycles."""
    bits = []
    while len(bits) < cycles:
        bits += ["0"] * generator.randint(1, 2 * PULSE_GAP) + ["1"] * generator.randint(1, 4)
    return "".join(bits[:cycles])


def fit(sent, seen, cycles):
    """Shortest latency and polarity that explain a chain's output, if any."""
    for latency in range(0, cycles - 16):
        for polarity in (0, 1):
            if all(seen[cycle] == str(int(sent[cycle - latency]) ^ polarity) for cycle in range(latency, cycles)):
                return latency, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist, the top's first and then its blocks")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Netlists and chains
    modules = {}
    for path in args.netlist:
        if not os.path.exists(path):
            raise NetlistError(f"no netlist {path}")
        read_netlist(path, modules)
    top = modules[find_top(modules, args.top)]
    if top.ranges.get("scan_in") is None or top.ranges.get("scan_out") != top.ranges["scan_in"]:
        raise NetlistError(f"{top.name} has no matching scan_in and scan_out buses")
    high, low = top.ranges["scan_in"]
    width = abs(high - low) + 1
    models = kit_models()
    design = Design(modules, kit_ports(models))
    chains = {}
    for index in range(width):
        try:
            chain = design.trace(top.name, f"scan_in[{index}]")
            if chain["end"] != f"scan_out[{index}]":
                failures.append(f"chain {index} ends at {chain['end']}")
            chains[index] = chain
        except ChainError as error:
            failures.append(str(error))
            chains[index] = None
    failures += lane_order_faults(top, chains)
    total = design.scan_flops(top.name)
    chained = sum(len(chain["flops"]) for chain in chains.values() if chain)
    if all(chains.values()) and chained != total:
        failures.append(f"{total - chained} of {total} scan flops are in no chain")
    lengths = [len(chain["flops"]) if chain else 0 for chain in chains.values()]

    # Stimulus, harness and models
    cycles = max(lengths + [total // width]) + MARGIN
    # Sparse pulses in place of random bits: every flop still sees both values, but the logic behind
    # the chains stays quiet, which keeps the four-state simulation of the whole engine short
    generator = random.Random(args.seed)
    sent = {index: pulses(generator, cycles) for index in range(width)}
    with open(os.path.join(args.out, "stimulus.memb"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(sent[index][cycle] for index in reversed(range(width))) + "\n")
    bench = harness(top, width, cycles, args.out)
    wrappers = os.path.join(args.out, "cells.v")
    cell_wrappers(masters(modules), models, wrappers)
    memories = sorted(glob.glob(MEMORY_MODELS))
    files = models + [wrappers] + memories + list(reversed(args.netlist)) + [bench]

    # Shift
    response = os.path.join(args.out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    log = os.path.join(args.out, "sim.log")
    status, output = run_simulator(files, "scan_shift_tb", args.out, log, args.timeout)
    if status != 0 or "scan_shift done" not in output:
        raise NetlistError(f"simulation ended with {status} before the last cycle, see {log}")
    rows = [line.strip() for line in open(response)]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise NetlistError(f"{response} has {len(rows)} rows, {cycles} expected")

    # Each output must be the input of its chain's length earlier, inverted once for each inversion
    for index in range(width):
        seen = "".join(row[width - 1 - index] for row in rows)
        chain = chains[index]
        if chain:
            length, polarity = len(chain["flops"]), chain["inverted"]
            wrong = [cycle for cycle in range(length, cycles)
                     if seen[cycle] != str(int(sent[index][cycle - length]) ^ polarity)]
            if not wrong:
                continue
            measured = fit(sent[index], seen, cycles)
            found = f"fits {measured[0]} flops{' inverted' if measured[1] else ''}" if measured else "fits no length"
            failures.append(f"chain {index}: scan_out[{index}] wrong from cycle {wrong[0]} ('{seen[wrong[0]]}'), "
                            f"{len(wrong)} of {cycles - length} cycles; expected {length} flops"
                            f"{' inverted' if polarity else ''}, output {found}")
        else:
            measured = fit(sent[index], seen, cycles)
            if measured:
                failures.append(f"chain {index}: the simulation shifts through {measured[0]} flops, "
                                "but the netlist trace failed")

    for failure in failures:
        print(f"FAIL {failure}")
    shown = " ".join(str(length) for length in lengths)
    print(f"scan_shift {top.name}: {width} chains, lengths {shown}, {cycles} shift cycles, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, ChainError, OSError) as error:
        print(f"FAIL scan_shift cannot run: {error}")
        sys.exit(1)
