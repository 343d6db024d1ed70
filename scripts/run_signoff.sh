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

# Rebuild every level to GDS with its views, the late changes and the hand-off files
step flow make route views eco-apb_abandoned handoff

# The base levels' GDS, which must stay release 1.1's byte for byte, since the late change applies to them
step base-gds sha256sum -c eco/apb_abandoned/base.sha256

# The bump feed points that the top's drop analysis is given, against the grid as built
step bumps make check-bumps

# The sign-off command on each level, partitions first, then the top after its late change, one at a time,
# recording each level's figures in runs/signoff.csv for the record check of later runs
for level in ralu_lane ralu_slicer ralu_top ralu_top_apb_abandoned; do
  signoff_step "$level" run "signoff/$level.toml" --record
done

# The project's own checks of the targets that the command does not measure
step floorplan make check-floorplan-ralu_lane check-floorplan-ralu_slicer check-floorplan-ralu_top
step layout make check-layout
step extraction make check-extraction
step flat-timing make flat-timing
step latency-table make latency-table
step scan-shift make scan-shift
step handoff-ports make handoff-ports
step handoff-check make handoff-check
step xprop make xprop

# The same checks on the hand-off top, which is the top after the change apb_abandoned, and its clock report
step eco-checks make eco-checks-apb_abandoned

# The change's routed netlist against its patched RTL and the base's against its own, the trials that its partial
# forms fail, and the proofs of the surviving mutants on the patched sources
step eco-equiv make equiv-ralu_top equiv-eco-apb_abandoned
step eco-trials make eco-trials-apb_abandoned
step eco-proofs make proofs-eco-apb_abandoned
step clock-report make clock-report

echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
