#!/bin/bash
# -----------------------------------------------------------------------------
# equiv.sh
# eqcheck of one netlist against the RTL
# -----------------------------------------------------------------------------
set -euo pipefail

# Folder, netlist, synthesis stages, plain or scan, RTL files
folder=$1
netlist=$2
stages=$3
kind=$4
shift 4
rtl_files=("$@")

rm -rf "$folder"
mkdir -p "$folder/in"

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
# The stitched chains rewire scan_out, so a scan netlist is compared without it.
lib_flags=()
for lib_file in $SS_LIB_FILES; do
  lib_flags+=(--lib "$lib_file")
done

remove_flags=()
if [ "$kind" = scan ]; then
  remove_flags=(--remove-port scan_out)
fi

gatesyn ref --top lielupe_ce "${lib_flags[@]}" "${remove_flags[@]}" \
  --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" "${rtl_files[@]}" \
  > "$folder/reference.log" 2>&1

# -----------------------------------------------------------------------------
# Candidate
# -----------------------------------------------------------------------------
if [ "$kind" = scan ]; then
  python3 "$(dirname "$0")/drop_port.py" scan_out "$netlist" "$folder/in/netlist.v"
else
  cp "$netlist" "$folder/in/netlist.v"
fi
cp -r "$stages" "$folder/in/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# An x or an undriven net of the RTL may take any value in the netlist, so such
# findings need dont_care; they are printed so that each one is seen.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/reference.findings"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " $SS_LIB_FILES)

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'lielupe_ce'
verilog_design2_top: 'lielupe_ce'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict' eqcheck.out || tail -20 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: $netlist is not proved equal to the RTL (exit $status), see $folder"
  exit 1
fi
echo "equivalence: $netlist proved equal to the RTL"
