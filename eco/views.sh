#!/usr/bin/env bash
# The changed engine's views, written as the base engine's are. The change keeps every pin, so
# the LEF's pin sections must equal the base engine's.
set -euo pipefail

FLOW_DIR=flow bash flow/engine_abstract.sh

python3 - "$BASE_LEF" "$LEVEL_DIR/yvec_engine.lef" <<'EOF'
import re
import sys

def pins(path):
    text = open(path).read()
    found = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M)
    if not found:
        sys.exit(f"{path} holds no PIN section")
    return dict(found)

base, changed = pins(sys.argv[1]), pins(sys.argv[2])
if base.keys() != changed.keys():
    sys.exit(f"the pins differ: {sorted(set(base) ^ set(changed))[:10]}")
differ = [name for name in base if base[name] != changed[name]]
if differ:
    sys.exit(f"{len(differ)} pin sections differ from the base engine's LEF, first {differ[0]}")
print(f"LEF pins: {len(base)} pin sections equal to the base engine's")
EOF
echo "FLOW-DONE views"
