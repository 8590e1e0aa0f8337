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

# Release 1.0. Its layout must rebuild byte for byte as released, which
# the last step holds, so its early and layout checks run in make signoff.
step xcheck           make xcheck
step function-signoff make function-signoff
step flow             make final
step floorplan-check  make check-floorplan
step scan-shift       make check-scan
step equivalence      make equivalence

# Release 1.1, the ECO on the routed database above
step eco-xcheck           make RELEASE=1.1 eco-xcheck
step eco-function-signoff make RELEASE=1.1 function-signoff
step eco-flow             make RELEASE=1.1 final
step eco-scan-shift       make RELEASE=1.1 check-scan
step eco-equivalence      make RELEASE=1.1 equivalence

# Release 1.2, spare cells and revision tie pairs on release 1.1's database
step r12-xcheck           make RELEASE=1.2 eco-xcheck
step r12-function-signoff make RELEASE=1.2 function-signoff
step r12-flow             make RELEASE=1.2 final
step r12-scan-shift       make RELEASE=1.2 check-scan
step r12-equivalence      make RELEASE=1.2 equivalence
step r12-spares           make RELEASE=1.2 check-spares
step r12-spare-faults     make RELEASE=1.2 check-spares-faults

# Release 1.3, a metal-only change from the spare cells of release 1.2.
# Like releases 1.0 to 1.2 it must rebuild byte for byte as released, so
# its layout and frozen checks run only in make signoff.
step r13-xcheck           make RELEASE=1.3 eco-xcheck
step r13-function-signoff make RELEASE=1.3 function-signoff
step r13-flow             make RELEASE=1.3 final
step r13-scan-shift       make RELEASE=1.3 check-scan
step r13-equivalence      make RELEASE=1.3 equivalence
step r13-spares           make RELEASE=1.3 check-spares
step r13-spare-faults     make RELEASE=1.3 check-spares-faults

# Release 2.0, release 1.3's function through the whole flow on the
# smaller outline. It must rebuild byte for byte as released, so its
# floorplan, early and layout checks run in make signoff.
step r20-xcheck           make RELEASE=2.0 eco-xcheck
step r20-function-signoff make RELEASE=2.0 function-signoff
step r20-flow             make RELEASE=2.0 final
step r20-scan-shift       make RELEASE=2.0 check-scan
step r20-equivalence      make RELEASE=2.0 equivalence
step r20-spares           make RELEASE=2.0 check-spares
step r20-spare-faults     make RELEASE=2.0 check-spares-faults

# Release 3.0, release 2.0 at 833 ps through the whole flow on its
# outline. It must rebuild byte for byte as released, so its floorplan,
# early and layout checks run in make signoff, and its function is release
# 2.0's.
step r30-flow             make RELEASE=3.0 final
step r30-scan-shift       make RELEASE=3.0 check-scan
step r30-equivalence      make RELEASE=3.0 equivalence
step r30-spares           make RELEASE=3.0 check-spares
step r30-spare-faults     make RELEASE=3.0 check-spares-faults

# Release 3.1, release 3.0 with the ready inputs at the last multiplexer
step r31-xcheck           make RELEASE=3.1 eco-xcheck
step r31-rtl-equivalence  make RELEASE=3.1 rtl-equivalence
step r31-function-signoff make RELEASE=3.1 function-signoff
step r31-flow             make RELEASE=3.1 final
step r31-floorplan-check  make RELEASE=3.1 check-floorplan
step r31-early-signoff    make RELEASE=3.1 early
step r31-layout-signoff   make RELEASE=3.1 layout-signoff
step r31-scan-shift       make RELEASE=3.1 check-scan
step r31-equivalence      make RELEASE=3.1 equivalence
step r31-spares           make RELEASE=3.1 check-spares
step r31-spare-faults     make RELEASE=3.1 check-spares-faults

# Every release against its released final DEF and netlist
step releases             make check-releases

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
