#!/usr/bin/env bash
# Testbench runs in Poppy: tools/run_bench.sh [PLUSARGS...]
set -euo pipefail

work=${BENCH_DIR:-build/bench}
mkdir -p "$work"

# Sources and runs from the design description
mapfile -t sources < <(python3 -c 'import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
if [[ $# -gt 0 ]]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# RANDOM_START=N starts the design's flops and memories from random values
options=()
if [[ -n ${RANDOM_START:-} ]]; then
    options=(--two-state="random:$RANDOM_START" --two-state-module utrera_cbd)
fi

# Runs
passed=0
failed=0
for run in "${runs[@]}"; do
    read -ra words <<<"$run"
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$work/$name.log
    start=$(date +%s%N)
    status=0
    timeout 600 poppy sim "${options[@]}" "${sources[@]}" tb/models/*.sv --top utrera_cbd_tb \
        "${words[@]}" +period_ns=1 >"$log" 2>&1 || status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    if [[ $status -eq 0 ]] && ! grep -q "BENCH FAIL" "$log" && [[ $(tail -n 1 "$log") == "BENCH PASS" ]]; then
        printf 'bench: pass %-24s %6d ms\n' "$name" "$milliseconds"
        passed=$((passed + 1))
    else
        printf 'bench: FAIL %-24s %6d ms, exit %d, see %s\n' "$name" "$milliseconds" "$status" "$log"
        grep -m 3 "BENCH FAIL\|ERROR" "$log" || true
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
