# ----------------------------------------------------------------------
# enable_reading.py    Added clock gates read as register enables
# ----------------------------------------------------------------------

import argparse
import re
import sys

from pyosys import libyosys as ys

FLOP_PATTERN = re.compile(r"DFFHQN?x\d+_ASAP7_75t_(L|SL|R)$")
MACRO_PATTERN = re.compile(r"fakeram7_\w+$")
GATE_PATTERN = re.compile(r"ICGx\d+_ASAP7_75t_\w+$")
REGISTER_PATTERN = re.compile(r"\$(dff|dffe|adff|adffe|sdff|sdffe|sdffce|dffsr|dffsre|aldff|aldffe)$")
MACRO_ENABLE_PIN = "ce_in"
MACRO_CLOCK_PIN = "clk"

ENABLE_OR = "OR2x2_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
SELECT = "AO22x1_ASAP7_75t_L"


def identifier(name):
    return ys.IdString("\\" + name)


def plain(name):
    text = name.str()
    return text[1:] if text.startswith("\\") else text


def cell_type(cell):
    return plain(cell.type)


def port(cell, name):
    return cell.getPort(identifier(name))


def bit_key(bit):
    """A hashable name of one bit: wire and offset, or the constant."""
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def hdl_name(wire, offset):
    """The name of a wire bit as the source writes it."""
    name = plain(wire.name)
    if wire.width == 1 and wire.start_offset == 0:
        return name
    index = wire.start_offset + (wire.width - 1 - offset if wire.upto else offset)
    return f"{name}[{index}]"


def bits(signal):
    return [signal[index] for index in range(signal.size())]


# ----------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------

class Nets:
    """Bits joined by the module's assignments, with the pins on each."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for left_bit, right_bit in zip(bits(left), bits(right)):
                self.join(bit_key(left_bit), bit_key(right_bit))

        # The RTL frontend writes a plain assignment as a buffer cell.
        for cell in module.cells_.values():
            if cell_type(cell) in ("$buf", "$pos") and port(cell, "A").size() == port(cell, "Y").size():
                for input_bit, output_bit in zip(bits(port(cell, "A")), bits(port(cell, "Y"))):
                    self.join(bit_key(input_bit), bit_key(output_bit))

        self.pins = {}
        for cell in module.cells_.values():
            for name, signal in cell.connections().items():
                for index, bit in enumerate(bits(signal)):
                    self.pins.setdefault(self.find(bit_key(bit)), []).append((cell, plain(name), index))
        self.ports = set()
        for wire in module.wires_.values():
            if wire.port_output:
                for offset in range(wire.width):
                    self.ports.add(self.find((wire.name.str(), offset)))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def same(self, first, second):
        return self.find(bit_key(first)) == self.find(bit_key(second))

    def loads(self, bit, driver):
        """Every pin on the net of bit but the driver's own output."""
        return [pin for pin in self.pins.get(self.find(bit_key(bit)), []) if pin[0] is not driver]


# ----------------------------------------------------------------------
# Frozen reference
# ----------------------------------------------------------------------

def reference_names(design):
    """Clock gate instances and register bits of the frozen reference."""
    module = design.top_module()
    gates = set()
    registers = set()
    for cell in module.cells_.values():
        if GATE_PATTERN.match(cell_type(cell)):
            gates.add(plain(cell.name))
        elif REGISTER_PATTERN.match(cell_type(cell)):
            for bit in bits(port(cell, "Q")):
                if bit.wire is not None:
                    registers.add(hdl_name(bit.wire, bit.offset))
    return gates, registers


# ----------------------------------------------------------------------
# Register aliases of the patched RTL
# ----------------------------------------------------------------------

def register_aliases(design, frozen_registers):
    """Each register bit of the patched RTL whose name the frozen design
    lacks, with the frozen register name that an assignment gives it."""
    module = design.top_module()
    nets = Nets(module)
    names = {}
    for wire in module.wires_.values():
        if wire.name.isPublic():
            for offset in range(wire.width):
                names.setdefault(nets.find((wire.name.str(), offset)), []).append(hdl_name(wire, offset))
    aliases = {}
    for cell in module.cells_.values():
        if not REGISTER_PATTERN.match(cell_type(cell)):
            continue
        for bit in bits(port(cell, "Q")):
            if bit.wire is None:
                continue
            joined = names.get(nets.find(bit_key(bit)), [])
            frozen = [name for name in joined if name in frozen_registers]
            if len(frozen) != 1:
                continue
            for name in joined:
                if name not in frozen_registers:
                    aliases[name] = frozen[0]
    return aliases


# ----------------------------------------------------------------------
# Reading of one gate
# ----------------------------------------------------------------------

class Reader:

    def __init__(self, module):
        self.module = module
        self.count = 0

    def wire(self, label):
        self.count += 1
        return ys.SigSpec(self.module.addWire(identifier(f"enable_reading_{label}_{self.count}"), 1))

    def cell(self, kind, label, pins):
        self.count += 1
        cell = self.module.addCell(identifier(f"enable_reading_{label}_{self.count}"), identifier(kind))
        for name, signal in pins.items():
            cell.setPort(identifier(name), signal)
        return cell

    def read_gate(self, gate, nets):
        """Move the gate's loads to its clock, with its enable on each flop.
        Returns the flops and macros moved, or raises on any other load."""
        name = plain(gate.name)
        clock = port(gate, "CLK")
        gated = port(gate, "GCLK")
        gate_enable = port(gate, "ENA")
        test_enable = port(gate, "SE")
        flops = []
        macros = []
        for cell, pin, _ in nets.loads(gated[0], gate):
            kind = cell_type(cell)
            if FLOP_PATTERN.match(kind) and pin == "CLK":
                flops.append(cell)
            elif MACRO_PATTERN.match(kind) and pin == MACRO_CLOCK_PIN:
                macros.append(cell)
            else:
                raise ValueError(f"{name}: gated clock reaches {plain(cell.name)}/{pin} ({kind}), "
                                 "which is neither a flop clock nor a macro clock")
        if nets.find(bit_key(gated[0])) in nets.ports:
            raise ValueError(f"{name}: gated clock reaches an output port")

        # Macros: the gate's enable must be the macro's own chip enable
        for macro in macros:
            chip_enable = port(macro, MACRO_ENABLE_PIN)
            if chip_enable.size() != 1 or not nets.same(chip_enable[0], gate_enable[0]):
                raise ValueError(f"{name}: enable is not the chip enable of {plain(macro.name)}")
            macro.setPort(identifier(MACRO_CLOCK_PIN), clock)

        # Flops: D becomes enable ? D : Q
        if flops:
            enable = self.wire("enable")
            self.cell(ENABLE_OR, "enable", {"A": gate_enable, "B": test_enable, "Y": enable})
            enable_low = self.wire("enable_low")
            self.cell(INVERTER, "enable_low", {"A": enable, "Y": enable_low})
        for flop in flops:
            if flop.hasPort(identifier("QN")):
                value = self.wire("value")
                self.cell(INVERTER, "value", {"A": port(flop, "QN"), "Y": value})
            else:
                value = port(flop, "Q")
            data = self.wire("data")
            self.cell(SELECT, "data", {"A1": enable, "A2": port(flop, "D"),
                                       "B1": enable_low, "B2": value, "Y": data})
            flop.setPort(identifier("D"), data)
            flop.setPort(identifier("CLK"), clock)

        self.module.remove(gate)
        return flops, macros


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="file list of the patched RTL")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    cells = " ".join(args.liberty)

    # Frozen reference
    reference = ys.Design()
    ys.run_pass(f"read_liberty -lib {cells}", reference)
    ys.run_pass(f"read_verilog {args.reference}", reference)
    ys.run_pass("hierarchy -top psd_top", reference)
    frozen_gates, frozen_registers = reference_names(reference)

    # Patched RTL
    rtl = ys.Design()
    ys.run_pass(f"read_liberty -lib {cells}", rtl)
    with open(args.rtl) as handle:
        sources = handle.read().split()
    ys.run_pass("read_slang --top psd_top " + " ".join(sources), rtl)
    ys.run_pass("hierarchy -top psd_top", rtl)
    ys.run_pass("proc", rtl)
    ys.run_pass("flatten", rtl)
    aliases = register_aliases(rtl, frozen_registers)

    # Patched netlist
    design = ys.Design()
    ys.run_pass(f"read_liberty -lib {cells}", design)
    ys.run_pass(f"read_verilog {args.netlist}", design)
    ys.run_pass("hierarchy -top psd_top", design)
    module = design.top_module()

    gates = sorted((cell for cell in module.cells_.values() if GATE_PATTERN.match(cell_type(cell))),
                   key=lambda cell: plain(cell.name))
    added = [gate for gate in gates if plain(gate.name) not in frozen_gates]

    lines = []
    reader = Reader(module)
    # The gated nets of two gates never meet, so one index serves all.
    nets = Nets(module)
    try:
        for gate in added:
            name = plain(gate.name)
            flops, macros = reader.read_gate(gate, nets)
            loads = ", ".join(plain(macro.name) for macro in macros) or f"{len(flops)} flops"
            lines.append(f"gate {name:52s} {loads}")
    except ValueError as error:
        print(f"enable_reading: FAIL {error}", file=sys.stderr)
        return 1

    # Register pairs
    pairs = 0
    paired = {}
    unpaired = []
    flop_name = re.compile(r"^(.*?)(\$[^$\[\]]*)?$")
    for cell in list(module.cells_.values()):
        if not FLOP_PATTERN.match(cell_type(cell)):
            continue
        base, suffix = flop_name.match(plain(cell.name)).groups()
        if base in frozen_registers:
            continue
        if base in aliases:
            if aliases[base] in paired:
                print(f"enable_reading: FAIL {base} and {paired[aliases[base]]} "
                      f"both stand for {aliases[base]}", file=sys.stderr)
                return 1
            new_name = identifier(aliases[base] + (suffix or ""))
            if module.cell(new_name) is not None:
                print(f"enable_reading: FAIL {base}: the netlist already holds {plain(new_name)}", file=sys.stderr)
                return 1
            paired[aliases[base]] = base
            module.rename(cell, new_name)
            lines.append(f"pair {base:52s} {aliases[base]}")
            pairs += 1
        else:
            unpaired.append(base)
    for base in unpaired:
        lines.append(f"unpaired {base}")

    # Ports that the reference lacks
    for name in args.remove_port:
        wire = module.wire(identifier(name))
        if wire is None or not wire.port_output:
            print(f"enable_reading: FAIL {name} is not an output port", file=sys.stderr)
            return 1
        wire.port_output = False
    module.fixup_ports()

    ys.run_pass(f"write_verilog -noattr {args.out}", design)

    summary = (f"enable_reading: {len(gates)} clock gates, {len(gates) - len(added)} as in the frozen design, "
               f"{len(added)} read as enables; {pairs} registers paired by alias, {len(unpaired)} unpaired")
    with open(args.record, "w") as record:
        record.write("\n".join(lines + [summary]) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
