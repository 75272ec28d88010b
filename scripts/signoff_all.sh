#!/usr/bin/env bash
# Builds the release 1.2 base of both levels, the metal-only change of the engine and the top
# with the changed engine, signs both levels off, engine first, and runs the project's own
# checks. The engine's sign-off and checks run beside the top's build, at half the threads.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
side_threads=$(( threads > 1 ? threads / 2 : 1 ))
status=0
mkdir -p build/signoff

# ENGINE: BASE AND CHANGE
make engine_backend THREADS="$threads" || exit 1
make eco_engine_backend THREADS="$threads" || exit 1

(
  engine_status=0
  signoff run signoff/yvec_engine.toml -j "$side_threads" --out build/signoff/yvec_engine ${SIGNOFF_FLAGS:-} || engine_status=1
  make checks-engine CHECK_THREADS="$side_threads" || engine_status=1
  exit $engine_status
) > build/signoff/engine_side.log 2>&1 &
engine_side=$!

# TOP: BASE, THEN WITH THE CHANGED ENGINE
top_built=1
make top_backend THREADS="$threads" || top_built=0
[ $top_built -eq 0 ] || make eco_top THREADS="$threads" || top_built=0
wait $engine_side || status=1
cat build/signoff/engine_side.log
[ $top_built -eq 1 ] || exit 1

# BASE CHECKSUMS
sha256sum build/yvec_engine/final.gds build/yvec_engine/final.def build/yvec_top/final.gds build/yvec_top/final.def \
  build/yvec_engine_eco/final.gds build/yvec_top_eco/final.gds | tee build/signoff/checksums.txt

signoff run signoff/yvec_top.toml -j "$threads" --out build/signoff/yvec_top ${SIGNOFF_FLAGS:-} || status=1
make checks-top || status=1

exit $status
