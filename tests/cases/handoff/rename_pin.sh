#!/bin/bash
# Usage: tests/cases/handoff/rename_pin.sh HANDOFF LEVEL PIN OUTPUT
# Writes a hand-off folder in OUTPUT whose LEVEL slow timing model has PIN renamed to PIN_renamed.
# Every other view is linked to the one in HANDOFF.
set -u -o pipefail
[ $# -eq 4 ] || { sed -n 2p "$0" >&2; exit 2; }
handoff=$(realpath "$1") || exit 1
level=$2
pin=$3
output=$4

rm -rf "$output"
mkdir -p "$output/$level" || exit 1
for folder in "$handoff"/*/; do
  name=$(basename "$folder")
  [ "$name" = "$level" ] || [ "$name" = work ] || ln -s "$folder" "$output/$name" || exit 1
done
for view in "$handoff/$level"/*; do
  ln -s "$view" "$output/$level/" || exit 1
done

model=$output/$level/${level}_ss.lib
rm "$model"
awk -v pin="$pin" '
  $0 ~ "^ *pin\\(\"" pin "\"\\)" {
    sub("\"" pin "\"", "\"" pin "_renamed\"")
    changed++
  }
  { print }
  END { if (changed != 1) exit 1 }
' "$handoff/$level/${level}_ss.lib" > "$model"
