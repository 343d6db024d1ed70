#!/usr/bin/env bash
# Whole sign-off of every level
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
failures=()

# Run one step and keep its log
step() {
  local name="$1"
  shift
  local log="build/signoff_logs/$name.log"
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    echo "signoff: PASS $name"
  else
    failures+=("$name")
    echo "signoff: FAIL $name, last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# Pass a sign-off run only on SIGNOFF PASS
signoff_step() {
  local name="$1"
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"' _ "$@"
}

# Rebuild every level to GDS with its views and the hand-off files
step flow make route views handoff

# The bump feed points that the top's drop analysis is given, against the grid as built
step bumps make check-bumps

# The sign-off command on each level, partitions first, one at a time, recording each level's figures in
# runs/signoff.csv for the record check of later runs
for level in ralu_lane ralu_slicer ralu_top; do
  signoff_step "$level" run "signoff/$level.toml" --record
done

# The same layouts under the 1.15 GHz grade's configurations, the partitions first, since the grade's top takes
# their power and verdict from these runs, with the grade's rows recorded beside release 1.1's
for config in ralu_lane_1150 ralu_slicer_1150 ralu_top_1150; do
  signoff_step "$config" run "signoff/$config.toml" --record
done

# Both grades again under the release bars, each in a folder of its own, so that the whole runs' reports stay
# where the tops and the extraction check read them
for config in ralu_lane ralu_slicer ralu_top ralu_lane_1150 ralu_slicer_1150 ralu_top_1150; do
  signoff_step "$config.release" run "signoff/$config.toml" --release --out "build/signoff/$config.release"
done

# The project's own checks of the targets that the command does not measure
step floorplan make check-floorplan-ralu_lane check-floorplan-ralu_slicer check-floorplan-ralu_top
step layout make check-layout
step extraction make check-extraction
step flat-timing make flat-timing
step flat-timing-1150 make flat-timing-1150
step latency-table make latency-table
step latency-table-1150 make latency-table-1150
step scan-shift make scan-shift
step handoff-ports make handoff-ports
step handoff-check make handoff-check
step xprop make xprop
step apb-trials make apb-trials
step p1-trials make p1-trials
step lane-rule make lane-rule
step power-breakdown make power-breakdown
step power-breakdown-bad make power-breakdown-bad
step proofs make proofs

# The top's routed netlist against its RTL, and the clock report from the top's latency table
step equiv make equiv-ralu_top
step clock-report make clock-report

echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
