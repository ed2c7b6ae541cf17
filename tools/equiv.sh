#!/bin/bash
# Proves a netlist of the flow, placed or final, equal to the RTL after a reset of both domains, with scan_en
# held low and the scan outputs taken off both designs. Exits 0 when equal, 1 when a difference was found,
# 2 with no answer and above 2 when the proof could not run.
# usage: tools/equiv.sh NETLIST WORK_DIR THREADS RTL_FILES...
set -eo pipefail

# a failure before the proof must not read as a verdict
trap 'exit 3' ERR

netlist=$1
work=$(realpath -m "$2")
threads=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros=()
libraries="'$cells'"
for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    macros+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
    libraries+=", '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# eqcheck refuses links and inputs in its own folder, so it runs in the real path with inputs one below
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top pnc --lib "$cells" "${macros[@]}" --remove-port scan_out --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/findings.txt" -y "$(dirname "$1")" "$@"

# the candidate without its scan outputs, which the reference no longer has
sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module pnc/,/);/{s/\bscan_out\s*,//;s/,\s*scan_out\b//}' \
    "$netlist" > "$work/in/net.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pnc'
verilog_design2_top: 'pnc'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 2
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 900
JOB

cd "$work"
exec eqcheck --config job.yaml
