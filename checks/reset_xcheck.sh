#!/usr/bin/env bash
# Four-state reset check on the RTL and on a stitched netlist
# usage: checks/reset_xcheck.sh [--rtl-only] [--rtl-dir DIR] [--fault] [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

work=${FLOW_OUT:-build/flow}/dft/xcheck
budget_s=180

fail() {
  echo "reset xcheck: FAIL $*" >&2
  exit 1
}

rtl_only=0
rtl_dir=""
fault=0
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-only) rtl_only=1 ;;
    --rtl-dir) [ $# -ge 2 ] || fail "--rtl-dir needs a folder"; rtl_dir=$2; shift ;;
    --fault) fault=1; rtl_only=1 ;;
    -*) fail "unknown option $1" ;;
    *) netlist=$1 ;;
  esac
  shift
done

for variable in SIM_RUN SIM_GATE_RUN; do
  [ -n "${!variable:-}" ] || fail "no simulator command in $variable (make xcheck sets it)"
done
command -v "${SIM_RUN%% *}" >/dev/null || fail "the simulator ${SIM_RUN%% *} is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"

rm -rf "$work"
mkdir -p "$work"

# RTL from design.json, else rtl/ with the package first, and the macro and
# clock-gate models; --rtl-dir takes the same files from another folder
python3 - "$work/rtl.f" "$rtl_dir" <<'EOF' || fail "no RTL file list"
import glob
import json
import os
import sys

listing, folder = sys.argv[1], sys.argv[2]
design = json.load(open("design.json")) if os.path.exists("design.json") else {}
files = design.get("files")
if not files:
    files = ["rtl/cdict_pkg.sv"] + sorted(f for f in glob.glob("rtl/*.sv") if f != "rtl/cdict_pkg.sv")
if folder:
    files = [os.path.join(folder, os.path.basename(f)) for f in files]
files += sorted(glob.glob("tb/models/*.v") + glob.glob("tb/models/*.sv"))
missing = [f for f in files if not os.path.isfile(f)]
if missing:
    sys.exit("reset xcheck: missing " + " ".join(missing))
open(listing, "w").write("\n".join(files) + "\n")
EOF

# Deliberate fault: a copy of the RTL without the reset of pslverr_q
if [ "$fault" -eq 1 ]; then
  mkdir -p "$work/rtl_fault"
  while read -r file; do
    case $file in
      tb/*) echo "$file" ;;
      *) cp "$file" "$work/rtl_fault/" && echo "$work/rtl_fault/$(basename "$file")" ;;
    esac
  done < "$work/rtl.f" > "$work/rtl_fault.f"
  target=$work/rtl_fault/cdict_apb_regs.sv
  [ "$(grep -c "^ *pslverr_q <= 1'b0;" "$target")" -eq 1 ] || fail "cannot find the pslverr reset in $target"
  sed -i "/^ *pslverr_q <= 1'b0;/d" "$target"
  echo "reset xcheck: the RTL copy in $work/rtl_fault has no reset on pslverr_q"
  mv "$work/rtl_fault.f" "$work/rtl.f"
fi

failed=()
run() {
  local name=$1
  shift
  local status=0
  local start
  start=$(date +%s)
  timeout "$budget_s" "$@" > "$work/$name.log" 2>&1 || status=$?
  local elapsed=$(( $(date +%s) - start ))
  grep '^reset xcheck:' "$work/$name.log" | head -20 || true
  if [ "$status" -eq 124 ]; then
    echo "reset xcheck: $name took longer than $budget_s s"
    failed+=("$name")
  elif [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/$name.log" || grep -q 'XCHECK FAIL' "$work/$name.log"; then
    grep -m3 -E 'XCHECK FAIL|rror' "$work/$name.log" || tail -5 "$work/$name.log"
    echo "reset xcheck: $name fails, $elapsed s ($work/$name.log)"
    failed+=("$name")
  else
    echo "reset xcheck: $name passes, $elapsed s"
  fi
}

# simulator command lines from tools/simulation.mk
# shellcheck disable=SC2086
run rtl $SIM_RUN --top reset_xcheck_tb checks/reset_xcheck_tb.sv -f "$work/rtl.f"

# newest stitched netlist of the flow
if [ "$rtl_only" -eq 0 ]; then
  if [ -z "$netlist" ]; then
    netlist=$(flow=${FLOW_OUT:-build/flow}; ls -t $flow/6_final.v $flow/5_place.v $flow/5_1_global.v 2>/dev/null | head -1 || true)
    [ -n "$netlist" ] || fail "no stitched netlist under ${FLOW_OUT:-build/flow} (--rtl-only checks the RTL alone)"
  fi
  [ -f "$netlist" ] || fail "no netlist $netlist"
  cp "$netlist" "$work/netlist.v"
  python3 checks/cell_models.py "$work/cells" > /dev/null || fail "no cell models"
  echo "reset xcheck: netlist $netlist"
  # shellcheck disable=SC2086
  run netlist $SIM_GATE_RUN --top reset_xcheck_tb checks/reset_xcheck_tb.sv "$work/netlist.v" \
    -f "$work/cells/cells.f" +scan_out_free
fi

if [ "${#failed[@]}" -ne 0 ]; then
  fail "$(echo "${failed[*]}" | sed 's/ / and /')"
fi
echo "reset xcheck: PASS"
