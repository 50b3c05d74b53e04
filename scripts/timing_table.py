#!/usr/bin/env python3
# ======================================================================
# timing_table.py    Comparison rows of the trial as one table
# ======================================================================
#
# Reads the rows that compare_timing.py appends for each build and writes
# a reStructuredText table with one line for each build, mode, corner and
# interface: the pins compared and the worst difference each way over
# setup and hold.

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Table of the trial's timing comparison")
    parser.add_argument("tables", nargs="+", help="BUILD=FILE, the rows of one build")
    arguments = parser.parse_args()

    lines = []
    for entry in arguments.tables:
        build, _, path = entry.partition("=")
        try:
            rows = list(csv.reader(open(path)))
        except OSError as error:
            sys.exit(f"timing_table: cannot read {path}: {error}")
        groups = {}
        for row in rows:
            if len(row) != 8:
                sys.exit(f"timing_table: {path} has a row of {len(row)} fields")
            label, interface, check, pins, high, high_pin, low, low_pin = row
            words = label.split()
            if len(words) != 3:
                sys.exit(f"timing_table: label '{label}' is not build, mode and corner")
            key = (words[1], words[2], interface)
            group = groups.setdefault(key, {"pins": 0, "high": None, "low": None})
            group["pins"] = max(group["pins"], int(pins))
            if group["high"] is None or float(high) > group["high"][0]:
                group["high"] = (float(high), f"{high_pin} {check}")
            if group["low"] is None or float(low) < group["low"][0]:
                group["low"] = (float(low), f"{low_pin} {check}")
        if not groups:
            sys.exit(f"timing_table: {path} holds no row")
        order = {"func": 0, "shift": 1, "SS": 0, "TT": 1, "FF": 2}
        for (mode, corner, interface), group in sorted(
                groups.items(), key=lambda item: (order[item[0][0]], order[item[0][1]], item[0][2])):
            lines.append((build, mode, corner, interface, str(group["pins"]),
                          f"{group['high'][0]:+.2f}", group["high"][1],
                          f"{group['low'][0]:+.2f}", group["low"][1]))

    header = ("Build", "Mode", "Corner", "Interface", "Pins", "Optimistic", "Pin",
              "Pessimistic", "Pin")
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
