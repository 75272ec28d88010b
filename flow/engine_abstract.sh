set -eu
stage=${VIEW_STAGE:-placed}
def=$LEVEL_DIR/04_place.def
if [ "$stage" = final ]; then
  def=$LEVEL_DIR/final.def
fi
read -r cell_lef sram_lef < <(echo "source $TECH_DIR/views.tcl; puts \"\$cell_lef \$sram_lef\"" | tclsh)

for corner in slow typ fast; do
  log="$LEVEL_DIR/logs/abstract_${stage}_$corner.log"
  CORNER=$corner openroad -no_init -no_splash -exit "$FLOW_DIR/engine_abstract.tcl" > "$log" 2>&1 \
    || { tail -n 20 "$log"; exit 1; }
  grep -qx "FLOW-DONE abstract-$corner" "$log"
  cat "$log"

  # ANTENNA FIGURES
  if [ "$corner" = slow ]; then
    python3 "$FLOW_DIR/lef_antenna.py" "$LEVEL_DIR/yvec_engine.lef" --def "$def" --lef "$cell_lef" --lef "$sram_lef"
  fi
done
if [ "$stage" = final ]; then
  printf 'views of %s with %s\n' "$LEVEL_DIR/final.odb" "final_<corner>.spef" > "$LEVEL_DIR/reports/views.txt"
  echo "FLOW-DONE views"
else
  echo "FLOW-DONE abstract"
fi
