#!/usr/bin/env python3
"""Net activity to cell-pin activity."""

import re
import sys

# The simulator writes one entry for each net of the flat netlist, and the timing
# tool's SAIF reader only annotates pins of leaf instances, so each net's entry is
# copied to every cell pin on it.

ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
BUS_PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*\{([^}]*)\}\s*\)")


def plain(name):
    """Drop the escapes of a Verilog or SAIF name."""
    name = name.strip()
    if name.startswith("\\") and not name.startswith("\\["):
        name = name[1:]
    return name.replace("\\", "")


def saif_name(name):
    """Escape a name as the layout database spells it."""
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_net_activity(path, scope):
    """Read the entries of the nets directly under the scope."""
    header = []
    activity = {}
    stack = []
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(plain(text.split(None, 1)[1]))
            elif text == "(NET":
                stack.append("(NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif not stack:
                header.append(text)
            elif stack[-1] == "(NET" and stack[:-1] == scope:
                match = ENTRY.match(text)
                if match:
                    activity[plain(match.group(1))] = match.group(2)
    return header, activity


def read_netlist_pins(path):
    """Map each net of the flat netlist to its cell pins."""
    pins = {}
    statement = []
    with open(path) as netlist:
        for line in netlist:
            if not statement:
                if not INSTANCE.match(line) or line.lstrip().startswith(("module", "input", "output", "wire", "assign")):
                    continue
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(part.rstrip("\n") for part in statement)
            statement = []
            match = INSTANCE.match(text)
            if not match:
                continue
            instance = plain(match.group(2))
            for pin, net in PIN.findall(match.group(3)):
                pins.setdefault(plain(net), []).append((instance, pin))

            # Split the macros' bus pins, most significant bit first
            for pin, nets in BUS_PIN.findall(match.group(3)):
                bits = nets.split(",")
                for index, net in enumerate(bits):
                    pins.setdefault(plain(net), []).append((instance, f"{pin}[{len(bits) - 1 - index}]"))
    return pins


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif_pins.py NET_SAIF NETLIST SCOPE OUT_SAIF")
    net_saif, netlist, scope, out_path = sys.argv[1:]
    scope = scope.split("/")

    print(f"saif: reading {net_saif}")
    header, activity = read_net_activity(net_saif, scope)
    print(f"saif: {len(activity)} nets with activity")
    print(f"saif: reading {netlist}")
    pins = read_netlist_pins(netlist)

    # Group the pins by instance
    by_instance = {}
    matched = 0
    for net, entry in activity.items():
        for instance, pin in pins.get(net, []):
            by_instance.setdefault(instance, []).append((pin, entry))
            matched += 1
    print(f"saif: {matched} cell pins on {len(by_instance)} instances")

    with open(out_path, "w") as out:
        for line in header:
            out.write(line + "\n")
        for level in scope:
            out.write(f"(INSTANCE {saif_name(level)}\n")
        out.write("(NET\n")
        for net, entry in activity.items():
            if "[" in net or net.isidentifier():
                out.write(f"({saif_name(net)} {entry})\n")
        out.write(")\n")
        for instance, entries in by_instance.items():
            out.write(f"(INSTANCE {saif_name(instance)}\n(NET\n")
            for pin, entry in entries:
                out.write(f"({saif_name(pin)} {entry})\n")
            out.write(")\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")
    print(f"saif: wrote {out_path}")


if __name__ == "__main__":
    main()
