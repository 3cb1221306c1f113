#!/usr/bin/env bash
# make signoff: the flow to GDS, the signoff command and the project's own checks
set -uo pipefail
threads=${1:-8}
build=build/batfish_pme
final=$build/16_final
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "signoff: step $name: $*"
  if "$@"; then
    echo "signoff: step $name passed"
    passed=$((passed + 1))
  else
    echo "signoff: step $name FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# layout and views; nothing after this can run without them
step flow make final gds handoff THREADS="$threads"
[ -f "$final.odb" ] && [ -f "$final.gds" ] || { echo "signoff: no final database or GDS, so nothing else can run"; exit 1; }

# the command, every check group, both modes
step signoff signoff run signoff/batfish_pme.toml -j "$threads" --record --out build/signoff/full

# what the command doesn't measure
step floorplan make floorplan-check CHECK_DB="$final.odb" THREADS=4
step scan-shift make scan-shift SCAN_NETLIST="$final.v"
step scan-shift-fails make scan-shift-fails SCAN_NETLIST="$final.v"
step four-state make four-state
step four-state-fails make four-state-fails
step port-registers make port-registers
step clock-trees make clock-trees
step stage-margins make stage-margins
step rc-correlation make rc-correlation

echo "signoff: $passed passed, $failed failed${failures:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
