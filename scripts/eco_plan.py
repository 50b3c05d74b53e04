#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_plan.py    New logic of a functional ECO, from synthesis
# ----------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_mesh import CheckError, Netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")

# Synthesis names the gates it makes by number, so equal names in two
# netlists say nothing. Registers and instantiated cells keep RTL names.
GENERATED = re.compile(r"^_\d+_$")


def base_name(instance):
    """Instance name without synthesis's cell-type suffix."""
    return instance.split("$")[0]


def pin_direction(netlist, cell, pin):
    direction = netlist.lef[cell].get(pin)
    if direction is None:
        raise CheckError(f"{cell} has no pin {pin}")
    return direction


class Plan:
    """The new registers' and ports' fan-in cones, cut at what the layout holds."""

    def __init__(self, synth, layout, registers, ports):
        self.synth = synth
        self.layout = layout
        self.layout_names = {}
        for instance in layout.cells:
            if not GENERATED.match(base_name(instance)):
                self.layout_names.setdefault(base_name(instance), instance)
        self.new_flops = sorted((name for name in synth.cells
                                 if any(fnmatch.fnmatchcase(base_name(name), p) for p in registers)),
                                key=bit_order)
        if not self.new_flops:
            raise CheckError(f"no register of the synthesized netlist matches {' '.join(registers)}")
        for name in self.new_flops:
            if base_name(name) in self.layout_names:
                raise CheckError(f"{name} is already in the layout")
            if not FLOP.match(synth.cells[name][0]):
                raise CheckError(f"{name} is a {synth.cells[name][0]}, not a flop")
        self.ports = ports
        self.tokens = {}
        self.gates = []
        self.visited = set()
        self.leaves = collections.OrderedDict()

    def layout_pin(self, instance, pin):
        name = self.layout_names[base_name(instance)]
        cell, connections = self.layout.cells[name]
        if pin not in connections:
            raise CheckError(f"layout {name} ({cell}) has no connection on {pin}")
        return name, pin

    def port_token(self, port):
        """An input port, taken at the port ahead of any port buffer."""
        if self.layout.find(port) not in self.layout.loads:
            raise CheckError(f"input port {port} has no load in the layout")
        return f"I:{port}"

    def token(self, net):
        """Token of a synthesized net: a layout pin, a port or a new net."""
        net = self.synth.find(net)
        if net in self.tokens:
            return self.tokens[net]
        drivers = self.synth.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"synthesized net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if not instance:
            token = self.port_token(pin)
            self.leaves[token] = f"port {pin}"
        elif instance in self.new_flops:
            token = f"N:{net}"
        elif base_name(instance) in self.layout_names:
            name, pin = self.layout_pin(instance, pin)
            token = f"I:{name}/{pin}"
            self.leaves[token] = f"{self.synth.cells[instance][0]} {base_name(instance)}"
        else:
            token = self.output_token(net)
            self.tokens[net] = token
            self.add_gate(instance)
        self.tokens[net] = token
        return token

    def add_gate(self, instance):
        if instance in self.visited:
            return
        self.visited.add(instance)
        cell, connections = self.synth.cells[instance]
        if FLOP.match(cell):
            raise CheckError(f"the cone reaches {instance}, a register that the layout lacks")
        pins = {}
        for pin, net in sorted(connections.items()):
            if pin_direction(self.synth, cell, pin) == "INPUT":
                pins[pin] = self.token(net)
        for pin, net in sorted(connections.items()):
            if pin_direction(self.synth, cell, pin) == "OUTPUT":
                pins[pin] = self.output_token(net)
        self.gates.append((instance, cell, pins))

    def output_token(self, net):
        net = self.synth.find(net)
        for port in self.ports:
            if self.synth.find(port) == net:
                return f"P:{port}"
        return self.tokens.setdefault(net, f"N:{net}")

    def build(self):
        for name in self.new_flops:
            cell, connections = self.synth.cells[name]
            self.token(connections["D"])
            self.output_token(connections["QN"])
        for port in self.ports:
            net = self.synth.find(port)
            instance, pin = self.synth.driver(net)
            if not instance:
                raise CheckError(f"port {port} is driven by an input port")
            if instance in self.new_flops:
                continue
            self.add_gate(instance)


def bit_order(name):
    match = re.search(r"\[(\d+)\]", name)
    return (base_name(name).split("[")[0], int(match.group(1)) if match else 0)


def scan_successor(layout, flop):
    """The load on a flop's output that leads to the next scan input."""
    cell, connections = layout.cells[flop]
    net = layout.find(connections["QN"])
    found = []
    for instance, pin in layout.loads.get(net, []):
        if reaches_scan_input(layout, instance, pin, 0):
            found.append((instance, pin))
    if len(found) != 1:
        raise CheckError(f"{flop}: {len(found)} scan successors")
    return found[0]


def reaches_scan_input(layout, instance, pin, depth):
    cell, connections = layout.cells[instance]
    if FLOP.match(cell):
        return pin == "SI"
    if depth < 8 and re.match(r"^(BUF|HB|INV)", cell):
        for load, load_pin in layout.loads.get(layout.find(connections["Y"]), []):
            if reaches_scan_input(layout, load, load_pin, depth + 1):
                return True
    return False


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="patched RTL synthesized to spare masters")
    parser.add_argument("layout", help="netlist of the database that the ECO starts from")
    parser.add_argument("--registers", nargs="+", required=True, help="new registers (patterns)")
    parser.add_argument("--ports", nargs="+", required=True, help="outputs that the change drives")
    parser.add_argument("--scan-after", required=True, help="register that the new flops follow in its chain")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synth = Netlist(args.synth, "psd_top", args.lef_dir)
    layout = Netlist(args.layout, "psd_top", args.lef_dir)
    plan = Plan(synth, layout, args.registers, args.ports)
    plan.build()

    anchor = plan.layout_names.get(args.scan_after)
    if anchor is None:
        raise CheckError(f"no register {args.scan_after} in the layout")
    load, load_pin = scan_successor(layout, anchor)

    lines = ["# Generated by scripts/eco_plan.py", ""]
    lines.append(f"anchor {{{anchor}}}")
    lines.append(f"scan_successor {{{load}}} {load_pin}")
    for index, name in enumerate(plan.new_flops):
        cell, connections = synth.cells[name]
        d_token = plan.tokens[synth.find(connections["D"])]
        qn_token = plan.output_token(connections["QN"])
        lines.append(f"flop {{{base_name(name)}}} {cell} {{D {{{d_token}}} QN {{{qn_token}}}}}")
    for instance, cell, pins in plan.gates:
        body = " ".join(f"{pin} {{{token}}}" for pin, token in pins.items())
        lines.append(f"gate {{{instance}}} {cell} {{{body}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = collections.Counter(cell for _, cell, _ in plan.gates)
    print(f"eco_plan: {len(plan.new_flops)} flops, {len(plan.gates)} gates")
    for cell, count in sorted(counts.items()):
        print(f"eco_plan:   {cell:24s} {count}")
    for token, what in plan.leaves.items():
        print(f"eco_plan: input {token} ({what})")
    print(f"eco_plan: scan chain continues from {anchor} through the new flops to {load}/{load_pin}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"eco_plan: ERROR {error}")
        sys.exit(2)
