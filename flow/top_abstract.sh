# Writes the top's LEF abstract and one Liberty view per corner, each corner in a session of
# its own, from the routed top with its extracted parasitics.
set -eu
read -r cell_lef sram_lef < <(echo "source $TECH_DIR/views.tcl; puts \"\$cell_lef \$sram_lef\"" | tclsh)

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
      --lef "$cell_lef" --lef "$sram_lef" --lef "$ENGINE_LEF"
  fi
done
printf 'views of %s with final_<corner>.spef\n' "$LEVEL_DIR/final.odb" > "$LEVEL_DIR/reports/views.txt"
echo "FLOW-DONE views"
