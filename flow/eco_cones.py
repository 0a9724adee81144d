#!/usr/bin/env python3
"""Fan-in cones of an ECO's new and changed registers.

Usage: eco_cones.py NEW_NETLIST OLD_NETLIST LEF_DIR OUT_TCL

NEW_NETLIST is the synthesized patched RTL and OLD_NETLIST the synthesized
netlist of the released RTL. A register is new when only the patched netlist
has it, and changed when its cone reads a new register. The output is a Tcl
file for the ECO script: the cells of every such cone, the nets between them,
and the leaves where a cone meets a register, a macro or a port of the design.
"""

import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")


def read_directions(lef_dir):
    """Pin directions of every cell and macro from the kit's LEF files."""
    import glob
    directions = {}
    for path in glob.glob(lef_dir + "/*.lef"):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
                directions.setdefault((macro, re.sub(r"\[[0-9]+\]$", "", pin)), words[1])
    return directions


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    instances = {}
    ports = set()
    current = None
    for line in open(path):
        if current is None:
            stripped = line.strip()
            for kind in ("input", "output"):
                if stripped.startswith(kind + " "):
                    names = stripped[len(kind):].rstrip(";")
                    names = re.sub(r"\[[0-9]+:[0-9]+\]", "", names)
                    for name in names.split(","):
                        ports.add(name.strip())
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(2).lstrip("\\").strip(), match.group(1), {})
            continue
        match = PIN.match(line)
        if match:
            current[2][match.group(1)] = match.group(2).strip()
        elif line.strip() == ");":
            instances[current[0]] = (current[1], current[2])
            current = None
    return instances, ports


def net_base(net):
    """Port name of a net such as rsp_data[3], or the net itself."""
    return re.sub(r"\[[0-9]+\]$", "", net)


def main():
    new_path, old_path, lef_dir, out_path = sys.argv[1:5]
    directions = read_directions(lef_dir)
    new, ports = read_netlist(new_path)
    old, _ = read_netlist(old_path)

    # Find the driver of every net
    # A bus pin of a macro is connected as a concatenation, most significant bit first.
    drivers = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"eco_cones: no direction for {master}/{pin}")
            if direction != "OUTPUT":
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, f"{pin}[{len(bits) - 1 - index}]")
            else:
                drivers[net] = (name, pin)

    # Sort the registers
    registers = {n for n, (m, _) in new.items() if SEQUENTIAL.match(m) and m.startswith(("DFF", "SDF"))}
    old_registers = {n for n, (m, _) in old.items() if m.startswith(("DFF", "SDF"))}
    added = sorted(registers - old_registers)
    if not added:
        sys.exit("eco_cones: the patched netlist has no new register")

    # Walk a cone back to registers, macros and ports
    def cone(net, cells, leaves):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                if net_base(net) in ports:
                    leaves[net] = ("port", net, "")
                    continue
                sys.exit(f"eco_cones: net {net} has no driver")
            name, pin = drivers[net]
            master, pins = new[name]
            if SEQUENTIAL.match(master):
                leaves[net] = ("register" if master.startswith(("DFF", "SDF")) else "macro", name, pin)
                continue
            cells.add(name)
            for input_pin, input_net in pins.items():
                if directions[(master, input_pin)] == "INPUT":
                    stack.append(input_net)

    # Collect the new registers' cones
    cells = set()
    leaves = {}
    for register in added:
        cone(new[register][1]["D"], cells, leaves)

    # Find the registers whose cones read a new register
    added_outputs = {new[r][1]["QN"] for r in added}
    changed = []
    for register in sorted(registers - set(added)):
        probe_cells = set()
        probe_leaves = {}
        cone(new[register][1]["D"], probe_cells, probe_leaves)
        if added_outputs & set(probe_leaves):
            changed.append(register)
            cells |= probe_cells
            leaves.update(probe_leaves)

    # Write the cones for the ECO script
    def tcl(text):
        return "{" + text + "}"

    with open(out_path, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the patched netlist; do not edit\n")
        out.write("set eco_new_registers {\n")
        for register in added:
            master, pins = new[register]
            clock_driver = drivers.get(pins["CLK"], ("", ""))
            out.write(f"  {{{tcl(register)} {master} {tcl(pins['D'])} {tcl(pins['QN'])} {tcl(clock_driver[0])}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for register in changed:
            out.write(f"  {{{tcl(register)} {tcl(new[register][1]['D'])}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new[name]
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {{{tcl(net)} {kind} {tcl(name)} {pin}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed, "
          f"{len(cells)} cone cells, {len(leaves)} leaves")
    for register in added + changed:
        print(f"eco_cones: register {register}")


if __name__ == "__main__":
    main()
