#!/usr/bin/env python3
# ======================================================================
# path_classes.py    Sign-off slack by path class and unit
# ======================================================================

import argparse
import os
import re
import sys

CLASSES = (
    "clock_gating", "reset", "crossing", "core_ports", "mesh", "apb",
    "sram_read", "merge_loop", "bank_issue", "pooling", "index", "ingress",
    "occupancy", "tile_control", "registers", "other",
)

# Ports by the clock that their delays count from
MESH_PORTS = re.compile(r"^(mesh_(in|out)_\w+|scan_(in|out)\[6\])(\[\d+\])?$")
APB_PORTS = re.compile(r"^(apb_\w+|scan_(in|out)\[7\])(\[\d+\])?$")
RESET_PORTS = ("core_rst_n", "apb_presetn")

UNITS = {
    "u_bank": "bank_issue", "u_pool": "pooling", "u_index": "index",
    "u_ingress": "ingress", "u_occupancy": "occupancy", "u_tilectl": "tile_control",
    "u_regs": "registers", "u_cdc": "registers",
}

# Checks read from each corner of a mode: setup at SS, hold at FF
CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))


class InputError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(name):
    return name.split(".", 1)[0] if name else "port"


def read_facts(path):
    """Clock of every register and macro, cell of every instance that
    ends a path, and every endpoint's slack."""
    if not os.path.isfile(path):
        raise InputError("no timing facts at %s" % path)
    clocks = {}
    slacks = []
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) < 4:
                    raise InputError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
                clocks[instance(fields[2])] = fields[1]
            elif fields[0] == "slack":
                if len(fields) < 7:
                    raise InputError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise InputError("%s:%d: slack '%s' is not a number" % (path, number, fields[4]))
                slacks.append((fields[1], fields[2], slack, fields[5], fields[6]))
    if not slacks:
        raise InputError("%s holds no endpoint slack" % path)
    if not clocks:
        raise InputError("%s holds no clock sink" % path)
    return clocks, slacks


def port_clock(name):
    if MESH_PORTS.match(name):
        return "mesh_clk"
    if APB_PORTS.match(name):
        return "apb_pclk"
    return "core_clk"


def clock_of(pin, clocks):
    name = instance(pin)
    if not name:
        return port_clock(pin)
    return clocks.get(name, "")


def path_class(start, end, clocks):
    start_inst = instance(start)
    end_inst = instance(end)
    if re.search(r"\.u_\w*gate\w*\.u_cell$", end_inst) or end.endswith("/ENA"):
        return "clock_gating"
    if start in RESET_PORTS or re.match(r"u_\w+_rst_sync\.", start_inst):
        return "reset"
    start_clock = clock_of(start, clocks)
    end_clock = clock_of(end, clocks)
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    if "mesh_clk" in (start_clock, end_clock):
        return "mesh"
    if "apb_pclk" in (start_clock, end_clock):
        return "apb"
    if not start_inst or not end_inst:
        return "core_ports"
    if start_inst.endswith(".u_macro"):
        return "sram_read"
    if re.match(r"u_bank\d\.u_buf\d\.u_macro$", end_inst):
        return "merge_loop"
    for prefix, name in UNITS.items():
        if unit(end_inst).startswith(prefix):
            return name
    if unit(start_inst) == "u_ingress":
        return "ingress"
    return "other"


def summarize(slacks, clocks, side):
    table = {name: {"endpoints": 0, "failing": 0, "worst": None, "path": None} for name in CLASSES}
    failing = []
    for kind, check, slack, end, start in slacks:
        if kind != side:
            continue
        name = path_class(start, end, clocks)
        row = table[name]
        row["endpoints"] += 1
        if slack < 0:
            row["failing"] += 1
            failing.append((slack, name, unit(instance(end)), start, end))
        if row["worst"] is None or slack < row["worst"]:
            row["worst"] = slack
            row["path"] = (start, end)
    return table, sorted(failing)


def main():
    parser = argparse.ArgumentParser(description="Sort sign-off's endpoint slacks into path classes.")
    parser.add_argument("run", help="folder of a sign-off run with timing")
    parser.add_argument("--mode", action="append", help="modes to read (default func and shift)")
    parser.add_argument("--pairs", help="write the worst start and end of each class here")
    parser.add_argument("--listed", type=int, default=20, help="failing endpoints listed at most")
    args = parser.parse_args()
    modes = args.mode or ["func", "shift"]

    try:
        pairs = []
        for mode in modes:
            for corner, side, check in CHECKS:
                facts = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
                clocks, slacks = read_facts(facts)
                table, failing = summarize(slacks, clocks, side)
                if sum(row["endpoints"] for row in table.values()) == 0:
                    raise InputError("%s holds no %s slack" % (facts, side))
                print("classes: %s %s at %s" % (mode, check, corner))
                print("  %-14s %9s %8s %9s  %s" % ("class", "endpoints", "failing", "worst ps", "worst path"))
                for name in CLASSES:
                    row = table[name]
                    if row["endpoints"] == 0:
                        continue
                    print("  %-14s %9d %8d %9.1f  %s -> %s" % (name, row["endpoints"], row["failing"],
                                                               row["worst"], *row["path"]))
                    print("FIGURE %s_%s_%s_worst_ps %.1f" % (mode, check, name, row["worst"]))
                    print("FIGURE %s_%s_%s_failing %d" % (mode, check, name, row["failing"]))
                    if mode == "func":
                        pairs.append("%s %s %s %s" % (check, name, *row["path"]))
                print("FIGURE %s_%s_failing %d" % (mode, check, len(failing)))
                print("FIGURE %s_%s_tns_ps %.1f" % (mode, check, sum(item[0] for item in failing)))
                for slack, name, unit_name, start, end in failing[:args.listed]:
                    print("  failing %8.1f ps  %-12s %-10s %s -> %s" % (slack, name, unit_name, start, end))
                if len(failing) > args.listed:
                    print("  ... and %d more failing endpoints" % (len(failing) - args.listed))
        if args.pairs:
            with open(args.pairs, "w") as out:
                out.write("\n".join(pairs) + "\n")
    except InputError as error:
        print("classes: %s" % error)
        print("classes: FAIL, the tables could not be made")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
