#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist
# usage: checks/scan_shift.sh [--fault cut|swap|enable] [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

work=${FLOW_OUT:-build/flow}/dft/scan
budget_s=300

fail() {
  echo "scan shift: FAIL $*" >&2
  exit 1
}

fault=""
if [ "${1:-}" = "--fault" ]; then
  [ $# -ge 2 ] || fail "--fault needs cut, swap or enable"
  fault=$2
  shift 2
fi
netlist=${1:-}

[ -n "${SIM_GATE_RUN:-}" ] || fail "no simulator command in SIM_GATE_RUN (make scan-check sets it)"
command -v "${SIM_GATE_RUN%% *}" >/dev/null || fail "the simulator ${SIM_GATE_RUN%% *} is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"

# newest stitched netlist of the flow
if [ -z "$netlist" ]; then
  netlist=$(flow=${FLOW_OUT:-build/flow}; ls -t $flow/6_final.v $flow/5_place.v $flow/5_1_global.v 2>/dev/null | head -1 || true)
  [ -n "$netlist" ] || fail "no stitched netlist under ${FLOW_OUT:-build/flow}"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "scan shift: $netlist${fault:+, fault $fault}"

# The flow may rewrite its netlist meanwhile, so the check reads a copy
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"

python3 checks/cell_models.py "$work/cells" > /dev/null || fail "no cell models"
models=$work/cells/cells.f

# Chain lengths and inversions from the netlist
if ! python3 checks/scan_chains.py --models "$models" trace "$work/netlist.v" "$work/chains.txt" > "$work/trace.log"; then
  grep -v ' flops, ' "$work/trace.log" >&2 || true
  fail "the chains of $netlist cannot be traced"
fi

# A broken copy is simulated against the chains of the unbroken netlist,
# so that the simulation fails as well as the trace.
failed=()
simulated=$work/netlist.v
if [ -n "$fault" ]; then
  python3 checks/scan_chains.py --models "$models" break "$work/netlist.v" "$work/faulty.v" "$fault" \
    || fail "cannot break the netlist"
  simulated=$work/faulty.v
  if python3 checks/scan_chains.py --models "$models" trace "$simulated" "$work/faulty_chains.txt" > "$work/faulty_trace.log"; then
    echo "scan shift: the broken netlist traces cleanly"
  else
    grep -v ' flops, ' "$work/faulty_trace.log" | sed 's/^scan chains: /scan shift: trace: /'
    failed+=("trace")
  fi
fi

plusargs=()
while read -r chain clock length inversions first last; do
  plusargs+=("+length_$chain=$length" "+inversions_$chain=$inversions")
done < <(grep -v '^#' "$work/chains.txt")
[ "${#plusargs[@]}" -eq 32 ] || fail "the chain table has $((${#plusargs[@]} / 2)) chains, not 16"

status=0
start=$(date +%s)
# shellcheck disable=SC2086
timeout "$budget_s" $SIM_GATE_RUN --top scan_shift_tb checks/scan_shift_tb.sv "$simulated" -f "$models" \
  "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

grep -E '^scan shift: chain [0-9]+, cycle' "$work/sim.log" | head -12 || true
grep -E '^scan shift: chain [0-9]+, [0-9]+ flops' "$work/sim.log" | grep -v ' 0 wrong$' || true
if [ "$status" -eq 124 ]; then
  fail "the simulation took longer than $budget_s s ($work/sim.log)"
fi
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log" || grep -q 'SCAN FAIL' "$work/sim.log"; then
  grep -m5 -E 'SCAN FAIL|rror' "$work/sim.log" >&2 || tail -5 "$work/sim.log" >&2
  failed+=("simulation")
fi

if [ "${#failed[@]}" -ne 0 ]; then
  fail "$(echo "${failed[*]}" | sed 's/ / and /'), $elapsed s ($work/sim.log)"
fi
lengths=$(grep -v '^#' "$work/chains.txt" | awk '{printf "%s%s", sep, $3; sep="/"}')
echo "scan shift: PASS, 16 chains of $lengths flops, $(grep -o '[0-9]* shift cycles' "$work/sim.log"), $elapsed s"
