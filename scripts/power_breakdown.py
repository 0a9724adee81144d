#!/usr/bin/env python3
"""Power breakdown tables"""

import argparse
import collections
import sys

UNITS = ["u_cache", "u_dispatch", "u_target", "u_source", "u_command", "u_walker", "u_packer", "u_unpacker"]
HOLD_PLACES = ["port input", "scan hop", "SRAM", "logic"]


def fail(message):
    print(f"breakdown: FAIL, {message}")
    sys.exit(1)


def read_window(path, window):
    """Sum one window's instances into rows of the table"""
    rows = collections.OrderedDict()
    leakage = collections.Counter()
    consumers = collections.Counter()
    clock_pins = {}
    total = 0.0
    seen = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 10 or fields[0] != window:
            fail(f"{path} line {number} is not a {window} row: {line!r}")
        _, name, master, group, unit, vt, internal, switching, leak, wire_share = fields
        internal, switching, leak, wire_share = float(internal), float(switching), float(leak), float(wire_share)
        if group == "register clock pins":
            clock_pins[name] = internal
            continue
        seen += 1
        power = internal + switching + leak
        total += power
        leakage[vt] += leak

        # Name the row
        if group.startswith("clock:"):
            rows.setdefault("Clock gates and mux", 0.0)
            key = {"clock: gates": "Clock gates and mux", "clock: mux": "Clock gates and mux",
                   "clock: register gates": "Register clock gates"}.get(group, "Clock buffers")
            rows[key] = rows.get(key, 0.0) + internal + leak
            rows["Clock wire"] = rows.get("Clock wire", 0.0) + switching * wire_share
            rows["Clock load of sink pins"] = rows.get("Clock load of sink pins", 0.0) + switching * (1 - wire_share)
            consumers[("clock tree", group[7:])] += power
        elif group == "registers":
            rows.setdefault("Registers, clock pins", 0.0)
            rows.setdefault("Registers, data", 0.0)
            rows["Registers, data"] += power
            consumers[(unit, "registers")] += power
        elif group == "logic":
            key = f"Logic, {unit[2:] if unit != '-' else 'unassigned'}"
            rows[key] = rows.get(key, 0.0) + power
            consumers[(unit, "logic")] += power
        elif group.startswith("hold buffers: "):
            key = f"Hold buffers, {group[14:]}"
            rows[key] = rows.get(key, 0.0) + power
            consumers[(unit, "hold buffers")] += power
        else:
            key = {"port buffers": "Port buffers", "scan enable tree": "Scan enable tree", "spares": "Spares",
                   "taps": "Taps and ties", "ties": "Taps and ties"}.get(group)
            if key is None:
                fail(f"{path} line {number} has an unknown group {group!r}")
            rows[key] = rows.get(key, 0.0) + power
            consumers[(unit, group)] += power
    if not seen:
        fail(f"{path} has no instances")

    # Move the registers' clock-pin share out of their data row
    registers = [line.split("\t") for line in lines if not line.startswith("#") and line.split("\t")[3] == "registers"]
    if registers and not clock_pins:
        fail(f"{path} has no clock-pin rows")
    for fields in registers:
        if fields[1] not in clock_pins:
            fail(f"{path} has no clock-pin row for {fields[1]}")
    clock_share = sum(clock_pins.values())
    rows["Registers, clock pins"] = clock_share
    rows["Registers, data"] -= clock_share
    return rows, leakage, consumers, total


def row_order(names):
    fixed = ["Clock gates and mux", "Register clock gates", "Clock buffers", "Clock wire", "Clock load of sink pins",
             "Registers, clock pins", "Registers, data"]
    fixed += [f"Logic, {unit[2:]}" for unit in UNITS] + ["Logic, unassigned"]
    fixed += [f"Hold buffers, {place}" for place in HOLD_PLACES]
    fixed += ["Port buffers", "Scan enable tree", "Spares", "Taps and ties"]
    return [name for name in fixed if name in names] + sorted(name for name in names if name not in fixed)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", action="append", nargs=3, metavar=("NAME", "PEAK", "IDLE"), required=True,
                        help="a release's name and its peak and idle instance files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    releases = []
    for name, peak_path, idle_path in args.release:
        print(f"breakdown: reading {name}")
        peak = read_window(peak_path, "peak")
        idle = read_window(idle_path, "idle")
        releases.append((name, peak, idle))

    # Groups at peak and at idle
    names = set()
    for _, peak, idle in releases:
        names |= set(peak[0]) | set(idle[0])
    header = ["Group (mW at SS)"]
    for name, _, _ in releases:
        header += [f"{name} peak", f"{name} idle"]
    rows = []
    for group in row_order(names):
        row = [group]
        for _, peak, idle in releases:
            row += [f"{peak[0].get(group, 0.0):.3f}", f"{idle[0].get(group, 0.0):.3f}"]
        rows.append(row)
    total = ["Standard cells"]
    for _, peak, idle in releases:
        total += [f"{peak[3]:.3f}", f"{idle[3]:.3f}"]
    rows.append(total)
    text = [table(header, rows), ""]

    # Leakage by threshold class
    header = ["Leakage (mW at SS)"] + [name for name, _, _ in releases]
    rows = []
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        rows.append([label] + [f"{peak[1][vt]:.4f}" for _, peak, _ in releases])
    rows.append(["All"] + [f"{sum(peak[1].values()):.4f}" for _, peak, _ in releases])
    text += [table(header, rows), ""]

    # The largest consumers by unit
    for name, peak, _ in releases:
        header = [f"{name}: unit", "Group", "Peak mW"]
        rows = [[unit if unit != "-" else "none", group, f"{power:.3f}"]
                for (unit, group), power in peak[2].most_common(10)]
        text += [table(header, rows), ""]

    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print("\n".join(text))
    for name, peak, idle in releases:
        print(f"breakdown: {name} standard cells {peak[3]:.3f} mW at peak, {idle[3]:.3f} mW at idle")
    print(f"breakdown: wrote {args.out}")


if __name__ == "__main__":
    main()
