set -eu
for corner in slow typ fast; do
  CORNER=$corner openroad -no_init -no_splash -exit "$FLOW_DIR/engine_abstract.tcl" > "$LEVEL_DIR/logs/abstract_$corner.log" 2>&1 \
    || { tail -n 20 "$LEVEL_DIR/logs/abstract_$corner.log"; exit 1; }
  grep -qx "FLOW-DONE abstract-$corner" "$LEVEL_DIR/logs/abstract_$corner.log"
  cat "$LEVEL_DIR/logs/abstract_$corner.log"
done
echo "FLOW-DONE abstract"
