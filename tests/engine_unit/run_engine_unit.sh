#!/usr/bin/env bash
# Unit test of the arithmetic engine against the reference model's operators
# Usage: tests/engine_unit/run_engine_unit.sh [build folder, default build/engine_unit] [RTL folder, default rtl]
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd -P)
work=$(realpath -m "${1:-build/engine_unit}")
rtl=$(realpath -m "${2:-rtl}")
threads=${THREADS:-2}
python=${PYTHON:-python3}
seconds=${SECONDS_LIMIT:-300}
start=$SECONDS

fail() {
  echo "ENGINE_UNIT FAIL $*"
  echo "wall time $((SECONDS - start)) s"
  exit 1
}

# Tools and inputs
for tool in verilator make timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

case "$work/" in
  "$root"/build/*) ;;
  "$root"/*) fail "the build folder $work lies inside the repository outside build/" ;;
esac

rtl_files=(
  ussela_pnt_pkg.sv
  prefix_adder.sv
  carry_save_tree.sv
  serial_multiplier.sv
  rounding_shifter.sv
  reciprocal.sv
  clock_gate.sv
  arithmetic_engine.sv
)
test_files=(tests/scan/ICGx1_ASAP7_75t_L.v tests/engine_unit/engine_unit_tb.sv)
sources=()
for file in "${rtl_files[@]}"; do
  [ -f "$rtl/$file" ] || fail "$rtl/$file is missing"
  sources+=("$rtl/$file")
done
for file in "${test_files[@]}" tests/engine_unit/engine_vectors.py; do
  [ -f "$file" ] || fail "$file is missing"
done
for file in "${test_files[@]}"; do
  sources+=("$root/$file")
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Vectors
vectors=$work/engine_vectors.txt
"$python" tests/engine_unit/engine_vectors.py "$vectors" || fail "the vector script failed"
[ -s "$vectors" ] || fail "the vector file $vectors is missing"
declared=$(awk '$1 == "vectors" { print $2 }' "$vectors")
listed=$(grep -cv -e '^#' -e '^vectors ' -e '^[[:space:]]*$' "$vectors")
[[ "$declared" =~ ^[0-9]+$ ]] || fail "the vector file declares no count"
[ "$declared" -gt 0 ] && [ "$declared" = "$listed" ] \
  || fail "the vector file declares $declared vectors and lists $listed"

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module engine_unit_tb \
  --Mdir "$work/obj" -o engine_unit -j "$threads" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep -m5 '%Error' "$work/build.log"; fail "verilator could not build the testbench, see $work/build.log"; }
[ -x "$work/obj/engine_unit" ] || fail "$work/obj/engine_unit is missing"

# Run
timeout "$seconds" "$work/obj/engine_unit" +vectors="$vectors" > "$work/run.log" 2>&1
status=$?

# Verdict from the testbench's own lines
failures=$(grep -c '^ENGINE_UNIT FAIL' "$work/run.log")
passes=$(grep -c "^ENGINE_UNIT PASS $declared of $declared\$" "$work/run.log")
unknown=$(grep '^ENGINE_UNIT' "$work/run.log" \
  | grep -cv -e '^ENGINE_UNIT FAIL' -e "^ENGINE_UNIT PASS $declared of $declared\$")
grep -m20 '^ENGINE_UNIT FAIL' "$work/run.log"
[ "$status" -ne 124 ] || fail "time-out after $seconds s, see $work/run.log"
[ "$status" -eq 0 ] || fail "the testbench exited with status $status, see $work/run.log"
[ "$unknown" -eq 0 ] || fail "$unknown unparsed ENGINE_UNIT lines in $work/run.log"
[ "$failures" -eq 0 ] || fail "$failures failing lines, see $work/run.log"
[ "$passes" -eq 1 ] || fail "no line ENGINE_UNIT PASS $declared of $declared in $work/run.log"

grep "^ENGINE_UNIT PASS" "$work/run.log"
echo "RTL $rtl, vectors $vectors"
echo "wall time $((SECONDS - start)) s"
