#!/usr/bin/env bash
# Builds both levels, signs them off, engine first, and runs the project's own checks. The
# engine's sign-off and checks run beside the top's build, at half the threads.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
side_threads=$(( threads > 1 ? threads / 2 : 1 ))
status=0
mkdir -p build/signoff

# ENGINE
make engine_backend THREADS="$threads" || exit 1

(
  engine_status=0
  signoff run signoff/yvec_engine.toml -j "$side_threads" --out build/signoff/yvec_engine ${SIGNOFF_FLAGS:-} || engine_status=1
  make checks-engine CHECK_THREADS="$side_threads" || engine_status=1
  exit $engine_status
) > build/signoff/engine_side.log 2>&1 &
engine_side=$!

# TOP
top_built=1
make top_backend THREADS="$threads" || top_built=0
wait $engine_side || status=1
cat build/signoff/engine_side.log
[ $top_built -eq 1 ] || exit 1

# CHECKSUMS
sha256sum build/yvec_engine/final.gds build/yvec_engine/final.def build/yvec_top/final.gds build/yvec_top/final.def \
  | tee build/signoff/checksums.txt

signoff run signoff/yvec_top.toml -j "$threads" --out build/signoff/yvec_top ${SIGNOFF_FLAGS:-} || status=1
make checks-top || status=1

exit $status
