#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=${WORK:-$build/checks/antenna-view}
export TECH_DIR=${TECH_DIR:-$build/tech} THREADS=${THREADS:-2}
engine_lef=${ENGINE_LEF:-$build/yvec_engine/yvec_engine.lef}
top_def=${TOP_DEF:-$build/yvec_top/final.def}
fail() { echo "antenna view probe: FAIL ($1)"; exit 1; }
for file in "$TECH_DIR/views.tcl" "$engine_lef" "$top_def"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# STRIPPED VIEW
# The same engine view without the diffusion of its input pins, so the diodes behind them
# are hidden from the top.
awk '/^  PIN /{input = 0} /^    DIRECTION INPUT /{input = 1} input && $1 == "ANTENNADIFFAREA" {next} {print}' \
  "$engine_lef" > "$work/stripped.lef"
removed=$(( $(grep -c '^ *ANTENNADIFFAREA ' "$engine_lef") - $(grep -c '^ *ANTENNADIFFAREA ' "$work/stripped.lef") ))
[ "$removed" -gt 0 ] || fail "no input pin of $engine_lef carries ANTENNADIFFAREA, so both views are the same"
echo "stripped view: $removed ANTENNADIFFAREA lines taken off the engine's input pins"

# CHECKS
routing=$(sha256sum < "$top_def")
declare -A count
for view in real stripped; do
  lef=$engine_lef
  [ "$view" = stripped ] && lef=$work/stripped.lef
  report=$work/$view.rpt
  log=$work/$view.log
  rm -f "$report"
  ENGINE_LEF=$lef TOP_DEF=$top_def REPORT=$report \
    timeout 1800 openroad -no_init -no_splash -exit scripts/antenna_view_probe.tcl > "$log" 2>&1
  status=$?
  grep -qx PROBE-DONE "$log" || { tail -n 5 "$log"; fail "the $view session stopped with status $status, log in $log"; }
  grep '^engine input pins' "$log"
  count[$view]=$(sed -n 's/^violating nets \([0-9][0-9]*\)$/\1/p' "$log")
  [ -n "${count[$view]}" ] || fail "no count in $log"
  listed=0
  [ -f "$report" ] && listed=$(grep -c '^Net: ' "$report")
  [ "$listed" -eq "${count[$view]}" ] || fail "$view: check_antennas gave ${count[$view]}, $report lists $listed nets"
  nets=""
  [ "$listed" -gt 0 ] && nets=" ($(grep '^Net: ' "$report" | head -5 | cut -c6- | paste -sd ' ')$([ "$listed" -gt 5 ] && echo ' ...'))"
  printf '%-9s view: %s violating nets%s\n' "$view" "${count[$view]}" "$nets"
done
[ "$(sha256sum < "$top_def")" = "$routing" ] || fail "$top_def changed between the sessions"

if [ "${count[real]}" -eq 0 ] && [ "${count[stripped]}" -gt 0 ]; then
  echo "antenna view probe: PASS (logs and reports in $work)"
else
  fail "the real view must give 0 violating nets and the stripped view more than 0"
fi
