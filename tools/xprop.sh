#!/usr/bin/env bash
# Four-state reset check in Poppy: tools/xprop.sh NETLIST|rtl [WORK_FOLDER]
set -euo pipefail

threads=${THREADS:-8}

design=${1:?usage: tools/xprop.sh NETLIST|rtl [WORK_FOLDER]}
work=${2:-build/base/xprop}
mkdir -p "$work"
log=$work/xprop.log

# Sources
if [[ $design == rtl ]]; then
    sources=(rtl/*.sv tb/models/*.sv)
    options=()
else
    [[ -s $design ]] || { echo "xprop: no netlist at $design"; exit 1; }
    python3 scripts/cell_models.py "$work/cells.v"
    sources=("$design" "$work/cells.v" tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv)
    options=(-nospecify)

    # Lane count from the weight port's width: 128 bits a lane
    width=$(grep -Eo "output +\[[0-9]+:0\] +wt_data" "$design" | grep -Eo "[0-9]+" | head -n 1)
    [[ -n $width ]] || { echo "xprop: no wt_data port in $design"; exit 1; }
    options+=(+define+CBD_LANES=$(( (width + 1) / 128 )))
fi

# Run
status=0
timeout 900 poppy sim --threads "$threads" --build-threads "$threads" "${options[@]}" tests/xprop_tb.sv "${sources[@]}" --top xprop_tb --seed 1 >"$log" 2>&1 || status=$?
grep -E "ERROR|XPROP" "$log" | head -20 || true
if [[ $status -ne 0 ]] || ! grep -q "^XPROP PASS" "$log"; then
    echo "xprop: FAIL on $design (exit $status), see $log"
    exit 1
fi
echo "xprop: pass on $design"
