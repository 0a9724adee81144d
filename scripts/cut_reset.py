#!/usr/bin/env python3
"""Netlist copy with one register's reset cut."""

import re
import sys

# The flops have a synchronous reset, which synthesis folds into the logic in
# front of D. Cutting the D pin free leaves the register without any reset.


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_reset.py NETLIST REGISTER OUT")
    netlist_path, register, out_path = sys.argv[1:]
    header = re.compile(r"^\s*(DFF|SDF)\w+\s+\\?" + re.escape(register) + r"\S*\s*\(")

    lines = open(netlist_path).read().split("\n")
    cut = None
    for index, line in enumerate(lines):
        if header.match(line):
            cut = index
            break
    if cut is None:
        sys.exit(f"cut: no flop named {register}* in {netlist_path}")

    # Replace the net on D within the instance
    for index in range(cut, len(lines)):
        changed = re.sub(r"\.D\((\\\S+ |[^()]+)\)", ".D(cut_reset_net)", lines[index])
        if changed != lines[index]:
            lines[index] = changed
            print(f"cut: D of {lines[cut].split()[1]} left floating")
            break
        if ";" in lines[index]:
            sys.exit("cut: no D pin found")
    open(out_path, "w").write("\n".join(lines))
    print(f"cut: wrote {out_path}")


if __name__ == "__main__":
    main()
