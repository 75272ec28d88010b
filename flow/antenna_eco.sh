# Streams the routed database, runs the strict antenna deck on it and gives every gate that the
# deck marks a diode on its own net, then routes the touched nets again.
set -eu
work="$LEVEL_DIR/antenna_eco"
rm -rf "$work"
mkdir -p "$work"

# ROUTED LAYOUT
printf 'read_db %s\nwrite_def %s\n' "$INPUT_ODB" "$work/route.def" > "$work/def.tcl"
openroad -no_init -no_splash -exit "$work/def.tcl" > "$work/def.log" 2>&1 || { tail -20 "$work/def.log"; exit 1; }
if [ "$LEVEL" = yvec_engine ]; then
  env FLOW_HOME="$FLOW_HOME" "$PYTHON_EXE" flow/engine_gds.py "$TECH_DIR/views.tcl" "$work/route.def" "$work/route.gds" "$LEVEL" \
    > "$work/gds.log" 2>&1 || { tail -20 "$work/gds.log"; exit 1; }
else
  "$PYTHON_EXE" flow/top_gds.py "$TECH_DIR/views.tcl" "$MAP_FILE" "$work/route.def" "$work/route.gds" "$ENGINE_LEF" "$ENGINE_GDS" \
    > "$work/gds.log" 2>&1 || { tail -20 "$work/gds.log"; exit 1; }
fi

# STRICT DECK
# Markers are what this stage repairs, so only a deck that could not run stops it.
set +e
GDS="$work/route.gds" WORK="$work/strict" scripts/antenna_strict.sh "$LEVEL" > "$work/strict.log" 2>&1
set -e
cat "$work/strict.log"
verdict=$(tail -1 "$work/strict.log")
case "$verdict" in
  "antenna $LEVEL: PASS"*|"antenna $LEVEL: FAIL ("*" markers over "*) ;;
  *) echo "the strict deck did not run: $verdict"; exit 1 ;;
esac
python3 "$FLOW_DIR/antenna_gates.py" "$work/strict/antenna.lyrdb" "$work/gates.txt"
python3 "$FLOW_DIR/net_layers.py" "$work/route.def" "$work/net_layers.txt"
if [ "$LEVEL" = yvec_top ]; then
  python3 "$FLOW_DIR/engine_points.py" "$work/gates.txt" "$work/route.def" "$ENGINE_LEF" "$work/engine_points.txt"
  ENGINE_POINTS="$work/engine_points.txt" ENGINE_PINS="$work/engine_pins.txt" \
    openroad -no_init -no_splash -exit "$FLOW_DIR/engine_pin_lookup.tcl" > "$work/engine_pins.log" 2>&1 \
    || { tail -20 "$work/engine_pins.log"; exit 1; }
  tail -1 "$work/engine_pins.log"
  export ENGINE_PINS="$work/engine_pins.txt"
fi

# DIODES AND ROUTE
GATES="$work/gates.txt" NET_LAYERS="$work/net_layers.txt" openroad -no_init -no_splash -exit "$FLOW_DIR/antenna_eco.tcl"
