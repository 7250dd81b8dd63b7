#!/usr/bin/env bash
# Every bench run of design.json with the buffer access monitor bound into ussela_pnt
# Usage: tests/buffers/run_buffer_monitor.sh [work folder under build/, default build/buffer_monitor] [patch of rtl/]
set -uo pipefail

cd "$(dirname "$0")/../.."
monitor=buffer_monitor
monitor_files=(tests/buffers/buffer_monitor.sv tests/buffers/buffer_monitor_bind.sv)
source tests/monitor_build.sh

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
