#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xprop.py    Source list for the four-state reset simulation
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_mesh import CheckError, Netlist  # noqa: E402
from scan_shift import prepare_cell_models  # noqa: E402


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--models", nargs="*", default=[], help="project cell and macro models")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--cell-dir", default=os.path.join(platform, "verilog", "stdcell"))
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    arguments = []
    if args.netlist:
        netlist = Netlist(args.netlist, "psd_top", args.lef_dir)
        cell_files = prepare_cell_models(netlist, args.out_dir, args.models, args.cell_dir)
        arguments = cell_files + args.models + [args.netlist]
    else:
        try:
            with open(args.design) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {args.design}: {error}")
        arguments = [f"+incdir+{path}" for path in design.get("inc") or []]
        arguments += [path for path in args.models if path not in design["files"]]
        arguments += design["files"]

    missing = [path for path in arguments if not path.startswith("+") and not os.path.exists(path)]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")
    with open(os.path.join(args.out_dir, "files.f"), "w") as handle:
        handle.write("\n".join(arguments) + "\n")
    print(f"xprop: {len(arguments)} sources listed in {args.out_dir}/files.f")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"xprop: ERROR {error}")
        sys.exit(2)
