#!/usr/bin/env python3
"""Reader of flat gate-level Verilog netlists and of LEF pin directions, for the late-change scripts."""

import re


class NetlistError(Exception):
    pass


FUNCTION = re.compile(r"^(.+?)x(?:p?\d+)+f?_ASAP7_75t_[A-Z]+$")


def function(cell):
    """A cell's logic function: its name without drive strength and threshold voltage."""
    match = FUNCTION.match(cell)
    return match.group(1) if match else cell


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
    return pattern.findall(text)


class Netlist:
    """A flat gate-level module: ports, instances with their pin nets, and assigns."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.aliases = []
        self.parse(tokens(open(path).read()))
        self.index()

    def parse(self, words):
        position = 0

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        def name(word):
            return word[1:] if word.startswith("\\") else word

        while position < len(words) and words[position] != "module":
            position += 1
        take()
        self.module = name(take())
        while take() != ";":
            pass
        while position < len(words):
            word = take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bits = (high, low)
                while True:
                    signal = name(take())
                    if bits:
                        self.ranges[signal] = bits
                    expanded = self.expand(signal) if bits else [signal]
                    if word == "input":
                        self.inputs += expanded
                    elif word == "output":
                        self.outputs += expanded
                    elif word == "inout":
                        raise NetlistError(f"{self.path}: inout {signal}")
                    if take() == ";":
                        break
                continue
            if word == "assign":
                left, position = self.expression(words, position)
                if take() != "=":
                    raise NetlistError(f"{self.path}: assign without '='")
                right, position = self.expression(words, position)
                take()
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                self.aliases += list(zip(left, right))
                continue
            cell = name(word)
            if words[position] == "#":
                raise NetlistError(f"{self.path}: parameters on {cell}")
            instance = name(take())
            if take() != "(":
                raise NetlistError(f"{self.path}: instance {instance} without pins")
            connections = {}
            while words[position] != ")":
                if take() != ".":
                    raise NetlistError(f"{self.path}: positional pins on {instance}")
                pin = name(take())
                take()
                if words[position] == ")":
                    take()
                    bits = []
                else:
                    bits, position = self.expression(words, position)
                    take()
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if words[position] == ",":
                    take()
            take()
            take()
            self.cells[instance] = cell
            self.pins[instance] = connections
        raise NetlistError(f"{self.path}: no endmodule")

    def expand(self, signal):
        high, low = self.ranges[signal]
        step = -1 if high >= low else 1
        return [f"{signal}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, words, position):
        """Bits of a net expression, most significant first, and the position after it."""
        word = words[position]
        if word == "{":
            position += 1
            bits = []
            while words[position] != "}":
                part, position = self.expression(words, position)
                bits += part
                if words[position] == ",":
                    position += 1
            return bits, position + 1
        match = re.match(r"^(\d+)'([bBhHdD])([0-9a-fA-F_xXzZ]+)$", word)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
        signal = word[1:] if word.startswith("\\") else word
        position += 1
        if position < len(words) and words[position] == "[":
            index = int(words[position + 1])
            if words[position + 2] != "]":
                raise NetlistError(f"{self.path}: part select of {signal}")
            return [f"{signal}[{index}]"], position + 3
        if signal in self.ranges:
            return self.expand(signal), position
        return [signal], position

    def index(self):
        """The driver of every net, through assigns, and the loads of every net."""
        self.alias = {}
        for left, right in self.aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for signal in self.inputs:
            self.driver[signal] = ("port", signal)
        for instance, connections in self.pins.items():
            cell = self.cells[instance]
            if cell not in self.directions:
                raise NetlistError(f"{self.path}: no LEF for {cell}")
            for pin, net in connections.items():
                base = pin.split("[")[0]
                direction = self.directions[cell].get(pin, self.directions[cell].get(base))
                if direction is None:
                    raise NetlistError(f"{self.path}: {cell} has no pin {pin}")
                net = self.resolve(net)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def lef_directions(paths):
    """Pin directions of every LEF macro, and whether it is a block or a core cell."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {"__macro__": False}
            elif macro and words[0] == "CLASS" and len(words) > 1 and pin is None:
                directions[macro]["__macro__"] = words[1] == "BLOCK"
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].upper()
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions
