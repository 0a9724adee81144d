#!/usr/bin/env python3
"""Derive a bench design from a design.json: the RTL files taken from another
source copy, the bench files kept, and only the runs whose plusargs start
with one of the given tests.

Usage: bench_design.py DESIGN_JSON FROM_SRC TO_SRC TEST [TEST ...]
"""

import json
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    design_path, from_src, to_src = sys.argv[1:4]
    tests = sys.argv[4:]
    design = json.load(open(design_path))

    # Take the RTL from the other copy
    moved = 0
    files = []
    for name in design["files"]:
        if name.startswith(from_src + "/"):
            name = to_src + name[len(from_src):]
            moved += 1
        files.append(name)
    if moved == 0:
        sys.exit(f"bench_design: no file of {design_path} lies in {from_src}")
    design["files"] = files

    # Keep the chosen runs, in the order given
    runs = []
    for test in tests:
        found = [args for args in design["bench"]["plusargs"] if args.split()[0] == test]
        if not found:
            sys.exit(f"bench_design: no run {test} in {design_path}")
        runs += found
    design["bench"]["plusargs"] = runs
    print(json.dumps(design, indent=2))


main()
