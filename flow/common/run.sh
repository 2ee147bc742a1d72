#!/bin/bash
# Runs one flow stage into its log and records the elapsed time beside it
set -uo pipefail

log=$1
shift

mkdir -p "$(dirname "$log")"
stage=$(basename "$log" .log)
start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
elapsed=$(($(date +%s) - start))

echo "$stage: $elapsed s, exit $status" | tee "${log%.log}.time"
if [ "$status" -ne 0 ]; then
  tail -n 40 "$log"
fi
exit "$status"
