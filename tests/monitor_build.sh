# Bench build and runs of design.json with a monitor bound into ussela_pnt
# Sourced from the repository's root once monitor and monitor_files are set

root=$(pwd -P)
work=$(realpath -m "${1:-build/$monitor}")
patch_file=${2:-}
threads=${THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$SECONDS

fail() {
  echo "FAIL $monitor: $*"
  exit 1
}

# Tools and inputs
for tool in verilator make python3 prlimit timeout; do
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

# A patch goes into a copy of the RTL, for a monitor's own planted fault
design_root=$root
if [ -n "$patch_file" ]; then
  command -v patch > /dev/null || fail "patch is not installed"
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
# Each run leaves its name, exit status and log in results.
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
