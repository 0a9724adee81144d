#!/usr/bin/env bash
# Power windows of the workload run, in ps
# Usage: scripts/workload_windows.sh LOG
# Prints: peak_start peak_end idle_start idle_end
set -euo pipefail
awk '
  /^FIGURE (peak|idle)_(start|end)_ns / { value[$2] = $3 }
  END {
    split("peak_start_ns peak_end_ns idle_start_ns idle_end_ns", keys, " ")
    for (i = 1; i <= 4; i++) {
      if (!(keys[i] in value)) {
        print "windows: no FIGURE " keys[i] " in the log" > "/dev/stderr"
        exit 1
      }
    }
    printf "%.0f %.0f %.0f %.0f\n", value["peak_start_ns"] * 1000, value["peak_end_ns"] * 1000,
      value["idle_start_ns"] * 1000, value["idle_end_ns"] * 1000
  }' "$1"
