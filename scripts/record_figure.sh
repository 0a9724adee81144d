#!/usr/bin/env bash
# Record a figure of the project's own checks
# Usage: scripts/record_figure.sh FILE KEY VALUE
set -euo pipefail
file=$1
key=$2
value=$3

# Replace the key's line, keeping the others
mkdir -p "$(dirname "$file")"
touch "$file"
grep -v "^$key " "$file" > "$file.new" || true
echo "$key $value" >> "$file.new"
sort "$file.new" > "$file"
rm -f "$file.new"
echo "figure: $key $value"
