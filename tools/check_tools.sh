#!/usr/bin/env bash
# The tools that the flow and the checks call, with their versions
set -uo pipefail

absent=()
for command in gatesyn laypnr poppy eqcheck openroad sta signoff yosys verilator klayout; do
    if command -v "$command" >/dev/null; then
        echo "$command: $(command -v "$command")"
    else
        absent+=("$command")
    fi
done
for command in gatesyn laypnr poppy eqcheck; do
    command -v "$command" >/dev/null && "$command" --version 2>&1 | head -1
done
[[ -n ${FLOW_HOME:-} && -d $FLOW_HOME/platforms/asap7 ]] || absent+=("FLOW_HOME with the asap7 platform")
if ((${#absent[@]})); then
    echo "missing: ${absent[*]}"
    exit 1
fi
