#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
build=${BUILD:-build}
work=${WORK:-$build/checks/path-excerpts-$level}
report=${SIGNOFF_REPORT:-$build/signoff/$level/report.json}
tolerance_ps=5

fail() {
  echo "path excerpts $level: FAIL ($1)"
  exit 1
}

case "$level" in
  yvec_engine|yvec_top) ;;
  *) fail "LEVEL must be yvec_engine or yvec_top" ;;
esac
mkdir -p "$work" || fail "cannot write $work"

# INPUTS
export LEVEL=$level TECH_DIR=${TECH_DIR:-$build/tech} SDC=constraints/${level}_func.sdc
export NETLIST=$build/$level/final.v
inputs=("$TECH_DIR/views.tcl" "$SDC" "$NETLIST")
for corner in slow fast; do
  inputs+=("$build/$level/final_$corner.spef")
  if [ "$level" = yvec_top ]; then
    inputs+=("$build/yvec_engine/yvec_engine.lef" "$build/yvec_engine/yvec_engine_$corner.lib")
  fi
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done

# SESSIONS
# One corner a session, both at once: setup at the slow corner, hold at the fast one.
for corner in slow fast; do
  (
    export CORNER=$corner COUNT=$([ $corner = slow ] && echo 5 || echo 3) TABLE=$work/$corner.txt
    export SPEF=$build/$level/final_$corner.spef ENGINE_LEF=$build/yvec_engine/yvec_engine.lef
    export ENGINE_LIB=$build/yvec_engine/yvec_engine_$corner.lib
    rm -f "$TABLE"
    timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/path_excerpts.tcl
  ) > "$work/$corner.log" 2>&1 &
done
wait

for corner in slow fast; do
  if ! grep -qx "$corner done" "$work/$corner.log" || [ ! -s "$work/$corner.txt" ]; then
    grep -m 5 -E '^(Error|\[ERROR)|Signal' "$work/$corner.log"
    fail "the $corner session stopped early, log in $work/$corner.log"
  fi
  grep -qE '^ +[+-][0-9]+\.[0-9]{3} ' "$work/$corner.txt" || fail "no path in $work/$corner.txt"
done
for corner in slow fast; do
  cat "$work/$corner.txt"
  echo
done

# SIGN-OFF FIGURES
# Compared only where the sign-off report is of this layout, by the hash of its database.
python3 - "$report" "$level" "$build/$level/final.odb" "$work" "$tolerance_ps" <<'EOF' || fail "the worst slack is not sign-off's"
import hashlib, json, re, sys
from pathlib import Path

report, level, odb, work, tolerance = sys.argv[1], sys.argv[2], Path(sys.argv[3]), sys.argv[4], float(sys.argv[5])
if not Path(report).is_file():
    print(f"sign-off slack not compared: no report at {report}")
    sys.exit(0)
signoff = json.loads(Path(report).read_text())
recorded = signoff["inputs"].get(f"build/{level}/final.odb")
if not odb.is_file() or hashlib.sha256(odb.read_bytes()).hexdigest() != recorded:
    print(f"sign-off slack not compared: {report} is of another layout than {odb}")
    sys.exit(0)
failed = False
for corner, check in (("slow", "setup"), ("fast", "hold")):
    table = Path(f"{work}/{corner}.txt").read_text()
    found = re.search(rf"^  worst {check} slack (-?[0-9.]+) ns$", table, re.M)
    key = [name for name in signoff["figures"] if re.fullmatch(rf"{check}_slack_func_{corner}_.*_ns", name)]
    if not found or len(key) != 1:
        print(f"{check} slack: FAIL (no worst slack in the table or no figure {check}_slack_func_{corner}_* in {report})")
        failed = True
        continue
    ours, theirs = float(found.group(1)), float(signoff["figures"][key[0]])
    difference = (ours - theirs) * 1000
    verdict = "match" if abs(difference) <= tolerance else "FAIL"
    print(f"{check} slack {ours:.6f} ns, sign-off {theirs:.6f} ns ({key[0]}), {difference:+.3f} ps: {verdict}")
    failed |= verdict == "FAIL"
sys.exit(1 if failed else 0)
EOF
echo "path excerpts $level: done (tables and logs in $work)"
