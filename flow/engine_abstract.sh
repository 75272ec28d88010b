set -eu
stage=${VIEW_STAGE:-placed}
for corner in slow typ fast; do
  log="$LEVEL_DIR/logs/abstract_${stage}_$corner.log"
  CORNER=$corner openroad -no_init -no_splash -exit "$FLOW_DIR/engine_abstract.tcl" > "$log" 2>&1 \
    || { tail -n 20 "$log"; exit 1; }
  grep -qx "FLOW-DONE abstract-$corner" "$log"
  cat "$log"
done
if [ "$stage" = final ]; then
  printf 'views of %s with %s\n' "$LEVEL_DIR/final.odb" "final_<corner>.spef" > "$LEVEL_DIR/reports/views.txt"
  echo "FLOW-DONE views"
else
  echo "FLOW-DONE abstract"
fi
