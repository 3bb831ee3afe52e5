#!/usr/bin/env bash
# Builds the testbench in Verilator and runs each entry of its run list
# (extra plusargs given here, such as +cases=DIR, go to every run).
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench/compiled
budget_s=40

for command in python3 make; do
  command -v "$command" >/dev/null || { echo "sim_bench: $command is not installed" >&2; exit 1; }
done

# The compiling simulator comes from the make include of the tools.
if [ -z "${BENCH_BUILD_RUN:-}" ]; then
  echo "sim_bench: BENCH_BUILD_RUN is not set (run it through make sim)" >&2
  exit 1
fi

# The run list and the RTL come from design.json.
mkdir -p "$build"
python3 - "$build" <<'EOF'
import glob
import json
import os
import sys

build = sys.argv[1]
design = json.load(open("design.json")) if os.path.exists("design.json") else {}
bench = design.get("bench")
if not bench:
    sys.exit("sim_bench: design.json has no bench")
rtl = design.get("files")
if not rtl:
    rtl = ["rtl/cdict_pkg.sv"] + sorted(f for f in glob.glob("rtl/*.sv") if f != "rtl/cdict_pkg.sv")
models = sorted(glob.glob("tb/models/*.v") + glob.glob("tb/models/*.sv"))
files = rtl + models + bench["files"]
missing = [f for f in files + bench.get("data", []) if not os.path.exists(f)]
if missing:
    sys.exit("sim_bench: missing " + " ".join(missing))
period = 0.833
if design.get("clocks"):
    period = design["clocks"][0]["period_ns"]
with open(os.path.join(build, "files.f"), "w") as out:
    out.write("\n".join(files) + "\n")
with open(os.path.join(build, "runs.txt"), "w") as out:
    for entry in bench["plusargs"]:
        out.write(f"{entry} +period_ns={period}\n")
with open(os.path.join(build, "top.txt"), "w") as out:
    out.write(bench["top"] + "\n")
EOF

top=$(cat "$build/top.txt")
echo "sim_bench: building $top"
$BENCH_BUILD_RUN --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$top" -f "$build/files.f" --Mdir "$build/obj" -o simv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "sim_bench: build failed" >&2; exit 1; }

passed=0
failed=0
total_ms=0
index=0
while read -r -a run; do
  index=$((index + 1))
  log="$build/run$index.log"
  start=$(date +%s%N)
  status=0
  timeout 120 "$build/obj/simv" "${run[@]}" "$@" > "$log" 2>&1 || status=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + elapsed_ms))
  # the bench's last line, ahead of the simulator's closing report
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  figure=$(grep -m1 '^FIGURE' "$log" || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-34s %6d ms  %s\n' "${run[*]}" "$elapsed_ms" "$figure"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-34s %6d ms  (exit %d, %s)\n' "${run[*]}" "$elapsed_ms" "$status" "$log"
    grep -m3 'BENCH FAIL' "$log" | sed 's/^/      /' || true
  fi
done < "$build/runs.txt"

if [ "$index" -eq 0 ]; then
  echo "sim_bench: the run list is empty" >&2
  exit 1
fi
echo "sim_bench: $total_ms ms of simulation, budget ${budget_s} s"
echo "sim_bench: $passed passed, $failed failed"
if [ "$total_ms" -gt $((budget_s * 1000)) ]; then
  echo "sim_bench: the runs took longer than ${budget_s} s together" >&2
  exit 1
fi
[ "$failed" -eq 0 ]
