#!/usr/bin/env bash
# Landing test: model tests, bench on the RTL, engine and buffer monitors, flow through global placement, early sign-off, floorplan and spare checks
set -uo pipefail

threads=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "-- $name FAILED"
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL and it exits 0.
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" -j "$threads" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$out.txt" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/signoff
step model_tests python3 tests/model/run_model_tests.py
step function signoff_step signoff/ussela_pnt.toml build/signoff/landing_function --only lock,design,bench,coverage,mutants
step engine_unit bash tests/engine_unit/run_engine_unit.sh build/engine_unit
step engine_monitor bash tests/engine/run_engine_monitor.sh build/engine_monitor
step buffer_monitor bash tests/buffers/run_buffer_monitor.sh build/buffer_monitor
step flow_to_global_place make THREADS="$threads" flow_ci
step early_signoff signoff_step signoff/ussela_pnt.toml build/signoff/landing_early --early build/flow/placed.odb
step floorplan_targets make THREADS="$threads" check_floorplan
step spare_cells make THREADS="$threads" spare_check SPARE_ODB=build/flow/placed.odb

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
