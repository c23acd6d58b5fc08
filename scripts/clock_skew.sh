#!/usr/bin/env bash
# Clock skew and insertion at SS and FF: scripts/clock_skew.sh [DEF] [SPEF_FOLDER] [REPORT]
set -uo pipefail

def=${1:-build/flow/6_final.def}
spef_folder=${2:-build/signoff/utrera_cbd/parasitics}
report=${3:-build/flow/clock_skew.rpt}
mkdir -p "$(dirname "$report")"
: >"$report"

# One session a corner, so that no corner's latency leaks into the other
status=0
for corner in SS FF; do
    SKEW_CORNER=$corner SKEW_DEF=$def SKEW_SPEF=$spef_folder/$corner.spef \
        openroad -no_init -exit scripts/clock_skew.tcl >"$report.$corner.log" 2>&1 || status=1
    grep -E "^(PASS|FAIL)? *$corner |^FAIL" "$report.$corner.log" >>"$report" || status=1
done
cat "$report"
if [[ $status -ne 0 ]] || grep -q "^FAIL" "$report"; then
    echo "clock_skew: FAIL, see $report and its logs"
    exit 1
fi
echo "clock_skew: pass"
