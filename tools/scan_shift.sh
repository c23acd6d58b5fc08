#!/usr/bin/env bash
# Scan shift through every chain in Poppy: tools/scan_shift.sh [NETLIST] [CHAIN_LIST] [WORK_FOLDER]
set -euo pipefail

threads=${THREADS:-8}

netlist=${1:-build/base/flow/6_final.v}
chain_list=${2:-build/base/flow/scan_chains.txt}
work=${3:-build/base/scan_shift}
mkdir -p "$work"
log=$work/scan_shift.log

for input in "$netlist" "$chain_list"; do
    [[ -s $input ]] || { echo "scan_shift: no file at $input"; exit 1; }
done

# Chains from the netlist, checked against the stitch step's list
plusargs=$(python3 scripts/scan_chains.py "$netlist" "$chain_list")
python3 scripts/cell_models.py "$work/cells.v"

# Run
status=0
timeout 900 poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
    tests/scan_tb.sv "$netlist" "$work/cells.v" tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv \
    --top scan_tb --seed 1 $plusargs >"$log" 2>&1 || status=$?
grep -E "ERROR|^chain|SCAN" "$log" | head -30 || true
if [[ $status -ne 0 ]] || ! grep -q "^SCAN PASS" "$log"; then
    echo "scan_shift: FAIL on $netlist (exit $status), see $log"
    exit 1
fi
echo "scan_shift: pass on $netlist"
