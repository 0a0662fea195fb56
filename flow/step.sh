#!/usr/bin/env bash
set -euo pipefail

name=$1
log=$2
outputs=$3
inputs=$4
shift 4
stamp=$STAMPS/$name.sha256

# INPUT HASH
for input in $inputs; do
  if [ ! -e "$input" ]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done
hash=$({
  find -H $inputs -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
  printf '%s\n' "$*"
} | sha256sum | cut -d' ' -f1)

# A step reruns when its inputs' content or its command changed, or an output
# is missing. File dates play no part.
missing=0
for output in $outputs; do
  [ -e "$output" ] || missing=1
done
if [ $missing -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

# RUN
mkdir -p "$STAMPS" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
for output in $outputs; do
  if [ ! -e "$output" ]; then
    echo "$name: the run wrote no $output, see $log" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
