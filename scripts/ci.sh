#!/usr/bin/env bash
# Runs the CI checks side by side and prints one line per check and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# FUNCTION CHECKS
(signoff run signoff/yvec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top-function \
  > "$logs/top-function.log" 2>&1; echo $? > "$logs/top-function.rc") &
(signoff run signoff/yvec_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/engine-function \
  > "$logs/engine-function.log" 2>&1; echo $? > "$logs/engine-function.rc") &

(make sram-access > "$logs/sram-access.log" 2>&1; echo $? > "$logs/sram-access.rc"; \
  make engine-order > "$logs/engine-order.log" 2>&1; echo $? > "$logs/engine-order.rc") &

# FLOW THROUGH GLOBAL PLACEMENT
(make ci-flow THREADS="$threads" > "$logs/flow.log" 2>&1; echo $? > "$logs/flow.rc") &
wait

# EARLY SIGN-OFF AND FLOORPLAN TARGETS
# The top's early run reads the engine's views, so they and the top's netlist come first.
make engine_abstract top_synth ENGINE_VIEW_STAGE=placed THREADS="$threads" > "$logs/views.log" 2>&1
echo $? > "$logs/views.rc"
engine_placed=build/yvec_engine/04_place.odb
(signoff run signoff/yvec_engine.toml --early "$engine_placed" --out build/ci/engine-early \
  > "$logs/engine-early.log" 2>&1; echo $? > "$logs/engine-early.rc") &
(signoff run signoff/yvec_top.toml --early build/yvec_top/synth.v -D engine=build/yvec_engine --out build/ci/top-early \
  > "$logs/top-early.log" 2>&1; echo $? > "$logs/top-early.rc") &
(LEVEL=yvec_engine NETLIST=build/yvec_engine/synth.v sta -no_init -no_splash -exit scripts/reset_paths.tcl \
  > "$logs/reset-paths.log" 2>&1 && \
  LEVEL=yvec_top NETLIST=build/yvec_top/synth.v ENGINE_LIB=build/yvec_engine/yvec_engine_slow.lib \
  sta -no_init -no_splash -exit scripts/reset_paths.tcl >> "$logs/reset-paths.log" 2>&1; echo $? > "$logs/reset-paths.rc") &
(PLACED_ODB="$engine_placed" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
  > "$logs/floorplan.log" 2>&1; echo $? > "$logs/floorplan.rc") &
wait

passed=0
failed=0
for check in top-function engine-function sram-access engine-order flow views engine-early top-early floorplan reset-paths; do
  code=$(cat "$logs/$check.rc" 2>/dev/null || echo missing)
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$check.log" 2>/dev/null | tail -1)
  if [ "$code" = "0" ] && ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' "$logs/$check.log"; then
    passed=$((passed + 1))
    echo "CI $check: pass ${verdict}"
  else
    failed=$((failed + 1))
    echo "CI $check: FAIL (exit $code) ${verdict}"
    tail -40 "$logs/$check.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
