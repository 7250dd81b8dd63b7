#!/usr/bin/env bash
# Four-state reset simulation in Icarus, in which no control output may be unknown after reset
# The simulation runs on Yosys's elaboration of the RTL (read_slang, hierarchy, proc, no technology mapping).
set -uo pipefail

cd "$(dirname "$0")/.."

work=build/four_state
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

# Tools and inputs
for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

libraries=(
  "$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
  "$platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
  "$platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
  "$platform/lib/NLDM/fakeram7_256x256.lib"
  "$platform/lib/NLDM/fakeram_256x64.lib"
)
macros=(fakeram7_256x256 fakeram_256x64)
cell_models=(tests/scan/ICGx1_ASAP7_75t_L.v tests/four_state/INVx1_ASAP7_75t_L.v tests/four_state/AO22x2_ASAP7_75t_L.v)

for file in design.json "${libraries[@]}" "${cell_models[@]}" tests/four_state/four_state_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
for macro in "${macros[@]}"; do
  [ -f "$platform/verilog/$macro.v" ] || fail "$platform/verilog/$macro.v is missing"
done

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json lists no files"
for file in $rtl_files; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$work"
start=$SECONDS

# Elaboration, unless an elaborated netlist is given
# The kit cells and macros stay black boxes. ROMs become logic, so that no
# initial block remains, and init values are removed, so every flop starts at X.
# The RTL's assertions are left out, since they fire on the unknown state
# before reset.
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$work/ussela_pnt_elaborated.v
  rm -f "$netlist"
  {
    for library in "${libraries[@]}"; do
      echo "read_liberty -lib $library"
    done
    echo "read_slang --ignore-assertions $rtl_files"
    echo "hierarchy -top ussela_pnt"
    echo "proc"
    echo "memory_collect"
    echo "memory_map -rom-only"
    echo "setattr -unset init"
    echo "bwmuxmap"
    echo "write_verilog -noattr $netlist"
  } > "$work/elaborate.ys"
  yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1 \
    || { grep -m5 ERROR "$work/elaborate.log"; fail "yosys could not elaborate the RTL"; }
fi
[ -s "$netlist" ] || fail "$netlist is missing or empty"
echo "netlist $netlist"

initial_values=$(grep -cE '^\s*initial\b|^\s*reg\b[^;]*=' "$netlist")
[ "$initial_values" -eq 0 ] || fail "$netlist gives $initial_values initial values"

# Icarus cannot parse the edge-sensitive path in the macro models' specify
# blocks, so it reads copies without them. The kit's models OR a written
# word into the old one, so a word written over an unknown one keeps its
# zero bits unknown. That only adds unknowns, which reach the tone and
# read data outputs, so it can fail the check but never hide an unknown
# control output.
macro_models=()
for macro in "${macros[@]}"; do
  sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/$macro.v" > "$work/$macro.v"
  macro_models+=("$work/$macro.v")
done

# Simulation
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
  "$netlist" "${cell_models[@]}" "${macro_models[@]}" tests/four_state/four_state_tb.sv \
  > "$work/compile.log" 2>&1 \
  || { head -5 "$work/compile.log"; fail "iverilog could not compile the simulation"; }

log=$work/four_state_$(basename "$netlist" .v).log
vvp -n "$work/four_state.vvp" > "$log" 2>&1
status=$?
grep -v "^VCD" "$log"
echo "run time $((SECONDS - start)) s"

if [ "$status" -ne 0 ] || grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
  fail "see $log"
fi
echo "PASS four_state"
