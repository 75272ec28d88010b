# Writes the top's LEF abstract and one Liberty view per corner, each corner in a session of
# its own, from the routed top with its extracted parasitics.
set -eu
read -r cell_lef sram_lef < <(echo "source $TECH_DIR/views.tcl; puts \"\$cell_lef \$sram_lef\"" | tclsh)

# DIODE JOINS
# Pins whose diode joins above the pin layer are listed, not failed, and the LEF states their
# diffusion from the join layer up. A pin without a diode or with an unreadable wire still fails.
joins=$LEVEL_DIR/reports/pin_diode_joins.txt
log=$LEVEL_DIR/logs/pin_diode_joins.log
rm -f "$joins"
ODB=$LEVEL_DIR/final.odb JOINS=$joins REPORT_ONLY=1 \
  openroad -no_init -no_splash -exit -threads 1 "$FLOW_DIR/../scripts/pin_diode_layers.tcl" > "$log" 2>&1 \
  || { tail -n 20 "$log"; exit 1; }
grep "^pin diode layers" "$log"

for corner in slow typ fast; do
  log="$LEVEL_DIR/logs/views_$corner.log"
  CORNER=$corner ENGINE_LIB="$ENGINE_DIR/yvec_engine_$corner.lib" \
    openroad -no_init -no_splash -exit "$FLOW_DIR/top_abstract.tcl" > "$log" 2>&1 \
    || { tail -n 20 "$log"; exit 1; }
  grep -qx "FLOW-DONE top-abstract-$corner" "$log"
  grep -E "^\[(ERROR|WARNING)" "$log" | sort | uniq -c | head -20 || true

  # ANTENNA FIGURES
  # The engine's own LEF carries the figures of the gates and diodes behind its pins.
  if [ "$corner" = slow ]; then
    python3 "$FLOW_DIR/lef_antenna.py" "$LEVEL_DIR/yvec_top.lef" --def "$LEVEL_DIR/final.def" \
      --lef "$cell_lef" --lef "$sram_lef" --lef "$ENGINE_LEF" --joins "$joins" --top-layer TopMetal1
  fi
done
printf 'views of %s with final_<corner>.spef\n' "$LEVEL_DIR/final.odb" > "$LEVEL_DIR/reports/views.txt"
echo "FLOW-DONE views"
