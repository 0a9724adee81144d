#!/usr/bin/env python3
"""SLVT share of the standard cells of a layout."""

import re
import sys

LIMIT = 35.0
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_share.py DEF RESULT")
    def_path, result_path = sys.argv[1:]

    # Count the components by flavour
    # Taps, fill and decaps carry no logic and macros are not standard cells,
    # so all of them stay out of both counts.
    counts = {"R": 0, "L": 0, "SL": 0}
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
    if share > LIMIT:
        print("slvt: FAIL")
        sys.exit(1)
    print("slvt: pass")


if __name__ == "__main__":
    main()
