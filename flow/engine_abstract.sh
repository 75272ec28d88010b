set -eu
stage=${VIEW_STAGE:-placed}
def=$LEVEL_DIR/04_place.def
if [ "$stage" = final ]; then
  def=$LEVEL_DIR/final.def
fi
read -r cell_lef sram_lef < <(echo "source $TECH_DIR/views.tcl; puts \"\$cell_lef \$sram_lef\"" | tclsh)

# DIODE JOINS
# Pins whose diode joins above the pin layer are listed, not failed, and the LEF states their
# diffusion from the join layer up. A pin without a diode or with an unreadable wire still fails.
antenna_options=()
if [ "$stage" = final ]; then
  joins=$LEVEL_DIR/reports/pin_diode_joins.txt
  log=$LEVEL_DIR/logs/pin_diode_joins.log
  rm -f "$joins"
  ODB=$LEVEL_DIR/final.odb JOINS=$joins REPORT_ONLY=1 \
    openroad -no_init -no_splash -exit -threads 1 "$FLOW_DIR/../scripts/pin_diode_layers.tcl" > "$log" 2>&1 \
    || { tail -n 20 "$log"; exit 1; }
  grep "^pin diode layers" "$log"
  antenna_options=(--joins "$joins" --top-layer Metal5)
fi

for corner in slow typ fast; do
  log="$LEVEL_DIR/logs/abstract_${stage}_$corner.log"
  CORNER=$corner openroad -no_init -no_splash -exit "$FLOW_DIR/engine_abstract.tcl" > "$log" 2>&1 \
    || { tail -n 20 "$log"; exit 1; }
  grep -qx "FLOW-DONE abstract-$corner" "$log"
  cat "$log"

  # ANTENNA FIGURES
  if [ "$corner" = slow ]; then
    python3 "$FLOW_DIR/lef_antenna.py" "$LEVEL_DIR/yvec_engine.lef" --def "$def" --lef "$cell_lef" --lef "$sram_lef" \
      "${antenna_options[@]}"
  fi
done
if [ "$stage" = final ]; then
  printf 'views of %s with %s\n' "$LEVEL_DIR/final.odb" "final_<corner>.spef" > "$LEVEL_DIR/reports/views.txt"
  echo "FLOW-DONE views"
else
  echo "FLOW-DONE abstract"
fi
