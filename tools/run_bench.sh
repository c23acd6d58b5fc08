#!/usr/bin/env bash
# Testbench runs in Poppy: tools/run_bench.sh [PLUSARGS...], DESIGN_JSON for another revision
set -euo pipefail

work=${BENCH_DIR:-build/bench}
description=${DESIGN_JSON:-design.json}
threads=${THREADS:-8}
mkdir -p "$work"

# Sources, macros and runs from the design description
mapfile -t sources < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$description")
mapfile -t defines < <(python3 -c 'import json, sys
for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items():
    print(f"+define+{name}={value}")' "$description")
if [[ $# -gt 0 ]]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$description")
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
    timeout 600 poppy sim --threads "$threads" --build-threads "$threads" "${options[@]}" "${defines[@]}" \
        "${sources[@]}" tb/models/*.sv --top utrera_cbd_tb "${words[@]}" +period_ns=1 >"$log" 2>&1 || status=$?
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
