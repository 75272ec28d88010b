#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:-rtl}
build=${BUILD:-build}
rtl=${RTL:-rtl}
work=${WORK:-$build/checks/xcheck-$level}
started=$SECONDS

finish() {
  echo "reset xcheck $level: $1 ($2, $((SECONDS - started)) s)"
  [ "$1" = PASS ]
}

# SOURCES
# The engine's netlist can stand in for its RTL under the top's RTL, and the top's netlist
# needs the engine's beside it.
engine_netlist=${ENGINE_NETLIST:-$build/yvec_engine/final.v}
top_netlist=${NETLIST:-$build/yvec_top/final.v}
case $level in
  rtl) design=("$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/top/*.sv) ;;
  yvec_engine) design=("$rtl"/common/*.sv "$rtl"/top/*.sv "$engine_netlist" ${CELL_MODELS:-}) ;;
  yvec_top) design=("$top_netlist" "$engine_netlist" ${CELL_MODELS:-}) ;;
  *) finish FAIL "LEVEL must be rtl, yvec_engine or yvec_top"; exit ;;
esac
if [ "$level" != rtl ] && [ -z "${CELL_MODELS:-}" ]; then
  finish FAIL "CELL_MODELS names no cell models"
  exit
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(scripts/reset_xcheck_tb.sv scripts/cell_models.v "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${design[@]}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { finish FAIL "$file is missing"; exit; }
done

# BUILD AND RUN
mkdir -p "$work"
if ! iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/sim.vvp" "${sources[@]}" > "$work/iverilog.log" 2>&1; then
  head -5 "$work/iverilog.log"
  finish FAIL "Icarus could not build the testbench, see $work/iverilog.log"
  exit
fi
timeout 1800 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1
status=$?

# RESULT
grep -E '^.{17} (pass|FAIL)' "$work/run.log"
failures=$(sed -n 's/^XCHECK END \([0-9]*\)$/\1/p' "$work/run.log")
if [ $status -ne 0 ] || [ -z "$failures" ]; then
  finish FAIL "the simulation ended early (exit $status), see $work/run.log"
elif [ "$failures" -ne 0 ]; then
  finish FAIL "$failures of 5 phases failed"
else
  finish PASS "5 phases, control outputs known after every reset"
fi
