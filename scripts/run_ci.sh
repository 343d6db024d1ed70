#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# Fail a sign-off step on anything but PASS, OPEN or PARTIAL in its verdict
signoff_step() {
  local name="$1"
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

LEVELS="ralu_lane ralu_slicer ralu_top"
BENCH_CHECKS="${CI_BENCH_CHECKS:-lock,design,bench,mutants}"

# lock, bench and mutants at every level
for level in $LEVELS; do
  signoff_step "$level.bench" run "signoff/$level.toml" --only "$BENCH_CHECKS" --out "build/ci/$level.bench"
done

# flow at full size
step flow make "${CI_FLOW_TARGET:-place}"

# constraints and taps on each placed level; the top's early run needs partition views at the typical and fast
# corners, which the flow does not write yet, so it is not run
echo "ci: not run: ralu_top.early (no typical and fast partition views yet)"
for level in ralu_lane ralu_slicer; do
  signoff_step "$level.early" run "signoff/$level.toml" --early "build/$level/place.def" --out "build/ci/$level.early"
done

# floorplan and scan targets
for level in $LEVELS; do
  step "$level.floorplan" make "check-floorplan-$level"
done

# The equivalence check of each level's last netlist is not part of CI yet: the flow has no equivalence target.
echo "ci: not run: equivalence of the last netlists with the RTL (no flow target yet)"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
