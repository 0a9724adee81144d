#!/usr/bin/env python3
"""Scan chain lengths and a broken chain order."""

import re
import sys
from collections import OrderedDict

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(")


def read_chains(path):
    chains = OrderedDict()
    with open(path) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split(None, 2)
            chains.setdefault(int(chain), []).append(name.strip())
    return chains


def netlist_flops(path):
    names = []
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                names.append(match.group(1).lstrip("\\").replace("\\", ""))
    return names


def lengths(chain_path, netlist_path, out_path):
    chains = read_chains(chain_path)
    listed = [name for order in chains.values() for name in order]
    flops = netlist_flops(netlist_path)
    print(f"scan: {len(chains)} chains and {len(listed)} flops in {chain_path}")
    print(f"scan: {len(flops)} scan flops in {netlist_path}")

    # Each scan flop of the netlist must stand in exactly one chain
    problems = 0
    missing = set(flops) - set(listed)
    unknown = set(listed) - set(flops)
    repeated = len(listed) - len(set(listed))
    for label, names in (("not in any chain", missing), ("not in the netlist", unknown)):
        if names:
            problems += 1
            print(f"scan: {len(names)} flops {label}, such as {sorted(names)[0]}")
    if repeated:
        problems += 1
        print(f"scan: {repeated} flops listed twice")

    with open(out_path, "w") as out:
        out.write(" ".join(f"+length{chain}={len(order)}" for chain, order in chains.items()) + "\n")
    for chain, order in chains.items():
        print(f"scan: chain {chain} has {len(order)} flops")
    return 1 if problems else 0


def broken(chain_path, out_path):
    """Move the last flop of chain 2 to the end of chain 3."""
    chains = read_chains(chain_path)
    chains[3].append(chains[2].pop())
    with open(out_path, "w") as out:
        out.write("# chain position instance, with one flop moved from chain 2 to chain 3\n")
        for chain, order in chains.items():
            for position, name in enumerate(order):
                out.write(f"{chain} {position} {name}\n")
    print(f"scan: wrote {out_path}, chain 2 has {len(chains[2])} flops and chain 3 has {len(chains[3])}")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "lengths":
        sys.exit(lengths(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "break":
        sys.exit(broken(*sys.argv[2:]))
    sys.exit("usage: scan_chains.py lengths CHAINS NETLIST OUT | break CHAINS OUT")


if __name__ == "__main__":
    main()
