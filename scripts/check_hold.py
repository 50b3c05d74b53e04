#!/usr/bin/env python3
# ======================================================================
# check_hold.py    Hold buffers of a routed layout, counted by cause
# ======================================================================
#
# Reads the final DEF and the cells' LEF views. A hold buffer is a cell
# that hold repair inserted (instance name hold<N>). Each one belongs to a
# chain of such buffers between a source net and its sinks, and the chain
# is given one cause, tested in this order:
#
#   input_port   the chain's source net is reached from a data input port
#                through combinational cells only
#   scan_hop     every sink of the chain is the scan input (SI) of a flop
#   output_port  a sink reaches an output port through combinational cells
#   internal     all other chains, between registers or macros
#
# Clock, reset, scan enable and test mode ports are not data inputs: the
# clocks end at clock pins, the resets are asynchronous with no hold check
# and the two test controls are constant in every mode.
#
# Repair and the speed grade's recipe can also turn the buffer of a data
# input port into a delay cell (port_delay). These are counted apart, and
# with --count-port-delay they join the hold buffers that the targets
# judge.
#
# The check fails above the target count or share of standard cells, and
# on any layout that it cannot read in full.

import argparse
import collections
import re
import sys

CONTROL_PORTS = {"core_clk", "mesh_clk", "apb_pclk", "core_rst_n", "apb_presetn",
                 "scan_en", "test_mode"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\dxp67_ASAP7_75t_")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")
CAUSES = ("input_port", "scan_hop", "output_port", "internal")


def fail(text):
    sys.exit("check_hold: " + text)


# ----------------------------------------------------------------------
# LEF: class, area and pin directions of each cell
# ----------------------------------------------------------------------

def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    cells.setdefault(name, {"class": None, "area": None, "pins": {}})
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and cells[name]["class"] is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"].setdefault(pin, words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not cells:
        fail("no cells in the LEF files")
    return cells


# ----------------------------------------------------------------------
# DEF: components, pins and net connections
# ----------------------------------------------------------------------

def section(text, keyword):
    match = re.search(r"^%s\s+\d+\s*;\s*\n(.*?)^END %s" % (keyword, keyword), text, re.M | re.S)
    if match is None:
        fail("the DEF has no %s section" % keyword)
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    for record in section(text, "COMPONENTS").split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            components[unescape(words[1])] = words[2]
    ports = {}
    for record in section(text, "PINS").split(";"):
        words = record.split()
        if len(words) >= 2 and words[0] == "-":
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
            if direction is None:
                fail("pin %s has no direction" % words[1])
            ports[unescape(words[1])] = direction.group(1)
    nets = {}
    for record in section(text, "NETS").split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        head = record.split("+", 1)[0]
        name = unescape(head.split()[1])
        pins = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
    if not components or not nets:
        fail("%s holds no components or no nets" % path)
    return components, ports, nets


# ----------------------------------------------------------------------
# Spare cells: instance, master, cluster and place in um
# ----------------------------------------------------------------------

def read_spares(path, components):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail("cannot read the spares list: %s" % error)
    spares = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            float(words[3]), float(words[4])
        except ValueError:
            fail("the spares list %s, line %d: not 'instance master cluster x_um y_um'" % (path, number))
        inst, master = words[0], words[1]
        if components.get(inst) != master:
            fail("spare %s (%s) is not an instance of that cell in the DEF" % (inst, master))
        spares[inst] = master
    if not spares:
        fail("the spares list %s names no spare cell" % path)
    return spares


# ----------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.components = components
        self.cells = cells
        self.driver = {}                          # net -> (inst, pin) or ("PIN", port)
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)   # inst -> pin -> net
        self.outputs = collections.defaultdict(dict)
        self.input_ports = set()
        self.output_ports = set()
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    direction = ports.get(pin)
                    if direction is None:
                        fail("net %s names an unknown port %s" % (net, pin))
                    if direction == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                        self.input_ports.add(net)
                    else:
                        self.loads[net].append(("PIN", pin))
                        self.output_ports.add(net)
                    continue
                master = components.get(inst)
                if master is None:
                    fail("net %s names an unknown instance %s" % (net, inst))
                direction = cells.get(master, {}).get("pins", {}).get(pin)
                if direction is None:
                    fail("no LEF direction for %s/%s (%s)" % (inst, pin, master))
                if direction == "OUTPUT":
                    self.set_driver(net, (inst, pin))
                    self.outputs[inst][pin] = net
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
                    self.inputs[inst][pin] = net

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            fail("net %s has two drivers" % net)
        self.driver[net] = driver

    def sequential(self, inst):
        master = self.components[inst]
        return bool(SEQUENTIAL.match(master)) or self.cells[master]["class"].startswith("BLOCK")

    def reach_forward(self, start_nets):
        """Nets reached from start_nets through combinational cells."""
        seen = set(start_nets)
        work = list(start_nets)
        while work:
            net = work.pop()
            for inst, pin in self.loads.get(net, ()):
                if inst == "PIN" or self.sequential(inst):
                    continue
                for out in self.outputs[inst].values():
                    if out not in seen:
                        seen.add(out)
                        work.append(out)
        return seen

    def reach_backward(self, start_nets):
        """Nets that reach start_nets through combinational cells."""
        seen = set(start_nets)
        work = list(start_nets)
        while work:
            net = work.pop()
            inst, pin = self.driver.get(net, ("PIN", None))
            if inst == "PIN" or self.sequential(inst):
                continue
            for source in self.inputs[inst].values():
                if source not in seen:
                    seen.add(source)
                    work.append(source)
        return seen


# ----------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------

def classify(netlist, extra_hold=()):
    hold = {inst for inst in netlist.components if HOLD_NAME.match(inst)} | set(extra_hold)
    data_inputs = [net for net in netlist.input_ports
                   if netlist.driver[net][1] not in CONTROL_PORTS]
    from_ports = netlist.reach_forward(data_inputs)
    to_ports = netlist.reach_backward(list(netlist.output_ports))
    # The port group that reaches each such net, for the breakdown
    port_of = {}
    for net in sorted(data_inputs):
        group = port_group(netlist.driver[net][1])
        for reached in netlist.reach_forward([net]):
            port_of.setdefault(reached, group)

    def single(pins, inst, kind):
        if len(pins) != 1:
            fail("hold buffer %s (%s) has %d %s pins connected"
                 % (inst, netlist.components[inst], len(pins), kind))
        return next(iter(pins.values()))

    causes = {}
    by_source = collections.Counter()
    for inst in sorted(hold):
        # Back to the first driver that is not a hold buffer
        source = single(netlist.inputs[inst], inst, "input")
        steps = 0
        while netlist.driver.get(source, ("PIN",))[0] in hold:
            source = single(netlist.inputs[netlist.driver[source][0]], inst, "input")
            steps += 1
            if steps > len(hold):
                fail("hold buffers form a loop at %s" % inst)
        if source not in netlist.driver:
            fail("the net %s before hold buffer %s has no driver" % (source, inst))
        # Forward to every sink that is not a hold buffer
        sinks = []
        work = [single(netlist.outputs[inst], inst, "output")]
        while work:
            net = work.pop()
            for load, pin in netlist.loads.get(net, ()):
                if load in hold:
                    work.append(single(netlist.outputs[load], load, "output"))
                else:
                    sinks.append((load, pin, net))
        if not sinks:
            fail("hold buffer %s drives nothing" % inst)
        if source in from_ports:
            cause = "input_port"
            by_source[port_of.get(source, "?")] += 1
        elif all(pin == "SI" for load, pin, net in sinks):
            cause = "scan_hop"
        elif any(net in to_ports for load, pin, net in sinks):
            cause = "output_port"
        else:
            cause = "internal"
        causes[inst] = cause
    return causes, by_source


def port_delay_cells(netlist, spares):
    """Delay cells that are not hold buffers and take a data input port
    straight from its pin."""
    found = {}
    for inst, master in netlist.components.items():
        if HOLD_NAME.match(inst) or inst in spares or not DELAY_CELL.match(master):
            continue
        for net in netlist.inputs[inst].values():
            source = netlist.driver.get(net)
            if source and source[0] == "PIN" and source[1] not in CONTROL_PORTS:
                found[inst] = source[1]
    return found


def used_spares(netlist, spares):
    """Spares wired by an ECO, and the delay cells among them that take a
    signal other than a tie net."""
    ties = {net for inst, master in spares.items() if TIE_CELL.match(master)
            for net in netlist.outputs[inst].values()}
    used = set()
    delay = set()
    for inst, master in spares.items():
        if TIE_CELL.match(master):
            continue
        # The clock pin is left out, because each spare flop hangs on a
        # leaf of its cluster's clock tree.
        driven = any(net not in ties for pin, net in netlist.inputs[inst].items() if pin != "CLK")
        if driven or any(netlist.loads.get(net) for net in netlist.outputs[inst].values()):
            used.add(inst)
        if driven and DELAY_CELL.match(master):
            delay.add(inst)
    return used, delay


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a layout by cause")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--max-share", type=float, required=True,
                        help="hold buffers must stay under this percentage of standard cells")
    parser.add_argument("--out", help="file that gets the figures")
    parser.add_argument("--count-port-delay", action="store_true",
                        help="judge port delay cells with the hold buffers")
    parser.add_argument("--spares", help="spare and tie cells, counted apart from the standard cells")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    components, ports, nets = read_def(args.def_file)
    for inst, master in components.items():
        if master not in cells or cells[master]["class"] is None or cells[master]["area"] is None:
            fail("no LEF class or size for %s (%s)" % (inst, master))
    netlist = Netlist(components, ports, nets, cells)
    spares = read_spares(args.spares, components) if args.spares else {}
    spares_used, spare_delay = used_spares(netlist, spares)
    causes, by_source = classify(netlist, spare_delay)

    standard = [m for inst, m in components.items()
                if cells[m]["class"].startswith("CORE") and cells[m]["class"] not in PHYSICAL
                and inst not in spares]
    area = sum(cells[m]["area"] for m in standard)
    hold_area = sum(cells[components[i]]["area"] for i in causes)
    count = collections.Counter(causes.values())
    total = len(causes)
    port_delay = port_delay_cells(netlist, spares)
    port_delay_area = sum(cells[components[i]]["area"] for i in port_delay)
    if args.count_port_delay:
        total += len(port_delay)
        hold_area += port_delay_area
    share = 100.0 * total / len(standard)

    lines = ["standard_cells %d" % len(standard),
             "standard_cell_area_um2 %.1f" % area,
             "hold_buffers %d" % total,
             "hold_buffer_area_um2 %.1f" % hold_area,
             "hold_share_pct %.2f" % share]
    lines += ["hold_%s %d" % (cause, count[cause]) for cause in CAUSES]
    lines += ["port_delay_cells %d" % len(port_delay),
              "port_delay_area_um2 %.1f" % port_delay_area]
    if args.spares:
        ties = [inst for inst, master in spares.items() if TIE_CELL.match(master)]
        lines += ["spare_cells %d" % (len(spares) - len(ties)),
                  "spare_tie_cells %d" % len(ties),
                  "spare_cells_used %d" % len(spares_used),
                  "spare_hold_cells %d" % len(spare_delay)]
    for line in lines:
        print("FIGURE " + line)
    groups = collections.Counter()
    for name, number in by_source.items():
        groups[port_group(name)] += number
    for name, number in groups.most_common(12):
        print("      input_port source %-16s %5d" % (name, number))
    delay_groups = collections.Counter(port_group(name) for name in port_delay.values())
    for name, number in delay_groups.most_common(12):
        print("      port_delay source %-16s %5d" % (name, number))
    masters = collections.Counter(components[i] for i in causes)
    for name, number in masters.most_common(6):
        print("      cell %-24s %5d" % (name, number))
    for name, number in sorted(collections.Counter(spares[i] for i in spares_used).items()):
        print("      spare used %-24s %5d" % (name, number))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")

    failures = []
    if total > args.max:
        failures.append("%d hold buffers, target at most %d" % (total, args.max))
    if share >= args.max_share:
        failures.append("hold buffers are %.2f%% of standard cells, target under %.1f%%"
                        % (share, args.max_share))
    for text in failures:
        print("FAIL  " + text)
    if failures:
        print("check_hold: FAIL")
        sys.exit(1)
    print("ok    %d hold buffers, %.2f%% of %d standard cells" % (total, share, len(standard)))
    print("check_hold: PASS")


if __name__ == "__main__":
    main()
