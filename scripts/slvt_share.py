#!/usr/bin/env python3
"""SLVT share of the standard cells of a layout."""

import re
import sys

LIMIT = 35.0
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: slvt_share.py DEF RESULT [LIST]")
    def_path, result_path = sys.argv[1:3]
    list_path = sys.argv[3] if len(sys.argv) == 4 else None

    # Count the components by flavour
    # Taps, fill and decaps carry no logic and macros are not standard cells,
    # so all of them stay out of both counts.
    counts = {"R": 0, "L": 0, "SL": 0}
    slvt_cells = []
    left_out = 0
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not flavour or master.startswith(PHYSICAL):
                left_out += 1
                continue
            counts[flavour.group(1)] += 1
            if flavour.group(1) == "SL":
                slvt_cells.append((line.split()[1], master))

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt: no standard cells in {def_path}")
    share = 100.0 * counts["SL"] / total
    print(f"slvt: {def_path}")
    print(f"slvt: {total} standard cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"slvt: {left_out} taps, fill, decaps and macros left out")
    print(f"slvt: SLVT share {share:.2f}%, at most {LIMIT:.0f}% allowed")
    with open(result_path, "w") as out:
        out.write(f"slvt_share_pct {share:.2f}\n")

    # List each SLVT cell
    if list_path:
        with open(list_path, "w") as out:
            for name, master in sorted(slvt_cells):
                out.write(f"{name}\t{master}\n")
        print(f"slvt: {len(slvt_cells)} SLVT cells listed in {list_path}")
    if share > LIMIT:
        print("slvt: FAIL")
        sys.exit(1)
    print("slvt: pass")


if __name__ == "__main__":
    main()
