#!/bin/bash
# Project checks

set -u
threads=${THREADS:-8}
build=${BUILD:-build}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - started)) s"
  fi
}

step "sign-off lock, design, bench, coverage${MUTANTS:+, mutants}" \
  signoff run signoff/udc_remap.toml --only "lock,design,bench,coverage${MUTANTS:+,mutants}" --out "$build/ci/function"
step "model examples" python3 tests/test_model.py
step "flow through placement" make --no-print-directory place BUILD="$build" THREADS="$threads"
step "memory reset check" make --no-print-directory check-memory-resets BUILD="$build"
step "memory reset check on a damaged netlist" make --no-print-directory check-memory-resets-bad BUILD="$build"
step "floorplan and scan check" make --no-print-directory check-floorplan BUILD="$build" THREADS="$threads"
step "floorplan check on a damaged layout" make --no-print-directory check-floorplan-bad BUILD="$build" THREADS="$threads"
step "scan shift through every chain" make --no-print-directory check-scan-shift BUILD="$build" THREADS=4
step "scan shift on damaged chains" make --no-print-directory check-scan-shift-bad BUILD="$build" THREADS=4
step "four-state outputs after reset" make --no-print-directory check-four-state BUILD="$build" THREADS=4
step "four-state check on a damaged netlist" make --no-print-directory check-four-state-bad BUILD="$build" THREADS=4
step "latency bound" make --no-print-directory check-latency BUILD="$build" THREADS=4
step "latency check against a tighter bound" make --no-print-directory check-latency-bad BUILD="$build" THREADS=4
step "clock gate and memory activity" make --no-print-directory check-activity BUILD="$build" THREADS=4
step "activity check on the surviving power mutants" make --no-print-directory check-activity-bad BUILD="$build" THREADS=4
step "row map against a copy loaded in every clock" make --no-print-directory check-read-map BUILD="$build" THREADS=4
step "row map check on a damaged window" make --no-print-directory check-read-map-bad BUILD="$build" THREADS=4
step "repair cases: sweep queue, tile rate, table command after an APB reset, tile walk" \
  make --no-print-directory check-repairs BUILD="$build" THREADS=4
step "tile walk's repair cases on the RTL before its repair" \
  make --no-print-directory check-walk-repairs-bad BUILD="$build" THREADS=4
step "equivalence of the placed netlist" make --no-print-directory equivalence BUILD="$build" THREADS="$threads"
step "early sign-off of the placed layout" make --no-print-directory early BUILD="$build"

# Place the compact outline of the same netlist and hold it to its own floorplan
compact=(OUTLINE=compact BUILD="$build/compact")
step "compact outline: flow through placement" make --no-print-directory place "${compact[@]}" THREADS="$threads"
step "compact outline: floorplan and scan check" make --no-print-directory check-floorplan "${compact[@]}" THREADS="$threads"
step "compact outline: floorplan check on a damaged layout" make --no-print-directory check-floorplan-bad "${compact[@]}" THREADS="$threads"
step "compact outline: early sign-off of the placed layout" make --no-print-directory early "${compact[@]}"

# Synthesize and place the 150 MHz speed grade, and run the bench at its period
fast=(SPEED=fast BUILD="$build/fast")
step "speed grade: bench at 6.666 ns" \
  signoff run signoff/udc_remap_fast.toml --only "lock,design,bench" --out "$build/ci/function_fast"
step "speed grade: flow through placement" make --no-print-directory place "${fast[@]}" THREADS="$threads"
placed=(CONSTRAINT_STAGES="synth floorplan place")
step "speed grade: each stage read the 150 MHz constraints" make --no-print-directory check-constraints "${fast[@]}" "${placed[@]}"
step "speed grade: constraint check against the 138 MHz constraints" \
  make --no-print-directory check-constraints-bad "${fast[@]}" "${placed[@]}"
step "base: each stage read the 138 MHz constraints" make --no-print-directory check-constraints BUILD="$build" "${placed[@]}"
step "speed grade: early sign-off of the placed layout" make --no-print-directory early "${fast[@]}"

echo "ci: ${failures[*]:+failed: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
