#!/bin/sh
# ============================================================================
# equiv_inputs.sh
# Netlist copy and job file for the equivalence check
# ============================================================================
# Arguments: level, check folder, netlist, synthesis stages, Liberty files.

set -e
level=$1
folder=$2
netlist=$3
stages=$4
shift 4

# The scan output becomes a wire of the copy, since the reference lacks it.
mkdir -p "$folder/in"
sed -e 's/^ output scan_out;$/ wire scan_out;/' -e '/^    scan_out,$/d' "$netlist" > "$folder/in/net.v"
rm -rf "$folder/in/stages"
cp -r "$stages" "$folder/in/stages"

libs=$(printf "'%s', " "$@")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB
