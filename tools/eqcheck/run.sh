#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : equivalence of the last netlist with the RTL
# -----------------------------------------------------------------------------
set -euo pipefail

design=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$4
threads=$5
budget_seconds=$6
top=vvp

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)

for tool in gatesyn eqcheck python3; do
    command -v "$tool" >/dev/null || { echo "eqcheck: $tool is not installed" >&2; exit 1; }
done
source_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t sources <<< "$source_list"
for file in "${sources[@]}" "$netlist"; do
    [[ -f $file ]] || { echo "eqcheck: $file is missing" >&2; exit 1; }
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference and netlist without the scan outputs
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}"
python3 "$(dirname "$0")/drop_port.py" "$netlist" "$work/in/netlist.v" "$top" scan_out
cp -r "$stages" "$work/in/stages"

# job
# The two clocks are asynchronous, so the pulse rule is off and the crossings
# rest on the sign-off crossing check. scan_en is held at 0, the functional mode.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_ring]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget_seconds
JOB

cd "$work"
eqcheck --config job.yaml
