#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patched_design.py    Design description of a patched source copy
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(path, source_dir):
    """The copy's path where the copy holds the file, else the path as it was."""
    copy = os.path.join(source_dir, path)
    return copy if os.path.isfile(copy) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source_dir")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Only the file lists and the model point into the copy.
    design["files"] = [moved(path, args.source_dir) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.source_dir) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.source_dir)

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
    if missing:
        print(f"patched_design: missing {', '.join(missing)}", file=sys.stderr)
        return 1
    if not any(path.startswith(args.source_dir) for path in design["files"]):
        print("patched_design: the copy holds none of the design's files", file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
