#!/usr/bin/env python3
# ======================================================================
# compare_timing.py    Model slack against flat slack at the block pins
# ======================================================================
#
# Reads the pin slacks of the trial top timed with the block's model and
# timed flat, both written by tests/cases/timing/time_wrap.tcl. A pin fails
# where the model's slack is more than the optimistic bar better than the
# flat slack, or more than the pessimistic bar worse, where it has a figure
# on one side only, or where it has none on either side and no rule of the
# mode names it. A rule that names a pin with a figure fails too.

import argparse
import csv
import fnmatch
import sys

CHECKS = ("setup", "hold")
MODES = ("func", "shift", "capture")
INTERFACES = (
    ("ingress", ("s_pil_*",)),
    ("egress", ("m_bev_*", "m_idx_*")),
    ("mesh", ("mesh_in_*", "mesh_out_*")),
    ("apb", ("apb_*",)),
    ("scan", ("scan_in*", "scan_out*")),
    ("control", ("core_clk", "mesh_clk", "core_rst_n", "scan_en", "test_mode")),
)


def fail(text):
    print(f"compare_timing: {text}", file=sys.stderr)
    sys.exit(2)


def interface_of(pin):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return name
    fail(f"pin {pin} belongs to no interface")


def read_slacks(path):
    slacks = {}
    try:
        source = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != ["pin", "direction", "setup", "hold"]:
        fail(f"{path} has no header pin,direction,setup,hold")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[1] not in ("input", "output", "clock"):
            fail(f"{path} line {number} cannot be read: {','.join(row)}")
        pin = row[0]
        if pin in slacks:
            fail(f"{path} line {number} repeats pin {pin}")
        figures = {}
        for check, text in zip(CHECKS, row[2:]):
            if text == "none":
                figures[check] = None
                continue
            try:
                figures[check] = float(text)
            except ValueError:
                fail(f"{path} line {number} has slack '{text}'")
        slacks[pin] = (row[1], figures)
    if not slacks:
        fail(f"{path} holds no pin")
    return slacks


def read_rules(path, mode):
    rules = []
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for number, line in enumerate(source, start=1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 3)
            modes = MODES if fields[0] == "all" else tuple(fields[0].split(","))
            if len(fields) != 4 or any(name not in MODES for name in modes):
                fail(f"{path} line {number} cannot be read: {line.rstrip()}")
            checks = fields[1].split(",")
            if any(check not in CHECKS for check in checks):
                fail(f"{path} line {number} names an unknown check: {fields[1]}")
            if mode in modes:
                rules.append((checks, fields[2], fields[3]))
    return rules


def main():
    parser = argparse.ArgumentParser(description="Compare model and flat slack at every block pin")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--mode", required=True, choices=MODES)
    parser.add_argument("--label", required=True)
    parser.add_argument("--optimistic", type=float, default=1.0)
    parser.add_argument("--pessimistic", type=float, default=5.0)
    parser.add_argument("--table", help="CSV file to which the summary rows are appended")
    arguments = parser.parse_args()

    flat = read_slacks(arguments.flat)
    model = read_slacks(arguments.model)
    rules = read_rules(arguments.rules, arguments.mode)
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))
        fail(f"the two sessions hold different pins, first {missing[0]} ({len(missing)} in all)")

    faults = []
    summary = {}
    ruled = 0
    for pin in sorted(flat):
        direction, flat_figures = flat[pin]
        model_direction, model_figures = model[pin]
        if direction != model_direction:
            faults.append(f"{pin}: {direction} flat, {model_direction} in the model")
        interface = interface_of(pin)
        for check in CHECKS:
            reasons = [reason for checks, pattern, reason in rules
                       if check in checks and fnmatch.fnmatchcase(pin, pattern)]
            flat_slack = flat_figures[check]
            model_slack = model_figures[check]
            if flat_slack is None and model_slack is None:
                if reasons:
                    ruled += 1
                else:
                    faults.append(f"{pin} {check}: no figure on either side, and no rule names it")
                continue
            if reasons:
                faults.append(f"{pin} {check}: has a figure but a rule names it ({reasons[0]})")
                continue
            if flat_slack is None or model_slack is None:
                side = "flat" if flat_slack is not None else "model"
                faults.append(f"{pin} {check}: a figure in the {side} session only")
                continue
            difference = model_slack - flat_slack
            key = (interface, check)
            entry = summary.setdefault(key, {"pins": 0, "high": (None, ""), "low": (None, "")})
            entry["pins"] += 1
            if entry["high"][0] is None or difference > entry["high"][0]:
                entry["high"] = (difference, pin)
            if entry["low"][0] is None or difference < entry["low"][0]:
                entry["low"] = (difference, pin)
            if difference > arguments.optimistic:
                faults.append(f"{pin} {check}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                              f"optimistic by {difference:.2f} ps")
            elif difference < -arguments.pessimistic:
                faults.append(f"{pin} {check}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                              f"pessimistic by {-difference:.2f} ps")

    rows = []
    for (interface, check), entry in sorted(summary.items()):
        high, high_pin = entry["high"]
        low, low_pin = entry["low"]
        rows.append([arguments.label, interface, check, entry["pins"],
                     f"{high:.2f}", high_pin, f"{low:.2f}", low_pin])
        print(f"compare_timing: {arguments.label:<22} {interface:<8} {check:<5} {entry['pins']:5d} pins"
              f"  model - flat {low:+7.2f} ({low_pin}) to {high:+7.2f} ps ({high_pin})")
    compared = sum(entry["pins"] for entry in summary.values())
    print(f"compare_timing: {arguments.label}: {len(flat)} pins, {compared} checks compared, "
          f"{ruled} without timing by rule, {len(faults)} faults")
    if arguments.table:
        with open(arguments.table, "a", newline="") as table:
            csv.writer(table).writerows(rows)
    for fault in faults[:40]:
        print(f"compare_timing: FAIL {fault}")
    if len(faults) > 40:
        print(f"compare_timing: FAIL and {len(faults) - 40} more")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
