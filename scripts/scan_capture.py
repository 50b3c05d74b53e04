#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_capture.py    Chain map and models for the capture simulation
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_mesh import CheckError, Netlist  # noqa: E402
from scan_shift import (CHAIN_CLOCKS, CLOCK_TO_Q_NS, FLOP, chain_steps, kit_ports,  # noqa: E402
                        prepare_cell_models, read_spares, trace_chain, unused_spare_flops)

MACROS = {"fakeram7_64x256": (64, 256), "fakeram7_256x32": (256, 32)}
LOADABLE = re.compile(r"(SDFH\w+)_ASAP7_75t_(L|SL)$")


class ChainOrder(set):
    """Chained flops, in the order in which the trace reaches them."""

    def __init__(self):
        super().__init__()
        self.order = []

    def add(self, name):
        super().add(name)
        self.order.append(name)


# ----------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------

def chain_parities(netlist, index, flops, ends):
    """Inversions from scan_in to each flop's scan input and from its QN to scan_out."""
    net = f"scan_in[{index}]"
    into = []
    count = 0
    for name in flops:
        steps = chain_steps(netlist, net, ends)
        if len(steps) != 1 or steps[0][:2] != ("flop", name):
            raise CheckError(f"chain {index}: second walk does not reach {name}")
        count += steps[0][2]
        into.append(count % 2)
        count += 1
        net = netlist.cells[name][1]["QN"]
    steps = chain_steps(netlist, net, ends)
    if len(steps) != 1 or steps[0][:2] != ("port", index):
        raise CheckError(f"chain {index}: second walk does not end at scan_out[{index}]")
    total = count + steps[0][2]
    return into, [(total - bit - 1) % 2 for bit in into], total % 2


def trace_map(netlist):
    ends = {netlist.find(f"scan_out[{i}]"): i for i in range(len(CHAIN_CLOCKS))}
    chained = ChainOrder()
    chains = []
    for index, expected in enumerate(CHAIN_CLOCKS):
        start = len(chained.order)
        length, inverted, clocks = trace_chain(netlist, index, ends, chained)
        if clocks != {expected}:
            raise CheckError(f"chain {index} is clocked by {sorted(clocks)}, not {expected}")
        flops = chained.order[start:]
        into, out, total = chain_parities(netlist, index, flops, ends)
        if len(flops) != length or total != inverted:
            raise CheckError(f"chain {index}: the two walks disagree")
        chains.append({"flops": flops, "into": into, "out": out})
    return chains, chained


# ----------------------------------------------------------------------
# Loadable register models
# ----------------------------------------------------------------------

def write_loadable_models(path, masters, model_files):
    """Flop wrappers for the reference run, deposited and sampled by instance name."""
    ports = kit_ports(model_files)
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        base = LOADABLE.match(master).group(1)
        if base not in ports:
            raise CheckError(f"{master}: no kit model {base}_ASAP7_75t_R")
        names = [name for name, _ in ports[base]]
        outputs = [name for name, direction in ports[base] if direction == "output"]
        if outputs != ["QN"]:
            raise CheckError(f"{master}: outputs {outputs}, expected QN alone")
        lines.append(f"module {master} ({', '.join(names)});")
        for name, direction in ports[base]:
            lines.append(f"  {direction} {name};")
        pins = ", ".join(".QN(QN_cell)" if n == "QN" else f".{n}({n})" for n in names)
        lines += [
            "  wire QN_cell;",
            "  logic held;",
            "  logic held_value;",
            "  int slot = -2;",
            "",
            "  // The kit's register is a UDP and cannot be written, so a deposited value",
            "  // drives the output instead until the cell's next clock edge.",
            "  always begin",
            "    wait (held);",
            "    @(posedge CLK);",
            "    held = 1'b0;",
            "  end",
            "",
            "  always @(psd_capture_pkg::deposit_now) begin",
            "    if (slot == -2)",
            "      slot = psd_capture_pkg::claim($sformatf(\"%m\"));",
            "    if (slot >= 0) begin",
            "      held_value = psd_capture_pkg::deposit[slot];",
            "      held = 1'b1;",
            "    end",
            "  end",
            "",
            "  always @(psd_capture_pkg::sample_now)",
            "    if (slot >= 0)",
            "      psd_capture_pkg::sample[slot] = QN;",
            "",
            f"  assign #{CLOCK_TO_Q_NS} QN = held === 1'b1 ? held_value : QN_cell;",
            f"  {base}_ASAP7_75t_R u_cell ({pins});",
            "endmodule",
            "",
        ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------
# Bench include
# ----------------------------------------------------------------------

def escaped(name):
    if re.search(r"\s", name):
        raise CheckError(f"instance name with white space: {name!r}")
    return f"\\{name} "


def write_include(path, chains, macros):
    lines = ["// Generated from the chain trace of the netlist", ""]
    lines.append(f"localparam int FLOPS = {sum(len(c['flops']) for c in chains)};")
    lines.append("localparam int CHAIN_LENGTH [8] = '{"
                 + ", ".join(str(len(c["flops"])) for c in chains) + "};")
    lines.append("")
    lines.append("task automatic fill_macros(int pattern);")
    for number, (name, cell) in enumerate(macros):
        words, bits = MACROS[cell]
        scope = f"u_block.{escaped(name)}"
        lines.append(f"  for (int w = 0; w < {words}; w++)")
        lines.append(f"    {scope}.mem[w] = macro_word(pattern, {number}, w);")
        lines.append(f"  {scope}.rd_out = macro_word(pattern, {number}, {words});")
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------
# Map and models
# ----------------------------------------------------------------------

def write_map(args):
    netlist = Netlist(args.netlist, args.top, args.lef_dir)
    chains, chained = trace_map(netlist)

    # Flops outside the chains
    spares = read_spares(args.spares, netlist) if args.spares else {}
    unused = unused_spare_flops(netlist, spares)
    flops = [name for name, (cell, _) in netlist.cells.items() if FLOP.match(cell)]
    unchained = [name for name in flops if name not in chained and name not in unused]
    if unchained:
        raise CheckError(f"{len(unchained)} flops in no chain, first {unchained[0]}")
    masters = {netlist.cells[name][0] for name in chained}
    for master in masters:
        if not LOADABLE.match(master):
            raise CheckError(f"register {master} has no loadable model")

    # Map with an exchanged pair
    if args.swap:
        try:
            index, first, second = (int(word) for word in args.swap.split(":"))
            order = chains[index]["flops"]
        except (ValueError, IndexError):
            raise CheckError(f"--swap {args.swap}: not CHAIN:FIRST:SECOND")
        if not (0 <= first < len(order) and 0 <= second < len(order) and first != second):
            raise CheckError(f"--swap {args.swap}: positions outside chain {index}")
        order[first], order[second] = order[second], order[first]
        print(f"note: chain {index} positions {first} and {second} exchanged in the map")

    macros = sorted((name, cell) for name, (cell, _) in netlist.cells.items() if cell in MACROS)

    # Simulation inputs
    os.makedirs(args.out_dir, exist_ok=True)
    model_files = sorted(glob.glob(os.path.join(args.cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    loadable = os.path.join(args.out_dir, "cells_load.v")
    write_loadable_models(loadable, masters, model_files)
    for role, models, extra in (("shift", args.models, []),
                                ("reference", args.models + [loadable], [loadable])):
        folder = os.path.join(args.out_dir, role)
        os.makedirs(folder, exist_ok=True)
        cell_files = prepare_cell_models(netlist, folder, models, args.cell_dir)
        with open(os.path.join(args.out_dir, f"cells_{role}.f"), "w") as handle:
            handle.write("\n".join(cell_files + extra) + "\n")
    with open(os.path.join(args.out_dir, "capture_map.txt"), "w") as handle:
        handle.write("# index chain position into out instance\n")
        index = 0
        for number, chain in enumerate(chains):
            for position, name in enumerate(chain["flops"]):
                handle.write(f"{index} {number} {position} {chain['into'][position]} "
                             f"{chain['out'][position]} {name}\n")
                index += 1
    write_include(os.path.join(args.out_dir, "capture_map.svh"), chains, macros)

    for number, chain in enumerate(chains):
        print(f"FIGURE capture_chain{number}_length {len(chain['flops'])}")
    print(f"FIGURE capture_flops {len(chained)}")
    print(f"FIGURE capture_macros {len(macros)}")
    if args.spares:
        print(f"FIGURE capture_spare_flops_unused {len(unused)}")
    print("scan_capture: map written")
    return 0


# ----------------------------------------------------------------------
# Summary of the shift runs
# ----------------------------------------------------------------------

DOMAIN_LINE = re.compile(r"^capture: patterns per domain: core_clk (\d+), mesh_clk (\d+), apb_pclk (\d+)$")
COUNT_LINE = re.compile(r"^capture: bits compared (\d+), mismatches (\d+), unknown expected (\d+)$")


def read_log(path, lines):
    """The log's own lines and the simulator's errors, or nothing if it cannot be read."""
    try:
        with open(path, errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        lines.append(f"capture: cannot read {path}: {error.strerror}")
        return []
    lines += [line for line in log if line.startswith(("capture:", "ERROR", "FATAL"))]
    return log


def summary(args):
    failed = False
    lines = []
    reference = read_log(args.reference, lines)
    if "CAPTURE REFERENCE PASS" not in reference:
        lines.append(f"capture: the reference run {args.reference} did not pass")
        failed = True

    domains = [0, 0, 0]
    totals = [0, 0, 0]
    for path in args.shifts:
        log = read_log(path, lines)
        counts = [COUNT_LINE.match(line) for line in log if COUNT_LINE.match(line)]
        pulsed = [DOMAIN_LINE.match(line) for line in log if DOMAIN_LINE.match(line)]
        if "CAPTURE PASS" not in log or len(counts) != 1 or len(pulsed) != 1:
            lines.append(f"capture: the shift run {path} did not pass")
            failed = True
        if len(counts) == 1 and len(pulsed) == 1:
            totals = [t + int(v) for t, v in zip(totals, counts[0].groups())]
            domains = [d + int(v) for d, v in zip(domains, pulsed[0].groups())]

    lines.append(f"capture: patterns per domain: core_clk {domains[0]}, mesh_clk {domains[1]}, "
                 f"apb_pclk {domains[2]}")
    lines.append(f"capture: bits compared {totals[0]}, mismatches {totals[1]}, unknown expected {totals[2]}")
    if args.seconds is not None:
        lines.append(f"capture: run time {args.seconds} s")
    if min(domains) < args.minimum:
        lines.append(f"capture: fewer than {args.minimum} patterns in a domain")
        failed = True
    failed = failed or totals[0] == 0 or totals[1] != 0 or totals[2] != 0
    lines.append("CAPTURE FAIL" if failed else "CAPTURE PASS")
    print("\n".join(lines))
    return 1 if failed else 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("map", help="trace the chains and write the simulation inputs")
    prepare.add_argument("netlist")
    prepare.add_argument("out_dir")
    prepare.add_argument("--top", default="psd_top")
    prepare.add_argument("--models", nargs="*", default=[], help="project cell and macro models")
    prepare.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    prepare.add_argument("--cell-dir", default=os.path.join(platform, "verilog", "stdcell"))
    prepare.add_argument("--spares", help="spare and tie cells; unused spare flops are left out")
    prepare.add_argument("--swap", metavar="CHAIN:FIRST:SECOND",
                         help="exchange two positions of one chain in the map")

    total = commands.add_parser("summary", help="add up the reference run and the shift runs")
    total.add_argument("reference")
    total.add_argument("shifts", nargs="*")
    total.add_argument("--seconds", type=int)
    total.add_argument("--minimum", type=int, default=8, help="patterns at least in each domain")

    args = parser.parse_args()
    return summary(args) if args.command == "summary" else write_map(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_capture: ERROR {error}")
        sys.exit(2)
