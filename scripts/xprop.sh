#!/bin/bash
# usage: scripts/xprop.sh LOG SIMULATION_COMMAND...
set -u

log=$1
shift
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
grep -E '^(rst_n|ID frame|outputs|XPROP)' "$log" | head -n 16

# a run that cannot start or finish is a failure, as is any unknown output
if [ $status -ne 0 ]; then
  tail -n 5 "$log"
  echo "four-state simulation failed with exit status $status (log $log)"
  exit 1
fi
if grep -q '^XPROP FAIL' "$log"; then
  echo "four-state simulation found unknown outputs (log $log)"
  exit 1
fi
if [ "$(grep '^XPROP' "$log" | tail -n 1)" != "XPROP PASS" ]; then
  echo "four-state simulation ended without XPROP PASS (log $log)"
  exit 1
fi
