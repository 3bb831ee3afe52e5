#!/bin/bash
# Equivalence of a layout netlist against the RTL, scan held off
#
# tools/equivalence.sh NETLIST STAGES WORK   (from the project's root; RTL and
# RUN_LENGTH from the environment, as make gives them)
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: tools/equivalence.sh NETLIST STAGES WORK" >&2
  exit 2
fi
netlist=$1
stages=$2
for input in "$netlist" "$stages"; do
  if [ ! -e "$input" ]; then
    echo "equivalence: missing $input" >&2
    exit 1
  fi
done

# eqcheck refuses paths through links, so it runs in the real folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libraries=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join [lmap lib [concat $slow_libs $macro_libs] {file normalize [file join [pwd] $lib]}]]
TCL
)
real_libraries=$(for lib in $libraries; do realpath "$lib"; done)

parameters=()
if [ -n "${RUN_LENGTH:-}" ]; then
  parameters=(-G "RUN_LENGTH=$RUN_LENGTH")
fi

# Reference from the RTL, without the scan outputs that the RTL ties low
lib_flags=()
for lib in $real_libraries; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top calambac_dict "${lib_flags[@]}" "${parameters[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $RTL

python3 tools/strip_netlist.py "$netlist" "$work/in/net.v" scan_out
cp -r "$(realpath "$stages")" "$work/in/stages"

# Values that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the reference leaves values open, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt" | sed 's/^/  /'
fi

library_list=$(for lib in $real_libraries; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'calambac_dict'
verilog_design2_top: 'calambac_dict'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIVALENCE_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (eqcheck exit $status; 1 differs, 2 no answer, 3 to 5 refused or not run)" >&2
  exit 1
fi
echo "equivalence: PASS"
