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

# Start a step in the background, its verdict in a file of its own
started=()
declare -A pids
start_step() {
  local name="$1"
  shift
  echo "signoff: $name started"
  ( if "$@" > "build/signoff_logs/$name.log" 2>&1; then echo 0; else echo 1; fi > "build/signoff_logs/$name.status" ) &
  pids[$name]=$!
  started+=("$name")
}

start_signoff() {
  local name="$1"
  shift
  start_step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"' _ "$@"
}

# Wait for the started steps and count them
collect_steps() {
  wait
  for name in "${started[@]}"; do
    if [ "$(cat "build/signoff_logs/$name.status" 2>/dev/null)" = 0 ]; then
      echo "signoff: PASS $name"
    else
      failures+=("$name")
      echo "signoff: FAIL $name, last lines of build/signoff_logs/$name.log:"
      tail -15 "build/signoff_logs/$name.log" | sed 's/^/    /'
    fi
  done
  started=()
}

# The project's own checks of the targets that the command does not measure, one after another in the background,
# beside the runs under the release bars, since they read only the layouts and the whole runs' reports
project_checks() {
  local status=0
  for check in floorplan:check-floorplan-ralu_lane,check-floorplan-ralu_slicer,check-floorplan-ralu_top \
               layout:check-layout extraction:check-extraction flat-timing:flat-timing flat-timing-1150:flat-timing-1150 \
               latency-table:latency-table latency-table-1150:latency-table-1150 scan-shift:scan-shift \
               handoff-ports:handoff-ports handoff-check:handoff-check xprop:xprop apb-trials:apb-trials \
               order-trials:order-trials bridge-split:bridge-split bridge-trials:bridge-trials \
               p1-trials:p1-trials lane-rule:lane-rule power-breakdown:power-breakdown \
               power-breakdown-bad:power-breakdown-bad proofs:proofs equiv:equiv-ralu_top clock-report:clock-report; do
    local name="${check%%:*}"
    local targets="${check#*:}"
    if make ${targets//,/ } > "build/signoff_logs/$name.log" 2>&1; then
      echo "$name 0"
    else
      echo "$name 1"
      status=1
    fi
  done > build/signoff_logs/project_checks.txt
  return $status
}

# Both grades again under the release bars, each in a folder of its own, so that the whole runs' reports stay
# where the tops and the extraction check read them. The project's checks run beside them, one after another, since
# they read only the layouts and the whole runs' reports. The runs go as memory allows on this machine (48 GiB):
# a partition's run peaks at about 11 GB and a top's at about 29 GB, so the LANE and the SLICER of one grade run
# side by side and each top alone.
start_step checks project_checks
for grade in "" _1150; do
  for config in ralu_lane$grade ralu_slicer$grade; do
    start_signoff "$config.release" run "signoff/$config.toml" --release --out "build/signoff/$config.release"
  done
  for config in ralu_lane$grade ralu_slicer$grade; do
    wait "${pids[$config.release]}"
  done
done
for config in ralu_top ralu_top_1150; do
  start_signoff "$config.release" run "signoff/$config.toml" --release --out "build/signoff/$config.release"
  wait "${pids[$config.release]}"
done
collect_steps

# Each project check by name
while read -r name status; do
  if [ "$status" = 0 ]; then
    echo "signoff: PASS $name"
  else
    failures+=("$name")
    echo "signoff: FAIL $name, last lines of build/signoff_logs/$name.log:"
    tail -15 "build/signoff_logs/$name.log" | sed 's/^/    /'
  fi
done < build/signoff_logs/project_checks.txt

echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
