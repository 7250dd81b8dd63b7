#!/usr/bin/env bash
# Every bench run of design.json with the engine monitor bound into ussela_pnt
# Usage: tests/engine/run_engine_monitor.sh [work folder, relative to the repository, default build/engine_monitor] [patch of rtl/]
set -uo pipefail

cd "$(dirname "$0")/../.."
monitor=engine_monitor
monitor_files=(tests/engine/engine_monitor.sv tests/engine/engine_monitor_bind.sv)
source tests/monitor_build.sh

# Table and verdict
python3 - "${results[@]}" <<'EOF'
import re
import sys

PUSH_KEYS = {
    "cycle": "int", "kind": ("smoothed", "filtered", "single"), "symbol": "symbol", "flags": "flags",
    "buffer": "int", "reference": "symbol", "reference_flags": "flags", "reference_last": "int",
    "gap": "int", "close_wait": "int", "latency": "int", "closed_latency": "int", "queue_wait": "int",
    "cause": ("on_time", "close_short", "queue_full", "open_short", "deadline"),
}
SUMMARY_KEYS = {
    "passes_tracker0": "int", "passes_tracker1": "int", "passes_deriver": "int",
    "busy_tracker0": "int", "busy_tracker1": "int", "busy_deriver": "int",
    "pushes": "int", "smoothed": "int", "filtered": "int", "single": "int",
    "max_latency": "int", "max_symbol": "symbol_or_none", "max_closed_latency": "int", "late": "int",
    "late_close_short": "int", "late_queue_full": "int", "late_open_short": "int",
    "deriver_contended": "int", "waiting": "int",
    "core_resets": "int", "violations": "int",
}
PATTERNS = {
    "int": r"-?\d+",
    "symbol": r"\d+/\d+",
    "symbol_or_none": r"\d+/\d+|none",
    "flags": r"S?R?E?|-",
}


def parse_fields(text, keys):
    fields = {}
    for token in text.split(" "):
        key, equals, value = token.partition("=")
        if not equals or key not in keys or key in fields:
            return None
        kind = keys[key]
        if isinstance(kind, tuple):
            if value not in kind:
                return None
        elif not re.fullmatch(PATTERNS[kind], value):
            return None
        fields[key] = int(value) if kind == "int" else value
    if set(fields) != set(keys):
        return None
    return fields


arguments = sys.argv[1:]
rows = []
late_rows = []
failures = 0
for index in range(0, len(arguments), 3):
    name, status, log = arguments[index], int(arguments[index + 1]), arguments[index + 2]
    problems = []
    pushes = []
    summaries = []
    violations = []
    bench_pass = False
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_pass = True
            if line.startswith("BENCH FAIL"):
                problems.append(line)
            if "%Error" in line:
                problems.append(line.strip())
            if not line.startswith("ENGINE"):
                continue
            match = re.fullmatch(r"ENGINE (push|summary|violation) (.+)", line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            if match.group(1) == "violation":
                violations.append(match.group(2))
                continue
            keys = PUSH_KEYS if match.group(1) == "push" else SUMMARY_KEYS
            fields = parse_fields(match.group(2), keys)
            if fields is None:
                problems.append(f"unparsed line: {line}")
            elif match.group(1) == "push":
                pushes.append(fields)
            else:
                summaries.append(fields)

    if status == 124:
        problems.append("time-out")
    elif status != 0:
        problems.append(f"exit status {status}")
    if not bench_pass:
        problems.append("no BENCH PASS")
    for violation in violations:
        problems.append(f"violation {violation}")
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} ENGINE summary lines, expected 1")
    summary = summaries[0] if len(summaries) == 1 else None

    # The summary must agree with the push lines
    if summary is not None:
        late = [push for push in pushes if push["cause"] != "on_time"]
        expected = {
            "pushes": len(pushes),
            "smoothed": sum(push["kind"] == "smoothed" for push in pushes),
            "filtered": sum(push["kind"] == "filtered" for push in pushes),
            "single": sum(push["kind"] == "single" for push in pushes),
            "max_latency": max((push["latency"] for push in pushes), default=-1),
            "max_closed_latency": max((push["closed_latency"] for push in pushes), default=-1),
            "late": len(late),
            "late_close_short": sum(push["cause"] == "close_short" for push in late),
            "late_queue_full": sum(push["cause"] == "queue_full" for push in late),
            "late_open_short": sum(push["cause"] == "open_short" for push in late),
            "violations": len(violations),
        }
        for key, value in expected.items():
            if summary[key] != value:
                problems.append(f"summary {key}={summary[key]}, the push lines give {value}")
        if summary["pushes"] == 0:
            problems.append("no queue push, nothing measured")
    for push in pushes:
        if push["cause"] == "deadline":
            problems.append(f"deadline missed by symbol {push['symbol']}")
        if push["latency"] > 1000:
            late_rows.append((name, push))

    verdict = "PASS" if not problems else "FAIL"
    failures += verdict == "FAIL"
    rows.append((name, summary, pushes, verdict, problems))

print()
print(f"{'run':<24} {'passes t0/t1/der':>16} {'pushes s/f/1':>12} {'max latency':>11} {'symbol':>7} "
      f"{'from close':>10} {'late cs/qf/os':>13}  verdict")
for name, summary, pushes, verdict, problems in rows:
    if summary is None:
        print(f"{name:<24} {'no summary':>16} {'':>12} {'':>11} {'':>7} {'':>10} {'':>13}  {verdict}")
    else:
        passes = f"{summary['passes_tracker0']}/{summary['passes_tracker1']}/{summary['passes_deriver']}"
        counts = f"{summary['smoothed']}/{summary['filtered']}/{summary['single']}"
        late = (f"{summary['late']} ({summary['late_close_short']}/{summary['late_queue_full']}/"
                f"{summary['late_open_short']})")
        print(f"{name:<24} {passes:>16} {counts:>12} {summary['max_latency']:>11} {summary['max_symbol']:>7} "
              f"{summary['max_closed_latency']:>10} {late:>13}  {verdict}")
    for problem in problems[:8]:
        print(f"    {problem}")

print()
if late_rows:
    print("Pushes over 1,000 cycles")
    print(f"{'run':<24} {'kind':>8} {'symbol':>7} {'reference':>9} {'last':>5} {'gap':>6} {'close wait':>10} "
          f"{'latency':>7} {'from close':>10} {'queue wait':>10}  cause")
    for name, push in late_rows:
        print(f"{name:<24} {push['kind']:>8} {push['symbol']:>7} {push['reference']:>9} "
              f"{push['reference_last']:>5} {push['gap']:>6} {push['close_wait']:>10} {push['latency']:>7} "
              f"{push['closed_latency']:>10} {push['queue_wait']:>10}  {push['cause']}")
else:
    print("No push over 1,000 cycles")
print()
print(f"engine_monitor: {len(rows) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
EOF
status=$?
echo "wall time $((SECONDS - start)) s"
exit "$status"
