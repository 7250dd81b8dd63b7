#!/usr/bin/env bash
# Scan shift simulation of the placed netlist through every chain
set -uo pipefail

cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
work=build/scan
threads=2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
chain_order=$flow_dir/scan_chains.txt
chain_count=8

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# Tools and inputs
for tool in openroad yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

libraries=()
for vt in LVT SLVT; do
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_models=("$platform/verilog/fakeram7_256x256.v" "$platform/verilog/fakeram_256x64.v")

for file in "$chain_order" "${libraries[@]}" "${macro_models[@]}" tests/scan/ICGx1_ASAP7_75t_L.v \
            tests/scan/scan_shift_tb.sv tests/scan/write_netlist.tcl flow/setup.tcl; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$work"
start=$SECONDS

# Netlist, written from the placed database unless one is given
netlist=${1:-}
if [ -z "$netlist" ]; then
  [ -f "$flow_dir/placed.odb" ] || fail "$flow_dir/placed.odb is missing"
  netlist=$work/ussela_pnt_scan.v
  rm -f "$netlist"
  FLOW_DIR=$flow_dir FLOW_THREADS=$threads SCAN_NETLIST=$netlist QT_QPA_PLATFORM=offscreen \
    openroad -no_init -no_splash -exit -threads "$threads" tests/scan/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; fail "the netlist was not written"; }
fi
[ -s "$netlist" ] || fail "$netlist is missing or empty"
echo "netlist $netlist"

# Cell models from the Liberty views, which leave out the clock gate's state table
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write the cell models"

# Clock gates of every size in the netlist, from the ICGx1 model, since
# the tree stage resizes and clones them; the DC sizes have the same pins and
# state table
gate_models=$work/clock_gates.v
rm -f "$gate_models"
for master in $(grep -oE '^ *ICGx[0-9p]+(DC)?_ASAP7_75t_S?L ' "$netlist" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$master/" tests/scan/ICGx1_ASAP7_75t_L.v >> "$gate_models"
done
[ -s "$gate_models" ] || fail "the netlist has no clock gate"

# Chain lengths and inversion from the chain order. Every SDFH inverts and a
# lockup latch does not, so a chain of an odd number of flops inverts.
chains=$(awk '
  /^chain [0-9]+ / { if (name != "") print name, listed, counted; name = $2; listed = $(NF - 1); counted = 0; next }
  /^possible/ { if (name != "") print name, listed, counted; name = ""; next }
  name != "" && NF > 0 && !/lockup latch/ { counted++ }
  END { if (name != "") print name, listed, counted }
' "$chain_order")
[ "$(echo "$chains" | grep -c .)" -eq "$chain_count" ] || fail "$chain_order does not list $chain_count chains"

plusargs=()
listed_total=0
while read -r chain listed counted; do
  [ "$listed" -eq "$counted" ] || fail "chain $chain is given as $listed flops but lists $counted"
  plusargs+=("+length$chain=$counted" "+parity$chain=$((counted % 2))")
  listed_total=$((listed_total + counted))
done <<< "$chains"

# Every flop of the netlist is a scan flop on a chain
scan_flops=$(grep -cE '^ *SDFH[a-z0-9]+_ASAP7_75t_S?L ' "$netlist")
plain_flops=$(grep -cE '^ *(DFF|ASYNC_DFF|SDFL)[A-Za-z0-9]*_ASAP7_75t_S?L ' "$netlist")
[ "$plain_flops" -eq 0 ] || fail "$plain_flops flops of the netlist have no scan input"
[ "$scan_flops" -eq "$listed_total" ] || fail "the netlist has $scan_flops scan flops and the chain order lists $listed_total"
echo "chain order: $listed_total flops on $chain_count chains, all scan flops of the netlist"

# Simulation
name=$(basename "$netlist" .v)
model_dir=$work/obj_$name
rm -rf "$model_dir"
verilator --binary --timing -j "$threads" --build-jobs "$threads" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-SPECIFYIGN -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$model_dir" \
  "$work/cells.v" "$gate_models" "${macro_models[@]}" "$netlist" tests/scan/scan_shift_tb.sv \
  > "$work/build_$name.log" 2>&1 \
  || { grep -m5 "%Error" "$work/build_$name.log"; fail "verilator could not build the simulation"; }
echo "built in $((SECONDS - start)) s"

# Flops start from a random state, as at power-up
log=$work/scan_shift_$name.log
"$model_dir/Vscan_shift_tb" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
status=$?
grep -vE '^- ' "$log"
echo "run time $((SECONDS - start)) s"

if [ "$status" -ne 0 ] || grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
  fail "see $log"
fi
echo "PASS scan_shift"
