#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_mesh.py    Two mesh_clk register stages on every mesh bit
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
RISING_FLOP = re.compile(r"^(DFFHQNx|DFFHQx|SDFHx)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Kit pin directions
# ----------------------------------------------------------------------

def read_lef_pins(lef_dir):
    cells = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF in {lef_dir}")
    for path in files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse_modules(tokens):
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CheckError(f"expected '{token}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def until(stops):
        nonlocal position
        start = position
        depth = 0
        while depth or tokens[position] not in stops:
            if tokens[position] in "({":
                depth += 1
            elif tokens[position] in ")}":
                depth -= 1
            position += 1
        return tokens[start:position]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            position += 1
            module.ports = [t for t in until(")") if t != ","]
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                position += 1
                words = until(";")
                position += 1
                width = None
                if words and words[0] == "[":
                    close = words.index("]")
                    width = (int(words[1]), int(words[3]))
                    words = words[close + 1:]
                for name in words:
                    if name == ",":
                        continue
                    if width:
                        module.ranges[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
            elif word == "assign":
                position += 1
                left = until("=")
                position += 1
                right = until(";")
                position += 1
                module.assigns.append((left, right))
            elif word == "endmodule":
                break
            else:
                cell = word
                position += 1
                if tokens[position] == "#":
                    position += 1
                    until(")")
                    position += 1
                name = tokens[position]
                position += 1
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"{module.name}/{name}: ordered connections are not read")
                    pin = tokens[position + 1]
                    position += 2
                    expect("(")
                    connections[pin] = until(")")
                    position += 1
                position += 1
                expect(";")
                module.instances.append((cell, name, connections))
        position += 1
    return modules


def bit_names(module, expression):
    """Expand a connection or assign expression into one name per bit, MSB first."""
    if not expression:
        return []
    if expression[0] == "{":
        items, depth, current = [], 0, []
        for token in expression[1:-1]:
            if token == "," and depth == 0:
                items.append(current)
                current = []
                continue
            depth += token in "{("
            depth -= token in "})"
            current.append(token)
        items.append(current)
        return [bit for item in items for bit in bit_names(module, item)]
    head = expression[0]
    constant = re.match(r"(\d*)'[sS]?([bBhH])([0-9a-fA-FxXzZ_]+)$", head)
    if constant:
        digits = constant.group(3).replace("_", "")
        if constant.group(2) in "hH":
            digits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
        width = int(constant.group(1) or len(digits))
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + d.lower() for d in digits]
    if len(expression) == 1:
        if head in module.ranges:
            msb, lsb = module.ranges[head]
            step = -1 if msb >= lsb else 1
            return [f"{head}[{i}]" for i in range(msb, lsb + step, step)]
        return [head]
    if expression[1] == "[" and expression[-1] == "]":
        inner = expression[2:-1]
        if len(inner) == 1:
            return [f"{head}[{inner[0]}]"]
        if len(inner) == 3 and inner[1] == ":":
            msb, lsb = int(inner[0]), int(inner[2])
            step = -1 if msb >= lsb else 1
            return [f"{head}[{i}]" for i in range(msb, lsb + step, step)]
    raise CheckError(f"{module.name}: cannot read expression {' '.join(expression)}")


class Netlist:
    """Flat view: each cell pin on a net, nets joined through assigns."""

    def __init__(self, path, top, lef_dir):
        try:
            with open(path) as handle:
                tokens = tokenize(handle.read())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.modules = parse_modules(tokens)
        if top not in self.modules:
            raise CheckError(f"{path}: no module {top}")
        self.lef = read_lef_pins(lef_dir)
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.top = self.modules[top]
        self.inputs = set()
        for port, direction in self.top.directions.items():
            if direction == "input":
                self.inputs.update(bit_names(self.top, [port]))
        self.flatten(self.top, "", {})
        self.drivers = {}
        self.loads = {}
        for name, (cell, connections) in self.cells.items():
            for pin, net in connections.items():
                net = self.find(net)
                direction = self.lef[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {cell} has no pin {pin} in the LEF")
                table = self.drivers if direction == "OUTPUT" else self.loads
                table.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(self.find(port), []).append(("", port))

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep constants and top-level names as the representative
        if second.startswith("1'b") or "/" not in second and "/" in first:
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, port_map):
        def local(bit):
            if bit.startswith("1'b"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            left_bits = bit_names(module, left)
            right_bits = bit_names(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign widths differ: {' '.join(left)}")
            for a, b in zip(left_bits, right_bits):
                self.join(local(a), local(b))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, expression in connections.items():
                    inner = bit_names(child, [pin])
                    outer = [local(b) for b in bit_names(module, expression)]
                    if len(inner) != len(outer):
                        raise CheckError(f"{prefix}{name}.{pin}: width {len(outer)}, port {len(inner)}")
                    child_map.update(zip(inner, outer))
                self.flatten(child, f"{prefix}{name}/", child_map)
                continue
            if cell not in self.lef:
                raise CheckError(f"{prefix}{name}: cell {cell} is in no LEF and no module")
            pins = {}
            for pin, expression in connections.items():
                bits = bit_names(module, expression)
                if len(bits) == 1:
                    pins[pin] = local(bits[0])
                elif bits:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = local(bit)
            self.cells[prefix + name] = (cell, pins)

    def driver(self, net):
        drivers = self.drivers.get(self.find(net), [])
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def trace_back(self, net):
        """Follow buffers and inverters back from a net; return driver and inversions."""
        inversions = 0
        for _ in range(64):
            instance, pin = self.driver(net)
            if not instance:
                return instance, pin, inversions
            cell, connections = self.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = connections["A"]
                continue
            return instance, pin, inversions
        raise CheckError(f"buffer loop behind {net}")


# ----------------------------------------------------------------------
# Mesh stages
# ----------------------------------------------------------------------

def check_flop(netlist, instance, pin, clock):
    if not instance:
        raise CheckError(f"reached port {pin}, not a flop")
    cell, connections = netlist.cells[instance]
    if not RISING_FLOP.match(cell) or pin not in ("Q", "QN"):
        raise CheckError(f"reached {instance} ({cell}) pin {pin}, not a rising-edge flop")
    root, root_pin, inversions = netlist.trace_back(connections["CLK"])
    if root or root_pin != clock or inversions % 2:
        raise CheckError(f"{instance} is clocked from {root or 'port'} {root_pin}, not {clock}")
    return connections["D"], int(pin == "QN")


def check_bit(netlist, bus, index, clock):
    output = f"mesh_out_{bus}[{index}]"
    instance, pin, inversions = netlist.trace_back(output)
    data, inverted = check_flop(netlist, instance, pin, clock)
    east = instance
    inversions += inverted
    instance, pin, count = netlist.trace_back(data)
    data, inverted = check_flop(netlist, instance, pin, clock)
    west = instance
    inversions += count + inverted
    instance, pin, count = netlist.trace_back(data)
    inversions += count
    if instance or pin != f"mesh_in_{bus}[{index}]":
        raise CheckError(f"{output}: third stage {instance} {pin}, expected port mesh_in_{bus}[{index}]")
    if inversions % 2:
        raise CheckError(f"{output}: inverted with respect to mesh_in_{bus}[{index}]")
    return west, east


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="psd_top")
    parser.add_argument("--data-bits", type=int, default=512)
    parser.add_argument("--ctrl-bits", type=int, default=32)
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top, args.lef_dir)
    misses = []
    stages = set()
    for bus, width in (("data", args.data_bits), ("ctrl", args.ctrl_bits)):
        for direction in ("in", "out"):
            port = f"mesh_{direction}_{bus}"
            declared = netlist.top.ranges.get(port)
            if not declared or abs(declared[0] - declared[1]) + 1 != width:
                raise CheckError(f"port {port} is not {width} bits wide")
        for index in range(width):
            try:
                stages.update(check_bit(netlist, bus, index, "mesh_clk"))
            except CheckError as error:
                misses.append(str(error))

    bits = args.data_bits + args.ctrl_bits
    print(f"FIGURE mesh_bits {bits}")
    print(f"FIGURE mesh_bits_failing {len(misses)}")
    print(f"FIGURE mesh_flops {len(stages)}")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    failed = bool(misses) or len(stages) != 2 * bits
    print("check_mesh: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_mesh: ERROR {error}")
        sys.exit(2)
    except (IndexError, ValueError) as error:
        print(f"check_mesh: ERROR netlist not understood ({error})")
        sys.exit(2)
