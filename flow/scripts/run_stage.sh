#!/usr/bin/env bash
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
echo "== $(basename "$log" .log): $*"
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "${log%.log}.seconds"
if [ $status -ne 0 ]; then
  tail -n 40 "$log"
  echo "== $(basename "$log" .log) failed after ${seconds} s (exit $status), log $log"
  exit $status
fi
echo "== $(basename "$log" .log) done in ${seconds} s"
