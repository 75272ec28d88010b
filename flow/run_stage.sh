#!/bin/sh
set -u
stage=$1
level_dir=$2
shift 2
outputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  outputs="$outputs $1"
  shift
done
shift
mkdir -p "$level_dir/logs" "$level_dir/reports"
log="$level_dir/logs/$stage.log"
usage="$level_dir/logs/$stage.usage"
rm -f $outputs

fail() {
  echo "FAILED stage $stage: $1 (log: $log)" >&2
  tail -n 15 "$log" >&2
  rm -f $outputs
  exit 1
}

# A stage passes only if the command exits cleanly, its script printed its end marker, every
# output exists and no constraint or query matched nothing.
echo "stage $stage: running, log in $log"
/usr/bin/time -f "%e %M" -o "$usage" "$@" > "$log" 2>&1
status=$?
[ $status -eq 0 ] || fail "exit status $status"
grep -qx "FLOW-DONE $stage" "$log" || fail "the script stopped before its end marker"
for output in $outputs; do
  [ -s "$output" ] || fail "missing output $output"
done
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' "$log" >&2; then
  fail "a constraint or query matches nothing"
fi
read seconds kilobytes < "$usage"
printf '%-12s %8.1f s %8.0f MB\n' "$stage" "$seconds" "$((kilobytes / 1024))" > "$level_dir/reports/$stage.usage.txt"
echo "stage $stage: done in $seconds s, peak $((kilobytes / 1024)) MB"
