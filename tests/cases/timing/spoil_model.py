#!/usr/bin/env python3
# ======================================================================
# spoil_model.py    Move one check arc of a timing model
# ======================================================================
#
# Writes a copy of a model in which every value of one pin's hold (or
# setup) tables is lowered by a given delay, so that the model reads that
# check better than it is. The comparison must then fail on that pin.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one check arc of a Liberty model")
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", choices=("hold", "setup"), default="hold")
    parser.add_argument("--delay", type=float, default=10.0)
    arguments = parser.parse_args()

    header = re.compile(r'^\s*pin\("' + re.escape(arguments.pin) + r'"\)\s*\{')
    arc_type = re.compile(r"^\s*timing_type\s*:\s*" + arguments.check + r"_rising\s*;")
    output = []
    inside_pin = False
    inside_arc = False
    moved = 0
    with open(arguments.model) as source:
        for line in source:
            if re.match(r'^\s*pin\("', line):
                inside_pin = bool(header.match(line))
                inside_arc = False
            elif inside_pin and arc_type.match(line):
                inside_arc = True
            elif inside_pin and re.match(r"^\s*timing\(\)", line):
                inside_arc = False
            if inside_arc and re.search(r'\d', line) and ("values(" in line or line.lstrip().startswith('"')):
                prefix, quoted, suffix = line.partition('"')
                body, _, rest = suffix.partition('"')
                numbers = [float(value) - arguments.delay for value in body.split(",")]
                line = prefix + '"' + ",".join(f"{value:.2f}" for value in numbers) + '"' + rest
                moved += 1
            output.append(line)
    if moved == 0:
        sys.exit(f"spoil_model: no {arguments.check} table of pin {arguments.pin}")
    with open(arguments.output, "w") as target:
        target.writelines(output)
    print(f"spoil_model: {moved} table rows of {arguments.pin} {arguments.check} moved by "
          f"-{arguments.delay} ps")


if __name__ == "__main__":
    main()
