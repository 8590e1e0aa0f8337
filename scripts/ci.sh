#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration steps with a pass and fail count
# ============================================================================

mkdir -p build/ci
passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

step xcheck           make xcheck
step function-signoff make function-signoff
step flow             make final
step floorplan-check  make check-floorplan
step early-signoff    make early
step layout-signoff   make layout-signoff
step scan-shift       make check-scan
step equivalence      make equivalence

# Release 1.1, the ECO on the routed database above
step eco-xcheck           make eco-xcheck
step eco-function-signoff make ECO=1 function-signoff
step eco-flow             make ECO=1 final
step eco-layout-signoff   make ECO=1 layout-signoff
step eco-scan-shift       make ECO=1 check-scan
step eco-equivalence      make ECO=1 equivalence

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
