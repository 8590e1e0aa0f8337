#!/bin/sh
# ============================================================================
# verdict.sh : pass or fail of one testbench run from its log
# ============================================================================

# usage: verdict.sh LOG EXIT_STATUS
log=$1
status=$2

last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
failures=$(grep -c '^BENCH FAIL' "$log")

if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
  echo "PASS  $log"
  exit 0
fi

echo "FAIL  $log (exit $status, $failures failed checks, last verdict '${last:-none}')"
exit 1
