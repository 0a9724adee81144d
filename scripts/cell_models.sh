#!/usr/bin/env bash
# Cell models for every threshold flavour
# Usage: scripts/cell_models.sh KIT_MODEL_FOLDER OUT_FOLDER
set -euo pipefail
kit=$1
out=$2
mkdir -p "$out"

# Rename the kit's RVT models for LVT and SLVT
# The kit ships behavioural models of its RVT cells only, and the three flavours
# share their function, so run-time copies under the other suffixes stand in.
: > "$out/models.f"
: > "$out/rvt.f"
for source in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
  group=$(basename "$source" .v | sed "s/_RVT_/_/")
  for flavour in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$out/${group}_$flavour.v"
    echo "$out/${group}_$flavour.v" >> "$out/models.f"
  done
  echo "$out/${group}_R.v" >> "$out/rvt.f"
done
echo "cells: $(wc -l < "$out/models.f") model files in $out"
