#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=${WORK:-$build/checks/flat}
started=$SECONDS
mkdir -p "$work"

# Each corner runs in a session of its own, both at once.
for corner in slow fast; do
  (
    export CORNER=$corner REPORT=$work/$corner.rpt TECH_DIR=${TECH_DIR:-$build/tech}
    export SDC=${SDC:-constraints/yvec_top_func.sdc} IDEAL_CLOCKS=${IDEAL_CLOCKS:-0}
    export TOP_NETLIST=${TOP_NETLIST:-$build/yvec_top/final.v}
    export ENGINE_NETLIST=${ENGINE_NETLIST:-$build/yvec_engine/final.v}
    export TOP_SPEF=${TOP_SPEF:-$build/yvec_top/final_$corner.spef}
    export ENGINE_SPEF=${ENGINE_SPEF:-$build/yvec_engine/final_$corner.spef}
    export TOP_SPEF=${TOP_SPEF//CORNER/$corner} ENGINE_SPEF=${ENGINE_SPEF//CORNER/$corner}
    for file in "$TECH_DIR/views.tcl" "$SDC" "$TOP_NETLIST" "$ENGINE_NETLIST" "$TOP_SPEF" "$ENGINE_SPEF"; do
      [ -f "$file" ] || { echo "$corner: $file is missing"; exit 1; }
    done
    timeout 3600 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl
  ) > "$work/$corner.log" 2>&1 &
done
wait

if [ "${IDEAL_CLOCKS:-0}" = 1 ]; then
  echo "note: clocks are ideal, as on a database without a clock tree"
fi
failures=0
for corner in slow fast; do
  grep -E "^$corner +.{15} (pass|FAIL)  " "$work/$corner.log"
  if ! grep -qx "$corner done" "$work/$corner.log"; then
    echo "$corner session stopped early:"
    grep -m 5 -iE 'error|missing|stopped' "$work/$corner.log"
    failures=$((failures + 1))
  fi
  failures=$((failures + $(grep -cE "^$corner +.{15} FAIL  " "$work/$corner.log")))
done

if [ "$failures" -eq 0 ]; then
  echo "flat timing: PASS (slow and fast, $((SECONDS - started)) s, paths in $work)"
else
  echo "flat timing: FAIL ($failures items, $((SECONDS - started)) s, logs in $work)"
  exit 1
fi
