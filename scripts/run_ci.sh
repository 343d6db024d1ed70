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
BENCH_CHECKS="${CI_BENCH_CHECKS:-lock,design,bench,mutants,coverage}"

# Start the flow at full size through detailed routing at every level, beside the benches
echo "ci: flow started"
flow_start=$SECONDS
make "${CI_FLOW_TARGET:-route}" views > build/ci/flow.log 2>&1 &
flow_pid=$!

# lock, bench, mutants and coverage at every level
for level in $LEVELS; do
  signoff_step "$level.bench" run "signoff/$level.toml" --only "$BENCH_CHECKS" --out "build/ci/$level.bench"
done

# lock, design and bench of the 1.15 GHz grade's configurations, whose bench runs at the grade's period
for level in $LEVELS; do
  signoff_step "${level}_1150.bench" run "signoff/${level}_1150.toml" --only lock,design,bench \
    --out "build/ci/${level}_1150.bench"
done

# the APB run, which must pass on the RTL and fail on the bridge without its fix and on six partial fixes
step apb.trials make apb-trials

# the runs of a packet behind a drop, of window moves under held credits and of last packets that must start in
# commit order, which must pass at both grades and fail on release 1.3's staged pointer and hold and on the
# time-slicer without its start order, and the bridge bench, which must pass and fail on release 1.3's bridge
step order.trials make order-trials
step bridge.split make bridge-split
step bridge.trials make bridge-trials

# the LANE unit bench with the last-update rule kept and broken, and the LANE with accumulator writes dropped beside
# the skip of last updates, which the top bench's runs and the unit bench must fail
step lane.rule make lane-rule
step p1.trials make p1-trials

# the power breakdown script, which must fail on each of its bad inputs
step power.breakdown.bad make power-breakdown-bad

# formal proofs of the surviving mutants
step proofs make proofs

# Count the flow once it has ended
if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "ci: PASS flow ($((SECONDS - flow_start)) s)"
else
  failed=$((failed + 1))
  failures+=("flow")
  echo "ci: FAIL flow ($((SECONDS - flow_start)) s), last lines of build/ci/flow.log:"
  tail -25 build/ci/flow.log | sed 's/^/    /'
fi
grep -E "^\[ralu_|^ralu_.* (setup|hold) WNS|router violations" build/ci/flow.log | tail -40 || true

# constraints and taps on each placed level, the top with its partitions' views, at both grades' periods
for level in $LEVELS; do
  for config in "$level" "${level}_1150"; do
    signoff_step "$config.early" run "signoff/$config.toml" --early "build/$level/place.def" \
      --out "build/ci/$config.early"
  done
done

# floorplan and scan targets on the placed levels
for level in $LEVELS; do
  step "$level.floorplan" make "check-floorplan-$level"
done

# bump feed points of the sign-off configuration against the top's grid
step ralu_top.bumps make check-bumps

# router violations, wiring and slack of each routed level
for level in $LEVELS; do
  step "$level.route" python3 scripts/check_route.py "$level" --figures "build/$level/reports/final_figures.txt"
done

# hold buffers, SLVT, keep-out, channels and chains of each routed level
for level in $LEVELS; do
  step "$level.layout" make "check-layout-$level"
done

# equivalence of each level's routed netlist with its RTL
for level in $LEVELS; do
  step "$level.equiv" make "equiv-$level"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
