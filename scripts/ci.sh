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

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
