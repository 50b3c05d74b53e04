#!/usr/bin/env python3
# ======================================================================
# drop_map.py    Static drop maps of two builds, compared by bin
# ======================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
KINDS = ("macro", "clock_buffer", "clock_gate", "hold", "delay", "flop", "logic", "physical")


def fail(text):
    sys.exit("drop_map: " + text)


def need(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail("%s: not a number: %r" % (where, text))


# ----------------------------------------------------------------------
# Sign-off IR files
# ----------------------------------------------------------------------

def read_script(path):
    """Supply voltage and per-instance power that the IR run was given."""
    with open(need(path)) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if volts is None or watts is None:
        fail("%s: no supply voltage or power list" % path)
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    if not words or len(words) % 2:
        fail("%s: power list is empty or odd" % path)
    names = [re.sub(r"\\(.)", r"\1", word) for word in words[0::2]]
    power = {name: number(value, path) for name, value in zip(names, words[1::2])}
    return number(volts.group(1), path), power


def read_ohms(path):
    """Resistance of each layer and cut that the IR run was given (ohm a square or a cut)."""
    with open(need(path)) as handle:
        text = handle.read()
    found = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    if found is None:
        fail("%s: no resistance list" % path)
    words = re.findall(r'"([^"]*)"', found.group(1))
    if not words or len(words) % 2:
        fail("%s: resistance list is empty or odd" % path)
    return {name: number(value, path) for name, value in zip(words[0::2], words[1::2])}


def read_stacks(path):
    """Current of every via from the lowest strap layer up (the stack's foot), and the
    rail segments of that layer's lower neighbour, by row."""
    feet = {}
    rails = {}
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            fail("%s: unexpected header" % path)
        for line, row in enumerate(rows, 2):
            if len(row) != 7:
                fail("%s:%d: %d fields" % (path, line, len(row)))
            where = "%s:%d" % (path, line)
            if (row[0], row[3]) == ("M2", "M3") and row[2] == row[5]:
                feet[(number(row[1], where), number(row[2], where))] = abs(number(row[6], where))
            elif row[0] == row[3] == "M1" and row[2] == row[5]:
                y = number(row[2], where)
                x0, x1 = sorted((number(row[1], where), number(row[4], where)))
                rails.setdefault(y, []).append((x0, x1))
    if not feet:
        fail("%s: no M2-M3 vias" % path)
    spans = {}
    for y, pieces in rails.items():
        pieces.sort()
        merged = [list(pieces[0])]
        for x0, x1 in pieces[1:]:
            if x0 <= merged[-1][1] + 1e-6:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        spans[y] = merged
    return feet, spans


def stack_table(label, rail, build, count):
    """The stacks with most current, the rail length each serves and its cut drop."""
    ohms = read_ohms(os.path.join(os.path.dirname(build.current_file), rail + ".tcl"))
    cuts = ["V%d" % n for n in range(2, 9)]
    missing = [cut for cut in cuts if cut not in ohms]
    if missing:
        fail("%s: no resistance for %s" % (rail, " ".join(missing)))
    r_stack = sum(ohms[cut] for cut in cuts)
    feet, spans = read_stacks(build.current_file)
    values = sorted(feet.values())
    print("%s %s: %d stacks, median %.1f uA, cuts V2 to V8 %.1f ohm a stack"
          % (label, rail, len(feet), values[len(values) // 2] * 1e6, r_stack))
    print("  %-18s %9s %8s %-18s %9s %9s" % ("stack x,y (um)", "uA", "cuts_mV", "rail span (um)",
                                             "serves", "uA/um"))
    by_row = {}
    for x, y in feet:
        by_row.setdefault(y, []).append(x)
    for (x, y), current in sorted(feet.items(), key=lambda item: -item[1])[:count]:
        span = next((s for s in spans.get(y, []) if s[0] - 1e-6 <= x <= s[1] + 1e-6), None)
        if span is None:
            fail("%s: stack at %.3f,%.3f stands on no M1 rail" % (rail, x, y))
        mates = sorted(other for other in by_row[y] if span[0] <= other <= span[1])
        index = mates.index(x)
        west = span[0] if index == 0 else (mates[index - 1] + x) / 2
        east = span[1] if index == len(mates) - 1 else (x + mates[index + 1]) / 2
        print("  %-18s %9.1f %8.2f %-18s %9.2f %9.2f"
              % ("%.3f,%.3f" % (x, y), current * 1e6, current * r_stack * 1e3,
                 "%.3f-%.3f" % tuple(span), east - west, current * 1e6 / (east - west)))


def read_log(path):
    with open(need(path)) as handle:
        text = handle.read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    # Sign-off's analysis ends its log with the first marker, and
    # flow/grid_estimate.tcl with the second.
    finished = "SCRIPT FINISHED" in text or "estimate: finished" in text
    if supply is None or worst is None or not finished:
        fail("%s: no finished IR report" % path)
    return number(supply.group(1), path), number(worst.group(1), path)


def read_voltages(path):
    nodes = []
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            fail("%s: unexpected header" % path)
        for line, row in enumerate(rows, 2):
            if len(row) != 6:
                fail("%s:%d: %d fields" % (path, line, len(row)))
            where = "%s:%d" % (path, line)
            nodes.append((row[0].replace("\\", ""), row[2], number(row[3], where),
                          number(row[4], where), number(row[5], where)))
    if not nodes:
        fail("%s: no nodes" % path)
    return nodes


def read_feeds(path):
    """Current of each via into the top supply layer, by location."""
    feeds = {}
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            fail("%s: unexpected header" % path)
        for line, row in enumerate(rows, 2):
            if len(row) != 7:
                fail("%s:%d: %d fields" % (path, line, len(row)))
            where = "%s:%d" % (path, line)
            current = number(row[6], where)
            if row[0] != row[3] and row[1] == row[4] and row[2] == row[5]:
                pair = tuple(sorted((row[0], row[3]), key=layer_order))
                spot = (number(row[1], where), number(row[2], where))
                feeds.setdefault(pair, {})[spot] = current
    if not feeds:
        fail("%s: no vias" % path)
    top = max(feeds, key=lambda pair: layer_order(pair[1]))
    return top, feeds[top]


def layer_order(name):
    digits = re.sub(r"\D", "", name)
    return int(digits) if digits else -1


class Rail:
    def __init__(self, folder, rail):
        stem = os.path.join(folder, rail)
        self.rail = rail
        self.supply, self.power = read_script(stem + ".tcl")
        log_supply, log_worst = read_log(stem + ".log")
        if rail == "VDD" and abs(log_supply - self.supply) > 1e-6:
            fail("%s.log: supply %g V, script %g V" % (stem, log_supply, self.supply))
        self.nodes = read_voltages(stem + ".voltage.csv")
        self.drops = [(self.drop(node[4]),) + node for node in self.nodes]
        self.worst = self.pick_worst()
        # The log keeps three digits and the table six decimals, so allow both roundings.
        step = 10 ** (math.floor(math.log10(log_worst)) - 2) if log_worst > 0 else 1e-6
        if abs(self.worst[0] - log_worst) > step / 2 + 1e-6:
            fail("%s: worst drop %.6f V, log %.3g V" % (stem, self.worst[0], log_worst))
        self.current_file = stem + ".current.csv"
        need(self.current_file)

    def drop(self, volts):
        return self.supply - volts if self.rail == "VDD" else volts

    def pick_worst(self):
        # Ties are common along a rail end, so name a cell that draws current, as sign-off does.
        value = max(entry[0] for entry in self.drops)
        tied = [entry for entry in self.drops if entry[0] >= value - 1e-9]
        active = [entry for entry in tied if self.power.get(entry[1], 0) > 0]
        return (active or tied)[0]


# ----------------------------------------------------------------------
# DEF: master of every instance
# ----------------------------------------------------------------------

def read_masters(path):
    masters = {}
    inside = ended = False
    record = ""
    with open(need(path)) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            record += line
            if not record.rstrip().endswith(";"):
                continue
            words = record.split()
            record = ""
            if len(words) < 3 or words[0] != "-":
                fail("%s: unparsed component %r" % (path, " ".join(words)))
            masters[words[1].replace("\\", "")] = words[2]
    if not ended or not masters:
        fail("%s: no complete COMPONENTS section" % path)
    return masters


def kind(name, master):
    if "ASAP7" not in master:
        return "macro"
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "physical"
    if master.startswith("ICG"):
        return "clock_gate"
    if name.startswith(("clkbuf", "clkload")):
        return "clock_buffer"
    if re.match(r"hold\d+$", name):
        return "hold"
    if master.startswith("HB"):
        return "delay"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flop"
    return "logic"


# ----------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------

def bin_of(x, y, size):
    return (int(x // size), int(y // size))


def bin_text(key, size):
    return "%g-%g,%g-%g" % (key[0] * size, (key[0] + 1) * size, key[1] * size, (key[1] + 1) * size)


def bin_maxima(rail, size):
    worst = {}
    for entry in rail.drops:
        key = bin_of(entry[3], entry[4], size)
        if key not in worst or entry[0] > worst[key][0]:
            worst[key] = entry
    return worst


def bin_cells(rail, masters, key, size):
    count = collections.Counter()
    power = collections.Counter()
    cells = []
    for name, layer, x, y, volts in rail.nodes:
        if bin_of(x, y, size) != key:
            continue
        group = kind(name, masters[name])
        watts = rail.power.get(name, 0.0)
        count[group] += 1
        power[group] += watts
        cells.append((watts, name, masters[name]))
    return count, power, sorted(cells, reverse=True)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="compare the static drop maps of two builds")
    parser.add_argument("base", help="IR folder of the reference build")
    parser.add_argument("new", help="IR folder of the build under study")
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("BASE_DEF", "NEW_DEF"),
                        help="final DEFs of the two builds, for cell kinds per bin")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--rows", type=int, default=12, help="bins listed each way")
    parser.add_argument("--spec-supply", type=float, default=0.63, help="supply of the specification in V")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of that supply")
    parser.add_argument("--out", help="folder that gets the full bin tables")
    parser.add_argument("--stacks", type=int, default=0,
                        help="list the N stacks from the rails to the top layer with the most current")
    args = parser.parse_args()

    labels = [os.path.basename(os.path.dirname(os.path.abspath(folder))) or folder
              for folder in (args.base, args.new)]
    if labels[0] == labels[1]:
        labels = ["base", "new"]
    builds = [{rail: Rail(folder, rail) for rail in RAILS} for folder in (args.base, args.new)]
    masters = [read_masters(path) for path in args.defs] if args.defs else None
    if masters:
        for label, build, table in zip(labels, builds, masters):
            names = {node[0] for node in build["VDD"].nodes}
            if names != set(table):
                fail("%s: DEF and IR differ in %d instances"
                     % (label, len(names.symmetric_difference(table))))
    budget = args.spec_supply * args.limit * 10

    # Worst points
    print("Worst points (drop from the voltage tables; sign-off divides by its own supply)")
    print("%-10s %-4s %9s %8s %8s %8s  %-28s %-5s %9s %8s"
          % ("build", "rail", "drop_mV", "pct_run", "pct_spec", "left_mV",
             "instance", "layer", "x_um", "y_um"))
    for rail in RAILS:
        for label, build in zip(labels, builds):
            drop, name, layer, x, y, volts = build[rail].worst
            print("%-10s %-4s %9.3f %7.4f%% %7.4f%% %8.3f  %-28s %-5s %9.3f %8.3f"
                  % (label, rail, drop * 1e3, 100 * drop / build[rail].supply,
                     100 * drop / args.spec_supply, budget - drop * 1e3, name, layer, x, y))
    print("supply of the run %g V, of the specification %g V, limit %g%% (%.1f mV)"
          % (builds[0]["VDD"].supply, args.spec_supply, args.limit, budget))
    for label, build in zip(labels, builds):
        print("power given to the solver, %s: %.3f mW" % (label, sum(build["VDD"].power.values()) * 1e3))

    # Stacks with most current
    if args.stacks:
        for rail in RAILS:
            print()
            for label, build in zip(labels, builds):
                stack_table(label, rail, build[rail], args.stacks)

    # Bin tables
    for rail in RAILS:
        maxima = [bin_maxima(build[rail], args.bin) for build in builds]
        keys = sorted(set(maxima[0]) | set(maxima[1]))
        table = []
        for key in keys:
            old = maxima[0][key][0] if key in maxima[0] else float("nan")
            new = maxima[1][key][0] if key in maxima[1] else float("nan")
            table.append((key, old, new, new - old))
        ranked = sorted((row for row in table if not math.isnan(row[3])), key=lambda row: -row[3])
        print()
        print("%s, worst drop per %g um bin (mV), largest rise then largest fall" % (rail, args.bin))
        print("%-22s %9s %9s %9s" % ("bin x,y (um)", labels[0][:9], labels[1][:9], "change"))
        for key, old, new, change in ranked[:args.rows] + ranked[-args.rows:]:
            print("%-22s %9.3f %9.3f %+9.3f" % (bin_text(key, args.bin), old * 1e3, new * 1e3, change * 1e3))
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            path = os.path.join(args.out, "%s_%s_%s.bins.tsv" % (labels[0], labels[1], rail))
            with open(path, "w") as handle:
                handle.write("x0_um\ty0_um\t%s_mV\t%s_mV\tchange_mV\n" % tuple(labels))
                for key, old, new, change in table:
                    handle.write("%g\t%g\t%.3f\t%.3f\t%+.3f\n" % (key[0] * args.bin, key[1] * args.bin,
                                                                old * 1e3, new * 1e3, change * 1e3))
            print("full table in %s" % path)

        # Feed vias near the new worst point
        drop, name, layer, x, y, volts = builds[1][rail].worst
        feeds = [read_feeds(build[rail].current_file) for build in builds]
        pair = feeds[1][0]
        if feeds[0][0] != pair:
            fail("%s: top vias are %s in one build and %s in the other" % (rail, feeds[0][0], pair))
        near = sorted(spot for spot in set(feeds[0][1]) | set(feeds[1][1])
                      if abs(spot[0] - x) <= args.bin and abs(spot[1] - y) <= 1.5)
        print("%s, current of the %s-%s vias within %g um east-west and 1.5 um north-south of (%.3f, %.3f), uA"
              % (rail, pair[0], pair[1], args.bin, x, y))
        print("%-20s %9s %9s" % ("via x,y (um)", labels[0][:9], labels[1][:9]))
        for spot in near:
            print("%-20s %9.1f %9.1f" % ("%.3f,%.3f" % spot, feeds[0][1].get(spot, 0) * 1e6,
                                         feeds[1][1].get(spot, 0) * 1e6))

        # Cells of the bins that matter
        if not masters:
            continue
        chosen = [bin_of(entry[3], entry[4], args.bin) for entry in
                  (builds[1][rail].worst, builds[0][rail].worst)] + [ranked[0][0]]
        for key in dict.fromkeys(chosen):
            print("%s, cells in bin %s (at their supply node), count and uW" % (rail, bin_text(key, args.bin)))
            results = [bin_cells(build[rail], table, key, args.bin) for build, table in zip(builds, masters)]
            for group in KINDS:
                if any(result[0][group] for result in results):
                    print("  %-13s" % group + "".join("  %5d %9.2f" % (result[0][group], result[1][group] * 1e6)
                                                   for result in results))
            print("  %-13s" % "total" + "".join("  %5d %9.2f" % (sum(r[0].values()), sum(r[1].values()) * 1e6)
                                               for r in results))
            for label, result in zip(labels, results):
                for watts, name, master in result[2][:6]:
                    print("    %-9s %8.2f  %-32s %s" % (label[:9], watts * 1e6, name, master))


if __name__ == "__main__":
    main()
