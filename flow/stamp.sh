#!/bin/sh
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new="$stamp.new"
: > "$new"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp: missing input $1" >&2
    rm -f "$new"
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$new"
  shift
done
if [ $# -gt 0 ]; then
  shift
  for text in "$@"; do
    printf 'text %s\n' "$text" >> "$new"
  done
fi
# An unchanged stamp keeps its date, so make sees no change.
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
