#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_table.py    Power by unit and kind from sign-off's reports
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = {"core_clk", "mesh_clk", "apb_pclk"}

UNITS = ["u_ingress", "u_occupancy", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_pool", "u_index",
         "u_tilectl", "u_regs", "u_cdc", "u_mesh", "u_core_rst_sync", "u_apb_rst_sync"]

# Ports of each interface, for logic that reaches only ports
PORT_UNITS = [("s_pil_", "u_ingress"), ("m_bev_", "u_pool"), ("m_idx_", "u_index"),
              ("mesh_", "u_mesh"), ("apb_", "u_regs"), ("scan_", "scan"), ("test_mode", "scan")]


def port_unit(net):
    for prefix, unit in PORT_UNITS:
        if net.startswith(prefix):
            return unit
    return "top"


def unit_of(name):
    head = name.lstrip("\\").split(".")[0]
    return head if head in UNITS else None


def read_netlist(path):
    """Masters, pin nets, net drivers and loads of a flat Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    masters = {}
    pins = {}
    drivers = {}
    loads = collections.defaultdict(list)
    ports = set()
    for match in re.finditer(r"\b(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text):
        for name in match.group(3).split(","):
            ports.add(name.strip())
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in cell.finditer(text):
        master, inst, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        inst = inst.lstrip("\\")
        masters[inst] = master
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body, re.S):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            connections[pin] = net
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
        pins[inst] = connections
    if not masters:
        raise SystemExit(f"power_table: no cells read from {path}")
    return masters, pins, drivers, loads, ports


def base_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def kind_of(inst, master):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flop"
    if master.startswith(("FILL", "TAP", "DECAP")) or "TIE" in master:
        return "other"
    if inst.startswith("clkbuf") or inst.startswith("clkload"):
        return "clock tree"
    if inst.startswith("hold"):
        return "hold cell"
    if inst.startswith(("input", "output")) or inst.startswith("scan_enable"):
        return "port buffer"
    if inst.startswith("rebuffer") or inst.startswith("load_slew") or inst.startswith("remap"):
        return "repair buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("--period-ns", type=float, default=0.943)
    parser.add_argument("--summary", action="store_true", help="the specification's rows only")
    args = parser.parse_args()

    masters, pins, drivers, loads, ports = read_netlist(args.netlist)

    power = {}
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                power[row["instance"]] = [float(row["internal_w"]), float(row["switching_w"]),
                                          float(row["leakage_w"])]
            except (KeyError, ValueError):
                raise SystemExit(f"power_table: unparsed row {row}")
    missing = [inst for inst in masters if inst not in power and not masters[inst].startswith(("FILL", "TAP"))]
    if missing:
        raise SystemExit(f"power_table: {len(missing)} netlist cells have no power row, e.g. {missing[0]}")

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(args.activity) as handle:
        for line in handle:
            # The file ends with the loop that applies the values
            if line.startswith("foreach"):
                break
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f"power_table: unparsed activity line {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"power_table: no activity read from {args.activity}")

    # Clock tree: which clock, and whether a gate is above
    clock_of = {}
    gated_of = {}
    for root in CLOCK_PORTS:
        frontier = [(root, False)]
        seen = set()
        while frontier:
            net, gated = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = masters[inst]
                kind = kind_of(inst, master)
                if kind in ("clock tree", "clock gate") or (kind in ("hold cell", "repair buffer") and pin == "A"):
                    if kind in ("clock tree",) or master.startswith("ICG") and pin == "CLK":
                        clock_of[inst] = root
                        gated_of[inst] = gated
                        out = "GCLK" if master.startswith("ICG") else "Y"
                        if out in pins[inst]:
                            frontier.append((pins[inst][out], gated or master.startswith("ICG")))
                elif kind in ("flop", "macro") and pin in ("CLK", "clk"):
                    clock_of[inst] = root
                    gated_of[inst] = gated

    # Logic cells: the unit of the registers, macros or ports they feed
    unit_cache = {}

    def fed_units(inst):
        if inst in unit_cache:
            return unit_cache[inst]
        tally = collections.Counter()
        frontier = [inst]
        seen = {inst}
        while frontier and len(seen) < 400:
            current = frontier.pop()
            for pin, net in pins[current].items():
                if pin not in OUTPUT_PINS:
                    continue
                if net in ports:
                    tally[port_unit(net)] += 1
                for load, _ in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = unit_of(load)
                    if unit and kind_of(load, masters[load]) in ("flop", "macro", "clock gate"):
                        tally[unit] += 1
                    else:
                        frontier.append(load)
        unit_cache[inst] = tally
        return tally

    def source_units(inst):
        tally = collections.Counter()
        for pin, net in pins[inst].items():
            if pin in OUTPUT_PINS:
                continue
            if net in ports:
                tally[port_unit(net)] += 1
            driver = drivers.get(net)
            if driver and unit_of(driver[0]):
                tally[unit_of(driver[0])] += 1
        return tally

    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for inst, master in masters.items():
        if inst not in power:
            continue
        kind = kind_of(inst, master)
        if kind == "other" and sum(power[inst]) == 0:
            continue
        if kind == "clock tree":
            unit = f"{clock_of.get(inst, 'unknown')} tree"
            kind = "gated branches" if gated_of.get(inst) else "ungated branches"
        elif kind in ("flop", "macro", "clock gate"):
            unit = unit_of(inst) or "top"
            if kind == "flop":
                kind = "flops, gated" if gated_of.get(inst) else f"flops on {clock_of.get(inst, 'no clock')}"
        else:
            tally = fed_units(inst) or source_units(inst)
            unit = tally.most_common(1)[0][0] if tally else "top"
        entry = table[(unit, kind)]
        for index in range(3):
            entry[index] += power[inst][index]
        entry[3] += 1

    total = sum(sum(entry[:3]) for entry in table.values())
    if args.summary:
        print_summary(table, total)
        return 0
    print(f"{'unit':18s} {'kind':22s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for (unit, kind), entry in sorted(table.items(), key=lambda item: -sum(item[1][:3])):
        print(f"{unit:18s} {kind:22s} {entry[3]:6d} {entry[0]*1e3:9.3f} {entry[1]*1e3:9.3f} "
              f"{entry[2]*1e3:8.4f} {sum(entry[:3])*1e3:9.3f}")
    print(f"{'all':18s} {'':22s} {sum(e[3] for e in table.values()):6d} {'':9s} {'':9s} {'':8s} {total*1e3:9.3f}")

    by_unit = collections.Counter()
    for (unit, kind), entry in table.items():
        by_unit[unit] += sum(entry[:3])
    print()
    print("power by unit, mW")
    for unit, value in by_unit.most_common():
        print(f"  {unit:18s} {value*1e3:8.3f}")

    # Clock gates: enable duty on the workload
    frequency = 1e9 / args.period_ns
    print()
    print(f"{'clock gate':34s} {'flops':>6s} {'enable duty':>11s} {'gated clock rate':>16s}")
    for inst, master in sorted(masters.items()):
        if not master.startswith("ICG"):
            continue
        enable = activity.get(f"{inst}.ENA")
        gclk = activity.get(f"{inst}.GCLK")
        if enable is None or gclk is None:
            raise SystemExit(f"power_table: no activity for clock gate {inst}")
        under = sum(1 for other, root in gated_of.items() if other in masters
                    and kind_of(other, masters[other]) == "flop" and _below(other, inst, pins, drivers, masters))
        print(f"{inst:34s} {under:6d} {enable[1]:11.3f} {gclk[0] / 2 / frequency:16.3f}")

    # Registers on a free-running clock: how often each group loads a new value
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst, master in masters.items():
        if kind_of(inst, master) != "flop" or gated_of.get(inst):
            continue
        clock = clock_of.get(inst, "none")
        name = re.sub(r"\$.*$", "", inst)
        name = re.sub(r"\[\d+\]", "", name)
        output = activity.get(f"{inst}.QN") or activity.get(f"{inst}.Q")
        if output is None:
            raise SystemExit(f"power_table: no output activity for {inst}")
        rate = output[0] / (1e9 / (1.0 if clock == "mesh_clk" else 10.0 if clock == "apb_pclk" else args.period_ns))
        entry = groups[(clock, name)]
        entry[0] += 1
        entry[1] += rate
        entry[2] += sum(power[inst])
    print()
    print(f"{'free-running register group':44s} {'clock':9s} {'flops':>6s} {'new value per cycle':>19s} {'mW':>7s}")
    for (clock, name), entry in sorted(groups.items(), key=lambda item: -item[1][2]):
        print(f"{name:44s} {clock:9s} {entry[0]:6d} {entry[1] / entry[0]:19.3f} {entry[2]*1e3:7.3f}")
    return 0


# Rows of the specification's power table, in its order
SUMMARY_ROWS = [
    ("SRAM macros", lambda unit, kind: kind == "macro"),
    ("core_clk tree, ungated branches", lambda unit, kind: unit == "core_clk tree" and kind == "ungated branches"),
    ("core_clk tree, gated branches", lambda unit, kind: unit == "core_clk tree" and kind == "gated branches"),
    ("mesh_clk tree", lambda unit, kind: unit == "mesh_clk tree"),
    ("apb_pclk tree", lambda unit, kind: unit == "apb_pclk tree"),
    ("clock gates", lambda unit, kind: kind == "clock gate"),
    ("mesh stage flops", lambda unit, kind: unit == "u_mesh" and kind.startswith("flops")),
    ("mesh span (repeaters and inverters)", lambda unit, kind: unit == "u_mesh" and kind in ("repair buffer", "logic")),
    ("occupancy flops, ungated", lambda unit, kind: unit == "u_occupancy" and kind == "flops on core_clk"),
    ("occupancy flops, gated", lambda unit, kind: unit == "u_occupancy" and kind == "flops, gated"),
    ("bank flops, gated", lambda unit, kind: unit.startswith("u_bank") and kind == "flops, gated"),
    ("bank flops, ungated", lambda unit, kind: unit.startswith("u_bank") and kind == "flops on core_clk"),
    ("bank datapaths (logic and repeaters)", lambda unit, kind: unit.startswith("u_bank") and kind in ("logic", "repair buffer")),
    ("pooling flops, gated", lambda unit, kind: unit == "u_pool" and kind == "flops, gated"),
    ("pooling flops, ungated", lambda unit, kind: unit == "u_pool" and kind == "flops on core_clk"),
    ("pooling logic and repeaters", lambda unit, kind: unit == "u_pool" and kind in ("logic", "repair buffer")),
    ("ingress flops, gated", lambda unit, kind: unit == "u_ingress" and kind == "flops, gated"),
    ("ingress flops, ungated", lambda unit, kind: unit == "u_ingress" and kind == "flops on core_clk"),
    ("index list and stream flops, gated", lambda unit, kind: unit == "u_index" and kind == "flops, gated"),
    ("index list and stream flops, ungated", lambda unit, kind: unit == "u_index" and kind == "flops on core_clk"),
    ("occupancy, ingress and index logic", lambda unit, kind: unit in ("u_occupancy", "u_ingress", "u_index")
        and kind in ("logic", "repair buffer")),
    ("registers, counters and synchronizers", lambda unit, kind: unit in ("u_regs", "u_cdc", "u_tilectl",
        "u_core_rst_sync", "u_apb_rst_sync") and kind not in ("clock gate", "hold cell", "port buffer")),
    ("hold cells", lambda unit, kind: kind == "hold cell"),
    ("port buffers", lambda unit, kind: kind == "port buffer"),
    ("other logic, repeaters and ties", lambda unit, kind: (unit in ("top", "scan") and kind in ("logic", "repair buffer"))
        or kind == "other"),
]


def print_summary(table, total):
    """Each row of the specification's table once; an instance in no row or in two fails."""
    rows = collections.OrderedDict((name, [0, 0.0]) for name, _ in SUMMARY_ROWS)
    for (unit, kind), entry in table.items():
        if kind == "other" and sum(entry[:3]) == 0:
            continue
        matched = [name for name, test in SUMMARY_ROWS if test(unit, kind)]
        if len(matched) != 1:
            raise SystemExit(f"power_table: {unit} {kind} falls in {len(matched)} summary rows")
        rows[matched[0]][0] += entry[3]
        rows[matched[0]][1] += sum(entry[:3])
    for name, (cells, value) in rows.items():
        print(f"{name:42s} {cells:7d} {value*1e3:8.3f}")
    print(f"{'all':42s} {sum(r[0] for r in rows.values()):7d} {total*1e3:8.3f}")


def _below(flop, gate, pins, drivers, masters):
    """True where the flop's clock comes from the gate through tree buffers."""
    net = pins[flop].get("CLK")
    for _ in range(40):
        driver = drivers.get(net)
        if driver is None:
            return False
        inst, _ = driver
        if inst == gate:
            return True
        if masters[inst].startswith("ICG"):
            return False
        net = pins[inst].get("A")
        if net is None:
            return False
    return False


if __name__ == "__main__":
    sys.exit(main())
