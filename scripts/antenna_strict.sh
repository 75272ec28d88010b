#!/usr/bin/env bash
# The kit's antenna deck, with a diode counted for a gate at a layer only once the layers up to
# that one join it to the gate. The kit's deck counts a diode that only a higher metal joins,
# which hides antennas across a hardened block's edge. Any marker fails.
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
# Each layer's ratio is kept a second time as u_RATIO, which is 0 once the layers up to that
# one join more than 0.16 um2 of diffusion to the gate. Ant.b and Ant.d judge the u_ sums.
# Ant.e and Ant.f stay the kit's, so this deck flags everything that the kit's deck flags.
sed -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e "s|area(#{var}) / area)\"|area(#{var}) / area); put('u_#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"|" \
  -e "s|put('#{ratio}', value('#{prev_ratio}') + value('#{step\[:add\]}'))|&; put('u_#{ratio}', value('u_#{prev_ratio}') + value('u_#{step[:add]}'))|" \
  -e "s|put('#{ratio}', value('#{step\[:add\]}'))|&; put('u_#{ratio}', value('u_#{step[:add]}'))|" \
  -e "s|value('has_diode') == 0 && value('#{ratio}')|value('u_#{ratio}')|" \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
for edit in "\"d\" => diode, var" "put('u_#{ratio_name}'" "value('u_#{prev_ratio}')" "put('u_#{ratio}', value('u_#{step" "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$work/strict.drc" || { echo "antenna $level: FAIL (the deck no longer takes the edit: $edit)"; exit 1; }
done
[ "$(grep -cF "(value('u_#{ratio}') >= " "$work/strict.drc")" = 2 ] && ! grep -qF "value('has_diode') == 0" "$work/strict.drc" \
  || { echo "antenna $level: FAIL (Ant.b and Ant.d do not both judge the u_ sums)"; exit 1; }

# RUN
klayout -b -r "$work/strict.drc" -rd threads="${THREADS:-8}" -rd input="$gds" -rd topcell="$level" -rd report="$work/antenna.lyrdb" \
  > "$work/klayout.log" 2>&1 || { tail -20 "$work/klayout.log"; echo "antenna $level: FAIL (klayout stopped)"; exit 1; }
[ -s "$work/antenna.lyrdb" ] || { echo "antenna $level: FAIL (no report written)"; exit 1; }
python3 scripts/antenna_report.py "$work/antenna.lyrdb" "$level"
