#!/usr/bin/env bash
# Clock report at SS and FF: scripts/clock_skew.sh [DEF] [SPEF_FOLDER|estimate] [REPORT]
# SKEW_TREE=designed adds the targets of a designed distribution, and with
# SKEW_REVISION the comparison with release 1.6's layout of that revision.
# SKEW_POWER_RUN names the sign-off run whose power report gives the clock
# network power, and SKEW_PERIOD_NS its clock period where it is not 1 ns.
set -uo pipefail

def=${1:-build/flow/6_final.def}
spef_folder=${2:-build/signoff/utrera_cbd/parasitics}
report=${3:-build/flow/clock_skew.rpt}
tree=${SKEW_TREE:-builder}
reference_file=scripts/clock_release_1_6.csv
mkdir -p "$(dirname "$report")"
: >"$report"

# One session a corner, so that no corner's latency leaks into the other
status=0
for corner in SS FF; do
    spef=$spef_folder/$corner.spef
    [[ $spef_folder == estimate ]] && spef=estimate
    SKEW_CORNER=$corner SKEW_DEF=$def SKEW_SPEF=$spef SKEW_TREE=$tree \
        openroad -no_init -exit scripts/clock_skew.tcl >"$report.$corner.log" 2>&1 || status=1
    grep -E "^(PASS|FAIL)? *$corner |^FAIL" "$report.$corner.log" >>"$report" || status=1
done

# Release 1.6 against a designed distribution
# Insertion, clock buffers and clock network power must each come out below
# the same revision's release 1.6 layout. Insertion and power are sign-off
# figures, so at the clock tree stage only the buffers are compared.
compare() {
    local name=$1 value=$2 limit=$3 unit=$4
    if [[ -z $value ]]; then
        echo "FAIL  $name: no figure found" >>"$report"
    elif awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value < limit) }'; then
        echo "PASS  $name $value $unit, below release 1.6's $limit $unit" >>"$report"
    else
        echo "FAIL  $name $value $unit, not below release 1.6's $limit $unit" >>"$report"
    fi
}
if [[ $tree == designed ]]; then
    revision=${SKEW_REVISION:-}
    reference=$(awk -F, -v revision="$revision" '$1 == revision' "$reference_file" 2>/dev/null)
    if [[ -z $revision || -z $reference ]]; then
        echo "FAIL  no release 1.6 figures for revision '$revision' in $reference_file" >>"$report"
    else
        IFS=, read -r _ insertion_limit buffers_limit power_limit <<<"$reference"
        buffers=$(sed -n 's/^SS clk: \([0-9]*\) clock buffers and inverters$/\1/p' "$report.SS.log")
        compare "SS clk: clock buffers and inverters" "$buffers" "$buffers_limit" ""
        if [[ $spef_folder == estimate ]]; then
            echo "note: insertion and clock power are compared only on sign-off's parasitics" >>"$report"
        else
            insertion=$(sed -n 's/^SS clk: [0-9]* registers, insertion \([0-9.]*\) ps.*/\1/p' "$report.SS.log")
            compare "SS clk: insertion" "$insertion" "$insertion_limit" ps
            power_dir=$(mktemp -d)
            if [[ -z ${SKEW_POWER_RUN:-} ]] || ! python3 scripts/power_report.py "$SKEW_POWER_RUN" "$def" "$power_dir" \
                ${SKEW_PERIOD_NS:-} >"$report.power.log" 2>&1; then
                echo "FAIL  clock network power: the power breakdown could not run (${SKEW_POWER_RUN:-no run given})" >>"$report"
            else
                power=$(awk -F, '$1 == "clock network" { print $2 }' "$power_dir/summary.csv")
                compare "TT clk: clock network power" "$power" "$power_limit" mW
            fi
            rm -rf "$power_dir"
        fi
    fi
fi

cat "$report"
if [[ $status -ne 0 ]] || grep -q "^FAIL" "$report"; then
    echo "clock_skew: FAIL, see $report and its logs"
    exit 1
fi
echo "clock_skew: pass"
