#!/bin/bash
# Compares two synthesized netlists of the block register by register, with registers paired by name, and
# lists each register whose next state differs and each register that only one of them has. This gives
# the logic that a functional ECO must add. Exits 0 when the lists were written, above 0 when the
# comparison could not run.
# usage: tools/compare_netlists.sh OLD_NETLIST NEW_NETLIST WORK_DIR THREADS
set -eo pipefail
trap 'exit 3' ERR

old=$1
new=$2
work=$(realpath -m "$3")
threads=$4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="'$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    libraries+=", '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# the checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/old.v']
  - ['in/new.v']
verilog_design1_top: 'pnc'
verilog_design2_top: 'pnc'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 900
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
test -s report.json || { tail -5 run.log; exit 3; }
python3 - in/old.v in/new.v <<'PY'
import json
import re
import sys


def registers(path):
    text = open(path).read()
    return {match.group(1).lstrip("\\") for match in re.finditer(r"^\s*sg13g2_\w*df\w*\s+(\S+)\s*\(", text, re.M)}


report = json.load(open("report.json"))
print(f"verdict {report['verdict']}")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing", [])
if report["verdict"] != "EQUIVALENT" and not failing:
    sys.exit("no differing register was named")
if len(failing) != diagnosis.get("failing_found", len(failing)):
    sys.exit(f"{diagnosis['failing_found']} registers differ, and only {len(failing)} were listed")
for item in failing:
    golden, candidate = item["golden"].rsplit(":", 1)[0], item["candidate"].rsplit(":", 1)[0]
    print(f"differs {candidate}" if golden == candidate else f"differs {golden} as {candidate}")
old, new = registers(sys.argv[1]), registers(sys.argv[2])
for name in sorted(new - old):
    print(f"added {name}")
for name in sorted(old - new):
    print(f"removed {name}")
PY
