#!/usr/bin/env bash
# Testbench runs from a random start of every flop and SRAM word
# usage: checks/random_start.sh [--fault]
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/bench/random_start
budget_s=120
starts="both clk pclk"
seeds="1 2 3 4"

fail() {
  echo "random start: FAIL $*" >&2
  exit 1
}

fault=0
case ${1:-} in
  "") ;;
  --fault) fault=1 ;;
  *) fail "unknown option $1" ;;
esac

for variable in SIM_RUN SIM_RANDOM_START; do
  [ -n "${!variable:-}" ] || fail "no simulator command in $variable (make random-start sets it)"
done
case $SIM_RANDOM_START in
  *SEED*) ;;
  *) fail "SIM_RANDOM_START has no SEED to put the seed in" ;;
esac
command -v "${SIM_RUN%% *}" >/dev/null || fail "the simulator ${SIM_RUN%% *} is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"

rm -rf "$work"
mkdir -p "$work"

# RTL, models and bench from design.json
python3 - "$work" <<'PY' || fail "no file list"
import glob
import json
import os
import sys

work = sys.argv[1]
design = json.load(open("design.json"))
bench = design.get("bench")
if not bench or not design.get("files"):
    sys.exit("random start: design.json has no files or no bench")
models = sorted(glob.glob("tb/models/*.v") + glob.glob("tb/models/*.sv"))
files = design["files"] + models + bench["files"]
missing = [f for f in files + bench.get("data", []) if not os.path.exists(f)]
if missing:
    sys.exit("random start: missing " + " ".join(missing))
open(os.path.join(work, "files.f"), "w").write("\n".join(files) + "\n")
open(os.path.join(work, "top.txt"), "w").write(bench["top"] + "\n")
open(os.path.join(work, "period.txt"), "w").write(str(design["clocks"][0]["period_ns"]) + "\n")
PY
top=$(cat "$work/top.txt")
period=$(cat "$work/period.txt")

# Deliberate fault: a copy of the RTL whose dedup clock gate has no reset
# term in its enable, so that a reset from a closed gate misses the FIFO
if [ "$fault" -eq 1 ]; then
  mkdir -p "$work/rtl_fault"
  while read -r file; do
    case $file in
      rtl/*) cp "$file" "$work/rtl_fault/" && echo "$work/rtl_fault/$(basename "$file")" ;;
      *) echo "$file" ;;
    esac
  done < "$work/files.f" > "$work/files_fault.f"
  target=$work/rtl_fault/cdict_dedup_rank.sv
  pattern='(active_q | reset_logic)'
  [ "$(grep -cF "$pattern" "$target")" -eq 1 ] || fail "cannot find the dedup gate's enable in $target"
  sed -i "s/(active_q | reset_logic)/(active_q)/" "$target"
  echo "random start: the RTL copy in $work/rtl_fault has no reset term in the dedup gate's enable"
  mv "$work/files_fault.f" "$work/files.f"
fi

failed=0
runs=0
for start in $starts; do
  for seed in $seeds; do
    runs=$((runs + 1))
    log=$work/$start-$seed.log
    status=0
    # shellcheck disable=SC2086
    timeout "$budget_s" $SIM_RUN ${SIM_RANDOM_START//SEED/$seed} --top "$top" -f "$work/files.f" \
      +test=random_start +start="$start" +seed="$seed" +period_ns="$period" > "$log" 2>&1 || status=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      printf 'PASS  start %-4s seed %s\n' "$start" "$seed"
    else
      failed=$((failed + 1))
      if [ "$status" -eq 124 ]; then
        printf 'FAIL  start %-4s seed %s  (longer than %d s, %s)\n' "$start" "$seed" "$budget_s" "$log"
      else
        printf 'FAIL  start %-4s seed %s  (exit %d, %s)\n' "$start" "$seed" "$status" "$log"
      fi
      grep -m2 'BENCH FAIL' "$log" | cut -c1-200 | sed 's/^/      /' || true
    fi
  done
done

echo "random start: $((runs - failed)) of $runs runs passed"
[ "$failed" -eq 0 ] || fail "$failed runs"
echo "random start: PASS"
