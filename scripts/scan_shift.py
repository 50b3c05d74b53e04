#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py    Scan chain trace and shift-simulation inputs
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_mesh import BUFFER, INVERTER, CheckError, Netlist  # noqa: E402

CHAIN_CLOCKS = ["core_clk"] * 6 + ["mesh_clk", "apb_pclk"]
FLOP = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_TO_Q_NS = 0.02


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

def clock_root(netlist, net):
    for _ in range(64):
        instance, pin = netlist.driver(net)
        if not instance:
            return pin
        cell, connections = netlist.cells[instance]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = connections["A"]
        elif cell.startswith("ICG"):
            net = connections["CLK"]
        else:
            raise CheckError(f"clock net {net} is driven by {instance} ({cell})")
    raise CheckError(f"clock loop behind {net}")


def chain_steps(netlist, net, ends, inversions=0, depth=0):
    """Scan inputs and scan ports reached from a net through buffers and inverters."""
    net = netlist.find(net)
    steps = []
    if net in ends:
        steps.append(("port", ends[net], inversions))
    for instance, pin in netlist.loads.get(net, []):
        cell, connections = netlist.cells[instance]
        if pin == "SI" and cell.startswith("SDF"):
            steps.append(("flop", instance, inversions))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and depth < 32:
            steps += chain_steps(netlist, connections["Y"], ends,
                                 inversions + bool(INVERTER.match(cell)), depth + 1)
    return steps


def trace_chain(netlist, index, ends, chained):
    net = f"scan_in[{index}]"
    length = 0
    inversions = 0
    clocks = set()
    while True:
        steps = chain_steps(netlist, net, ends)
        if len(steps) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
            raise CheckError(f"chain {index}: after {length} flops the chain reaches {found}")
        kind, name, count = steps[0]
        inversions += count
        if kind == "port":
            if name != index:
                raise CheckError(f"chain {index} ends at scan_out[{name}]")
            return length, inversions % 2, clocks
        if name in chained:
            raise CheckError(f"chain {index}: {name} is already in a chain")
        chained.add(name)
        length += 1
        cell, connections = netlist.cells[name]
        clocks.add(clock_root(netlist, connections["CLK"]))
        inversions += 1
        net = connections["QN"]


# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

def read_spares(path, netlist):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read the spares list: {error}")
    spares = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5 or not all(re.fullmatch(r"-?\d+(\.\d*)?", word) for word in words[3:]):
            raise CheckError(f"{path} line {number}: not 'instance master cluster x_um y_um'")
        instance, master = words[:2]
        if netlist.cells.get(instance, (None,))[0] != master:
            raise CheckError(f"spare {instance} ({master}) is not an instance of that cell")
        spares[instance] = master
    if not spares:
        raise CheckError(f"{path} lists no spare cells")
    return spares


def unused_spare_flops(netlist, spares):
    """Listed flops whose data and scan pins sit on spare tie nets and
    whose outputs drive nothing."""
    def pins(instance, output):
        cell, connections = netlist.cells[instance]
        return [netlist.find(net) for pin, net in connections.items()
                if (netlist.lef[cell].get(pin) == "OUTPUT") == output]

    ties = set()
    for instance, master in spares.items():
        if master.startswith("TIE"):
            ties.update(pins(instance, True))
    unused = set()
    for instance, master in spares.items():
        if not FLOP.match(master):
            continue
        # The clock pin is left out, because the build hangs each spare
        # flop on a leaf of its cluster's clock tree.
        inputs = set(pins(instance, False)) - {netlist.find(netlist.cells[instance][1].get("CLK"))}
        if inputs <= ties and not any(netlist.loads.get(net) for net in pins(instance, True)):
            unused.add(instance)
    return unused


# ----------------------------------------------------------------------
# Cell models for the other threshold voltages
# ----------------------------------------------------------------------

def kit_ports(model_files):
    ports = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule",
                                 text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = direction
            ports[match.group(1)] = [(p.strip(), directions.get(p.strip())) for p in match.group(2).split(",") if p.strip()]
    return ports


def write_cell_models(path, masters, model_files, defined, physical):
    ports = kit_ports(model_files)
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        match = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if not match or master in defined:
            continue
        if master in physical:
            lines += [f"module {master};", "endmodule", ""]
            continue
        base, flavour = match.groups()
        sequential = SEQUENTIAL.match(base)
        if flavour == "R":
            if sequential:
                raise CheckError(f"{master}: no delayed model for an RVT register")
            continue
        if base not in ports:
            raise CheckError(f"{master}: no kit model {base}_ASAP7_75t_R")
        names = [name for name, _ in ports[base]]
        lines.append(f"module {master} ({', '.join(names)});")
        for name, direction in ports[base]:
            lines.append(f"  {direction} {name};")
        if sequential:
            # Registers switch 20 ps after the clock, so that zero-delay clock buffers and gates
            # have settled everywhere before data moves and no flop samples its neighbour's new value.
            outputs = [name for name, direction in ports[base] if direction == "output"]
            for name in outputs:
                lines.append(f"  wire {name}_cell;")
                lines.append(f"  assign #{CLOCK_TO_Q_NS} {name} = {name}_cell;")
            pins = ", ".join(f".{n}({n}_cell)" if n in outputs else f".{n}({n})" for n in names)
        else:
            pins = ", ".join(f".{n}({n})" for n in names)
        lines.append(f"  {base}_ASAP7_75t_R u_cell ({pins});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare_cell_models(netlist, out_dir, models, cell_dir):
    """Write the Vt wrappers for a netlist; return every cell model file to compile."""
    defined = set()
    for path in models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    model_files = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not model_files:
        raise CheckError(f"no cell models in {cell_dir}")
    masters = {cell for cell, _ in netlist.cells.values()}
    physical = {m for m in masters
                if not {"INPUT", "OUTPUT"} & set(netlist.lef.get(m, {}).values())}
    wrappers = os.path.join(out_dir, "cells_vt.v")
    write_cell_models(wrappers, masters, model_files, defined, physical)
    return model_files + [wrappers]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="psd_top")
    parser.add_argument("--models", nargs="*", default=[], help="project cell and macro models")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--cell-dir", default=os.path.join(platform, "verilog", "stdcell"))
    parser.add_argument("--spares", help="spare and tie cells; unused spare flops are counted apart")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top, args.lef_dir)
    ends = {netlist.find(f"scan_out[{i}]"): i for i in range(len(CHAIN_CLOCKS))}

    # Trace every chain
    chained = set()
    misses = 0
    plusargs = []
    for index, expected in enumerate(CHAIN_CLOCKS):
        length, inverted, clocks = trace_chain(netlist, index, ends, chained)
        print(f"FIGURE scan_chain{index}_length {length}")
        print(f"note: chain {index} inverts {inverted}, clocks {' '.join(sorted(clocks)) or 'none'}")
        if clocks != {expected}:
            print(f"MISS chain {index} is clocked by {sorted(clocks)}, not {expected}")
            misses += 1
        plusargs += [f"+chain_length{index}={length}", f"+chain_invert{index}={inverted}"]

    spares = read_spares(args.spares, netlist) if args.spares else {}
    unused = unused_spare_flops(netlist, spares)
    flops = [name for name, (cell, _) in netlist.cells.items() if FLOP.match(cell)]
    unchained = [name for name in flops if name not in chained and name not in unused]
    print(f"FIGURE scan_flops {len(chained)}")
    print(f"FIGURE scan_flops_unchained {len(unchained)}")
    if args.spares:
        print(f"FIGURE scan_spare_flops_unused {len(unused)}")
    for name in unchained[:10]:
        print(f"MISS {name} ({netlist.cells[name][0]}) is in no chain")
    misses += bool(unchained)

    # Simulation inputs
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "chains.f"), "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    cell_files = prepare_cell_models(netlist, args.out_dir, args.models, args.cell_dir)
    with open(os.path.join(args.out_dir, "cells.f"), "w") as handle:
        handle.write("\n".join(cell_files) + "\n")

    print("scan_trace: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_trace: ERROR {error}")
        sys.exit(2)
