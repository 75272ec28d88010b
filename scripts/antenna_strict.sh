#!/usr/bin/env bash
# Runs the kit's antenna deck with diodes counted only where a net has one, on a level's GDS.
# The kit's deck passes a gate whose driver is joined on a higher metal only, which hides
# antennas across a hardened block's edge. Ratios up to 220 (limit 200) may stand.
set -euo pipefail
level="$1"
gds="${GDS:-build/$level/final.gds}"
work="${WORK:-build/checks/antenna-$level}"
deck_dir="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[ -r "$gds" ] || { echo "antenna $level: FAIL ($gds is missing)"; exit 1; }
[ -r "$deck_dir/antenna.drc" ] || { echo "antenna $level: FAIL (no antenna deck in the kit)"; exit 1; }
mkdir -p "$work"
work="$(realpath "$work")"
gds="$(realpath "$gds")"

# STRICT DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
for edit in "area(d) > 0.16 ? 0 : area" '"d" => diode, ' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$work/strict.drc" || { echo "antenna $level: FAIL (the deck no longer takes the edit: $edit)"; exit 1; }
done

# RUN
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$level" -rd report="$work/antenna.lyrdb" \
  > "$work/klayout.log" 2>&1 || { tail -20 "$work/klayout.log"; echo "antenna $level: FAIL (klayout stopped)"; exit 1; }
[ -s "$work/antenna.lyrdb" ] || { echo "antenna $level: FAIL (no report written)"; exit 1; }
python3 scripts/antenna_report.py "$work/antenna.lyrdb" "$level"
