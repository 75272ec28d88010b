#!/usr/bin/env bash
# Builds both levels to GDS and signs them off, engine first, then runs the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
status=0

# BUILD
make engine_backend THREADS="$threads" || exit 1
make top_backend THREADS="$threads" || exit 1

# SIGN-OFF
for level in yvec_engine yvec_top; do
  signoff run "signoff/$level.toml" -j "$threads" --out "build/signoff/$level" ${SIGNOFF_FLAGS:-} || status=1
done

# OWN CHECKS
make checks || status=1

exit $status
