#!/usr/bin/env bash
# Four-state reset simulation in Icarus, in which no control output may be unknown after reset
# The simulation runs on Yosys's elaboration of the RTL (read_slang, hierarchy, proc, no technology mapping),
# or on a netlist given as the first argument, either elaborated or a gate-level netlist of kit cells.
set -uo pipefail

cd "$(dirname "$0")/.."

work=${FOUR_STATE_WORK:-build/four_state}
design=${FOUR_STATE_DESIGN:-design.json}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

# Tools and inputs
for tool in yosys iverilog vvp python3 perl; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

cell_libraries=()
for vt in LVT SLVT; do
  cell_libraries+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  cell_libraries+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  cell_libraries+=("$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  cell_libraries+=("$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  cell_libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_libraries=("$platform/lib/NLDM/fakeram7_256x256.lib" "$platform/lib/NLDM/fakeram_256x64.lib")
macros=(fakeram7_256x256 fakeram_256x64)
clock_gate_model=tests/scan/ICGx1_ASAP7_75t_L.v
cell_models=("$clock_gate_model" tests/four_state/INVx1_ASAP7_75t_L.v tests/four_state/AO22x2_ASAP7_75t_L.v)

for file in "$design" "${cell_libraries[@]}" "${macro_libraries[@]}" "${cell_models[@]}" tests/four_state/four_state_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
for macro in "${macros[@]}"; do
  [ -f "$platform/verilog/$macro.v" ] || fail "$platform/verilog/$macro.v is missing"
done

# The paths in a design.json are relative to the repository root
rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "$design lists no files"
[ -n "$rtl_files" ] || fail "$design lists no files"
for file in $rtl_files; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "design $design"

mkdir -p "$work"
start=$SECONDS

# Elaboration, unless a netlist is given
# The kit cells and macros stay black boxes. Memories become flops and
# multiplexers, so that no initial block remains and an unknown address or
# write enable reaches the words, and init values are removed, so every flop
# starts at X. Yosys writes a parallel case as a function whose casez takes
# an unknown select as the default, so case statements become trees of ?:.
# The RTL's assertions are left out, since they fire on the unknown state
# before reset.
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$work/ussela_pnt_elaborated.v
  rm -f "$netlist"
  {
    for library in "${cell_libraries[@]}" "${macro_libraries[@]}"; do
      echo "read_liberty -lib $library"
    done
    echo "read_slang --ignore-assertions $rtl_files"
    echo "hierarchy -top ussela_pnt"
    echo "proc"
    echo "memory_collect"
    echo "memory_map"
    echo "setattr -unset init"
    echo "pmuxtree"
    echo "bmuxmap"
    echo "demuxmap"
    echo "bwmuxmap"
    echo "write_verilog -noattr $netlist"
  } > "$work/elaborate.ys"
  yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1 \
    || { grep -m5 ERROR "$work/elaborate.log"; fail "yosys could not elaborate the RTL"; }
fi
[ -s "$netlist" ] || fail "$netlist is missing or empty"
echo "netlist $netlist"
name=$(basename "$netlist" .v)

initial_values=$(grep -cE '^\s*initial\b|^\s*reg\b[^;]*=' "$netlist")
[ "$initial_values" -eq 0 ] || fail "$netlist gives $initial_values initial values"

# Flops and latches that show X
# Yosys writes a flop as a process that takes an edge to or from X as a clock
# edge, and a latch as one that takes an unknown enable as closed. Both are
# rewritten so that a state bit becomes X wherever it could differ.
rewrite_processes() {
  perl -0pe '
    s/always \@\(posedge (\S+ ?)\)\n(\s+)([^()\n]+?) <= (.+?);\n/always \@(posedge $1)\n$2$3 <= $1 === 1\x27b1 ? $4 : 1\x27bx ? $4 : $3;\n/g;
    s/always \@\*\n(\s+)if \((.+?)\) ([^()\n]+?) = (.+?);\n/always \@*\n$1if (($2) !== 1\x27b0) $3 = ($2) === 1\x27b1 ? $4 : 1\x27bx ? $4 : $3;\n/g;
  ' "$1" > "$2" || fail "the processes of $1 could not be rewritten"
  processes=$(grep -cE '^\s*always\b' "$2")
  rewritten=$(grep -c "1'bx ? " "$2")
  [ "$processes" -eq "$rewritten" ] || fail "$((processes - rewritten)) processes of $1 are neither a plain flop nor a plain latch"
}

simulated=$work/${name}_four_state.v
rewrite_processes "$netlist" "$simulated"

# Kit cell models of a gate-level netlist
# A netlist whose registers are kit flops is gate-level. Its cells are
# modelled from their Liberty functions, which Yosys writes as continuous
# assignments of AND, OR and NOT, so an unknown input passes as in the gate
# or more pessimistically.
kit_flops=$(grep -cE '^ *(SDF|DFF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_S?[LR] ' "$netlist")
if [ "$kit_flops" -gt 0 ]; then
  masters=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_S?[LR] ' "$netlist" | awk '{print $1}' | sort -u)
  clock_gates=$(echo "$masters" | grep -E '^ICG' || true)
  logic_cells=$(echo "$masters" | grep -vE '^ICG' | tr '\n' ' ')
  echo "gate-level netlist: $kit_flops kit flops, $(echo "$masters" | wc -l) kit cell masters"

  liberty_models=$work/liberty_cells_$name.v
  rm -f "$liberty_models"
  yosys -q -l "$work/liberty_cells_$name.log" \
    -p "read_liberty -ignore_miss_func ${cell_libraries[*]}; select -none; select $logic_cells; write_verilog -noattr -selected $liberty_models" \
    > /dev/null 2>&1 || fail "yosys could not write the kit cell models"
  for master in $logic_cells; do
    grep -q "^module $master(" "$liberty_models" || fail "no Liberty function for $master"
  done

  kit_models=$work/kit_cells_$name.v
  rewrite_processes "$liberty_models" "$kit_models"
  initial_values=$(grep -cE '^\s*initial\b|^\s*reg\b[^;]*=' "$kit_models")
  [ "$initial_values" -eq 0 ] || fail "$kit_models gives $initial_values initial values"

  # Clock gates of every size from the ICGx1 model, as in the scan shift simulation
  for master in $clock_gates; do
    sed "s/ICGx1_ASAP7_75t_L/$master/" "$clock_gate_model" >> "$kit_models"
  done
  cell_models=("$kit_models")
fi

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
iverilog -g2012 -s four_state_tb -o "$work/four_state_$name.vvp" \
  "$simulated" "${cell_models[@]}" "${macro_models[@]}" tests/four_state/four_state_tb.sv \
  > "$work/compile_$name.log" 2>&1 \
  || { head -5 "$work/compile_$name.log"; fail "iverilog could not compile the simulation"; }
echo "built in $((SECONDS - start)) s"

log=$work/four_state_$name.log
vvp -n "$work/four_state_$name.vvp" > "$log" 2>&1
status=$?
grep -v "^VCD" "$log"
echo "run time $((SECONDS - start)) s"

if [ "$status" -ne 0 ] || grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
  fail "see $log"
fi
echo "PASS four_state"
