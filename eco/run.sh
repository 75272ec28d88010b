#!/usr/bin/env bash
# Metal-only change of the base engine. A round patches the connections, cuts the released
# branches, routes the touched nets against the held wiring, splices the result back and
# checks it. A fault against a held net sends the next round's routing round it, and a new
# net over the antenna ratio takes a spare diode in the next round's patch.
set -euo pipefail

read -r tech_lef < <(echo "source $TECH_DIR/views.tcl; puts \$tech_lef" | tclsh)

openroad_run() {
  local name=$1 script=$2
  local log=$ECO_DIR/logs/$name.log
  openroad -no_init -no_splash -exit "$script" > "$log" 2>&1 || { tail -n 30 "$log"; echo "eco: $name failed" >&2; exit 1; }
  grep -qE "^FLOW-DONE ${name%_*}(-|$)" "$log" || { tail -n 30 "$log"; echo "eco: $name stopped before its end marker" >&2; exit 1; }
}

mkdir -p "$ECO_DIR/logs" "$ECO_DIR/reports"
rm -f "$ECO_DIR/keepouts.txt" "$ECO_DIR/antenna_nets.txt" "$ECO_DIR/diode_nets.txt" "$ECO_DIR/blocked_spares.txt"
rm -f "$ECO_DIR"/logs/{patch,trim,route,final}_*.log
export DIODE_NETS= BLOCKED_SPARES=$ECO_DIR/blocked_spares.txt
patch=1
for round in 1 2 3 4 5 6; do
  if [ $patch -eq 1 ]; then
    openroad_run "patch_$round" eco/patch.tcl
    python3 eco/trim.py "$ECO_DIR/patched.def" "$ECO_DIR/trim_pins.json" "$tech_lef" "$ECO_DIR/trimmed.def" \
      "$ECO_DIR/held_patches.txt" "$ECO_DIR/touched_nets.txt" > "$ECO_DIR/logs/trim_$round.log"
    patch=0
  fi
  openroad_run "route_$round" eco/route.tcl
  python3 eco/splice.py "$ECO_DIR/trimmed.def" "$ECO_DIR/routed_scratch.def" "$ECO_DIR/touched_nets.txt" \
    "$ECO_DIR/spliced.def"
  openroad_run "final_$round" eco/final.tcl
  log=$ECO_DIR/logs/final_$round.log
  if grep -qx "FLOW-DONE final" "$log"; then
    keepouts=$(cat "$ECO_DIR/keepouts.txt" 2>/dev/null | grep -c . || true)
    blocked=$(sort -u "$ECO_DIR/blocked_spares.txt" 2>/dev/null | grep -c . || true)
    echo "eco: done in round $round, with $keepouts keep-outs and $blocked spares passed over"
    # The scan chains are the base's: the change leaves every flop where it was.
    cp "$(dirname "$BASE_ODB")/reports/scan_chains.txt" "$ECO_DIR/reports/scan_chains.txt"
    echo "FLOW-DONE eco"
    exit 0
  fi
  if grep -qx "FLOW-DONE final-rules" "$log"; then
    echo "round $round: $(grep '^design rules' "$log")"
    grep -E '^fault' "$log" || true
    if grep -q '^fault at a pin' "$log"; then patch=1; fi
    continue
  fi
  echo "round $round: new nets over the antenna ratio: $(tr '\n' ' ' < "$ECO_DIR/antenna_nets.txt")"
  cat "$ECO_DIR/antenna_nets.txt" >> "$ECO_DIR/diode_nets.txt"
  export DIODE_NETS=$ECO_DIR/diode_nets.txt
  patch=1
done
echo "eco: faults left after six rounds" >&2
exit 1
