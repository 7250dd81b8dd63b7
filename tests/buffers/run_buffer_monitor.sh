#!/usr/bin/env bash
# Every bench run of design.json with the buffer access monitor bound into ussela_pnt
# Usage: tests/buffers/run_buffer_monitor.sh [work folder under build/, default build/buffer_monitor] [patch of rtl/]
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd -P)
work=$(realpath -m "${1:-build/buffer_monitor}")
patch_file=${2:-}
threads=${THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$SECONDS

fail() {
  echo "FAIL buffer_monitor: $*"
  exit 1
}

# Tools and inputs
for tool in verilator make python3 prlimit timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

case "$work/" in
  "$root"/build/*) ;;
  "$root"/*) fail "the work folder $work lies inside the repository outside build/" ;;
esac

[ -f design.json ] || fail "design.json is missing"
design=$(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(design["top"])
print(bench["top"])
print(bench["seconds"])
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
') || fail "design.json has no bench section"
mapfile -t lines <<< "$design"
[ "${#lines[@]}" -ge 6 ] || fail "design.json lists no bench runs"
[ "${lines[0]}" = "ussela_pnt" ] || fail "the monitor binds into ussela_pnt, design.json names ${lines[0]}"
bench_top=${lines[1]}
seconds=${lines[2]}
read -r -a rtl_files <<< "${lines[3]}"
read -r -a bench_files <<< "${lines[4]}"
runs=("${lines[@]:5}")

monitor_files=(tests/buffers/buffer_monitor.sv tests/buffers/buffer_monitor_bind.sv)
cell_models=(tests/scan/ICGx1_ASAP7_75t_L.v tests/four_state/INVx1_ASAP7_75t_L.v tests/four_state/AO22x2_ASAP7_75t_L.v)
macros=(fakeram7_256x256 fakeram_256x64)
for file in "${rtl_files[@]}" "${bench_files[@]}" "${monitor_files[@]}" "${cell_models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
for macro in "${macros[@]}"; do
  [ -f "$platform/verilog/$macro.v" ] || fail "$platform/verilog/$macro.v is missing"
done

mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/obj" "$work/copy" "$work"/run.*.log

# A patch goes into a copy of the RTL, for the check's own planted fault
design_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "$patch_file is missing"
  mkdir -p "$work/copy"
  for file in "${rtl_files[@]}"; do
    mkdir -p "$work/copy/$(dirname "$file")"
    cp "$file" "$work/copy/$file"
  done
  patch -s -p1 -d "$work/copy" < "$patch_file" || fail "$patch_file does not apply to rtl/"
  design_root=$work/copy
  echo "RTL patched with $patch_file"
fi

# The kit's macro models OR the write data into the old word, so the bench
# reads copies that write the word as the macro does
macro_models=()
for macro in "${macros[@]}"; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/verilog/$macro.v" > "$work/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v" || fail "the write of $macro.v did not match its fix"
  macro_models+=("$work/$macro.v")
done

# Build, with the options of the sign-off bench
include_folders=()
for folder in $(for file in "${rtl_files[@]}"; do dirname "$design_root/$file"; done | sort -u) \
              $(for file in "${bench_files[@]}"; do dirname "$root/$file"; done | sort -u) "$root"; do
  include_folders+=("-I$folder")
done
sources=()
for file in "${macro_models[@]}" "${cell_models[@]}"; do
  sources+=("$(realpath "$file")")
done
for file in "${rtl_files[@]}"; do
  sources+=("$design_root/$file")
done
for file in "${monitor_files[@]}" "${bench_files[@]}"; do
  sources+=("$root/$file")
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
  --output-groups "$threads" --output-split-cfuncs 1000 "${include_folders[@]}" "${sources[@]}" \
  > "$work/build.log" 2>&1 \
  || { grep -m5 '%Error' "$work/build.log"; fail "verilator could not build the bench, see $work/build.log"; }
make -s -C "$work/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$work/compile.log" 2>&1 \
  || { tail -5 "$work/compile.log"; fail "the bench did not compile, see $work/compile.log"; }
[ -x "$work/obj/bench" ] || fail "$work/obj/bench is missing"
echo "bench built in $((SECONDS - start)) s into $work"

# Sources of the build, for the record
digest=$(cat design.json "${rtl_files[@]/#/$design_root/}" "${bench_files[@]}" "${monitor_files[@]}" | sha256sum | cut -c1-12)
if commit=$(git rev-parse --short HEAD 2> /dev/null); then
  changed=$(git status --porcelain -- design.json "${rtl_files[@]}" "${bench_files[@]}" tests/cases | wc -l)
  echo "sources: commit $commit, $changed design, bench or case files changed from it, digest $digest"
else
  echo "sources: not a git checkout, digest $digest"
fi

# Runs
results=()
for plusargs in "${runs[@]}"; do
  name=${plusargs#+test=}
  name=${name// +/,}
  log="$work/run.$name.log"
  read -r -a arguments <<< "$plusargs"
  prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    timeout "$seconds" "$work/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns=1 > "$log" 2>&1
  results+=("$name" "$?" "$log")
done

# Table and verdict
python3 - "${results[@]}" <<'EOF'
import re
import sys

LINE = re.compile(r"BUFFERS layer=(\d) reads=(\d+)/(\d+)/(\d+) writes=(\d+)/(\d+)/(\d+) double_reads=(\d+) "
                  r"beats=(\d+) symbols=(\d+) words=(\d+) ready_low=(\d+) core_resets=(\d+)")

arguments = sys.argv[1:]
failures = 0
print()
print(f"{'run':<28} {'layer':>5} {'reads b0/b1/b2':>22} {'writes b0/b1/b2':>18} {'beats':>6} {'words':>5} "
      f"{'ready low':>9}  comparison")
for index in range(0, len(arguments), 3):
    name, status, log = arguments[index], int(arguments[index + 1]), arguments[index + 2]
    problems = []
    layers = {}
    bench_pass = False
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_pass = True
            if line.startswith("BENCH FAIL") or "%Error" in line:
                problems.append(line.strip())
            if line.startswith("BUFFERS"):
                match = LINE.fullmatch(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                    continue
                values = [int(value) for value in match.groups()]
                if values[0] in layers:
                    problems.append(f"layer {values[0]} reported twice")
                layers[values[0]] = values[1:]
    if status == 124:
        problems.append("time-out")
    elif status != 0:
        problems.append(f"exit status {status}")
    if not bench_pass:
        problems.append("no BENCH PASS")
    if sorted(layers) != [0, 1]:
        problems.append(f"BUFFERS lines for layers {sorted(layers)}, expected 0 and 1")

    for layer, values in sorted(layers.items()):
        reads, writes = values[0:3], values[3:6]
        double_reads, beats, symbols, words, ready_low, core_resets = values[6:12]
        if double_reads:
            problems.append(f"layer {layer}: two buffers read in {double_reads} cycles")
        if core_resets:
            comparison = "not compared, core reset in the run"
        elif ready_low == 0:
            comparison = "reads = beats, writes = words"
            if sum(reads) != beats:
                problems.append(f"layer {layer}: {sum(reads)} reads for {beats} output beats")
            if sum(writes) != words:
                problems.append(f"layer {layer}: {sum(writes)} writes for {words} words of the output symbols")
        else:
            comparison = "beats <= reads <= beats + ready low, writes = words"
            if not beats <= sum(reads) <= beats + ready_low:
                problems.append(f"layer {layer}: {sum(reads)} reads for {beats} output beats and {ready_low} "
                                f"cycles of out_ready low")
            if sum(writes) != words:
                problems.append(f"layer {layer}: {sum(writes)} writes for {words} words of the output symbols")
        print(f"{name:<28} {layer:>5} {'/'.join(map(str, reads)):>22} {'/'.join(map(str, writes)):>18} "
              f"{beats:>6} {words:>5} {ready_low:>9}  {comparison}")
    for problem in problems[:8]:
        print(f"    {problem}")
    failures += bool(problems)

runs = len(arguments) // 3
print()
print(f"buffer_monitor: {runs - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
EOF
status=$?
echo "wall time $((SECONDS - start)) s"
exit "$status"
