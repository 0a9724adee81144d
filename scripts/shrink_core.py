#!/usr/bin/env python3
"""DEF copy with a smaller core."""

import re
import sys

# Rows from the top are dropped until only the given share of them is left.
# The cells stay where they are, so utilization rises by the inverse share.

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: shrink_core.py DEF SHARE OUT")
    def_path, share, out_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    lines = open(def_path).read().split("\n")
    rows = sorted({int(ROW.match(line).group(2)) for line in lines if ROW.match(line)})
    keep = set(rows[: max(1, round(len(rows) * share))])
    kept = [line for line in lines if not ROW.match(line) or int(ROW.match(line).group(2)) in keep]
    open(out_path, "w").write("\n".join(kept))
    print(f"shrink: kept {len(keep)} of {len(rows)} rows in {out_path}")


if __name__ == "__main__":
    main()
