#!/bin/bash
# Usage: tests/antenna/antenna_strict.sh GDS TOP_CELL WORK_DIR LABEL
# Runs the stricter copy of the kit's antenna deck (tests/antenna/strict_deck.py)
# on a layout and fails on any marker, on a run that stops, or on a report that
# cannot be read. Environment: PDK_ROOT, KLAYOUT (default klayout),
# ANTENNA_THREADS (default 4).
set -euo pipefail
here=$(dirname "$0")
gds=$1; top=$2; work=$3; label=$4
kit_deck=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
klayout=${KLAYOUT:-klayout}
threads=${ANTENNA_THREADS:-4}
test -s "$gds" || { echo "antenna $label: FAIL, no layout at $gds"; exit 1; }
command -v "$klayout" > /dev/null || { echo "antenna $label: FAIL, no $klayout"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
# The deck reads and writes paths from its own folder: give it absolute ones.
gds=$(realpath "$gds"); work=$(realpath "$work")
python3 "$here/strict_deck.py" "$kit_deck" "$work/antenna_strict.drc"
echo "antenna $label: $gds, top cell $top, sha256 $(sha256sum "$gds" | cut -c1-16)"
if ! "$klayout" -b -r "$work/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$work/antenna_strict.lyrdb" -rd threads="$threads" > "$work/antenna_strict.log" 2>&1; then
  tail -n 20 "$work/antenna_strict.log"
  echo "antenna $label: FAIL, the deck stopped"
  exit 1
fi
python3 "$here/antenna_report.py" "$label" "$work/antenna_strict.lyrdb" "$work/antenna_strict.log" \
  | tee "$work/antenna_strict.txt"
