#!/bin/bash
# Usage: tests/antenna/antenna_bad.sh WORK_DIR
# Each case must end as stated, or the script fails:
#   jumper        a Metal1 antenna whose only diffusion is joined through Metal2
#                 (tests/cases/antenna/jumper_case.py): the strict run fails on Ant.b_Metal1
#   jumper_kit    the same layout under the kit's own deck passes, which is the gap that
#                 the strict copy closes
#   changed_deck  a kit deck whose whole-net diode line reads otherwise: no strict copy
#   short_log     a log cut before the last rule: the report refuses it
set -uo pipefail
here=$(dirname "$0")
work=$1
kit_deck=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
kit_cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
klayout=${KLAYOUT:-klayout}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
failed=0

"$python" tests/cases/antenna/jumper_case.py "$kit_cells" "$work/jumper.gds" || { echo "antenna bad: FAIL, no jumper case"; exit 1; }

# The strict run on the jumper: must fail, and on Ant.b_Metal1.
if "$here/antenna_strict.sh" "$work/jumper.gds" jumper "$work/jumper" jumper; then
  echo "antenna bad, jumper: FAIL, the strict run passed"; failed=$((failed + 1))
elif python3 "$here/antenna_report.py" jumper "$work/jumper/antenna_strict.lyrdb" \
    "$work/jumper/antenna_strict.log" --expect-rule Ant.b_Metal1; then
  echo "antenna bad, jumper: failed as expected"
else
  echo "antenna bad, jumper: FAIL, not on Ant.b_Metal1"; failed=$((failed + 1))
fi

# The kit's own deck on the same layout.
mkdir -p "$work/jumper_kit"
"$klayout" -b -r "$kit_deck" -rd input="$work/jumper.gds" -rd topcell=jumper \
  -rd report="$work/jumper_kit/antenna.lyrdb" -rd threads=1 > "$work/jumper_kit/antenna.log" 2>&1 \
  || { echo "antenna bad, jumper_kit: FAIL, the kit deck stopped"; failed=$((failed + 1)); }
if python3 "$here/antenna_report.py" jumper_kit "$work/jumper_kit/antenna.lyrdb" "$work/jumper_kit/antenna.log"; then
  echo "antenna bad, jumper_kit: the kit deck passes it, as expected"
else
  echo "antenna bad, jumper_kit: FAIL, the kit deck already catches the case"; failed=$((failed + 1))
fi

# A kit deck that no longer holds the text to edit.
sed "s/put('has_diode', area(d) > 0.16 ? 1 : 0)/put('has_diode', area(d) > 0.2 ? 1 : 0)/" \
  "$kit_deck" > "$work/changed_deck.drc"
if python3 "$here/strict_deck.py" "$work/changed_deck.drc" "$work/changed_deck_strict.drc"; then
  echo "antenna bad, changed_deck: FAIL, a strict copy was written"; failed=$((failed + 1))
else
  echo "antenna bad, changed_deck: refused as expected"
fi

# A log cut before the last rule.
if [ -s "$work/jumper/antenna_strict.log" ]; then
  grep -v "Executing rule Ant.i" "$work/jumper/antenna_strict.log" > "$work/short.log"
  if python3 "$here/antenna_report.py" short_log "$work/jumper/antenna_strict.lyrdb" "$work/short.log" \
      --expect-rule Ant.b_Metal1; then
    echo "antenna bad, short_log: FAIL, a cut log was read"; failed=$((failed + 1))
  else
    echo "antenna bad, short_log: refused as expected"
  fi
else
  echo "antenna bad, short_log: FAIL, no log of the jumper run"; failed=$((failed + 1))
fi

echo "antenna bad: $failed of 4 cases not as expected"
test $failed -eq 0
