#!/usr/bin/env bash
# Port traces of two RTL versions, compared edge by edge: scripts/port_trace.sh [--weights] REF_RTL_DIR REF_DEFINES OTHER_RTL_DIR OTHER_DEFINES OUT_DIR
# With --weights the runs are paced and only the weights transferred at the weight port are compared, in order.
# TRACE_SIDE names the second side in the messages (grade where unset).
set -uo pipefail

mode=ports
tag=port_trace
sides=(reference "${TRACE_SIDE:-grade}")
if [[ ${1:-} == --weights ]]; then
    mode=weights
    tag=weight_trace
    sides=(reference derivative)
    shift
fi
[[ $# -eq 5 ]] || { echo "usage: scripts/port_trace.sh [--weights] REF_RTL_DIR REF_DEFINES OTHER_RTL_DIR OTHER_DEFINES OUT_DIR"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
design_json=$root/${DESIGN_JSON:-designs/utrera_cbd_final_1g2.json}
threads=${THREADS:-8}
declare -A rtl_dir defines
rtl_dir[${sides[0]}]=$(realpath -m "$1")
defines[${sides[0]}]=$2
rtl_dir[${sides[1]}]=$(realpath -m "$3")
defines[${sides[1]}]=$4
out=$(realpath -m "$5")
start=$SECONDS

# Same options on both sides
options=(--binary --timing -Wno-fatal --x-assign 0 --x-initial 0 -j $(( (threads + 1) / 2 ))
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

# Runs and bench files
mapfile -t runs < <(python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design_json")
mapfile -t bench < <(python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design_json")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design_json")
if [[ ${#runs[@]} -eq 0 || ${#bench[@]} -eq 0 || -z $bench_top ]]; then
    echo "$tag: FAIL, no bench runs or files in $design_json"
    exit 1
fi
names=()
for arguments in "${runs[@]}"; do
    name=${arguments//+/}
    names+=("${name//[ =]/_}")
done

# Fresh folders
rm -f "$out/summary.txt"
for side in "${sides[@]}"; do
    rm -rf "${out:?}/$side"
    mkdir -p "$out/$side/obj" "$out/$side/runs"
done

# Builds side by side
for side in "${sides[@]}"; do
    # Design's order first
    mapfile -t rtl < <(python3 -c 'import json, os, sys
folder = sys.argv[2]
listed = [os.path.basename(entry) for entry in json.load(open(sys.argv[1]))["files"]]
present = sorted(entry for entry in os.listdir(folder) if entry.endswith(".sv")) if os.path.isdir(folder) else []
for entry in [entry for entry in listed if entry in present] + [entry for entry in present if entry not in listed]:
    print(os.path.join(folder, entry))' "$design_json" "${rtl_dir[$side]}")
    macros=()
    for define in ${defines[$side]}; do
        macros+=("-D$define")
    done
    printf '%s\n' "${rtl[@]}" >"$out/$side/rtl_files.txt"
    if [[ ${#rtl[@]} -eq 0 ]]; then
        echo "no RTL files in ${rtl_dir[$side]}"
        false
    else
        verilator "${options[@]}" "${macros[@]}" --top "$bench_top" -o bench --Mdir "$out/$side/obj" \
            "${rtl[@]}" "$root"/tb/models/*.sv "${bench[@]/#/$root/}" "$root/tests/port_trace/port_trace.sv"
    fi >"$out/$side/build.log" 2>&1 &
done
built=1
for side in "${sides[@]}"; do
    wait -n || built=0
done
for side in "${sides[@]}"; do
    if [[ ! -x $out/$side/obj/bench ]]; then
        built=0
        echo "$side build failed, see $out/$side/build.log"
    fi
done
if [[ $built -eq 0 ]]; then
    echo "$tag: FAIL, a build failed, in $((SECONDS - start)) s"
    exit 1
fi
rm -f "$out"/*/obj/*.gch
described=()
for side in "${sides[@]}"; do
    described+=("$side ${rtl_dir[$side]} with ${defines[$side]:-no macros}")
done
echo "built in $((SECONDS - start)) s: ${described[0]}, ${described[1]}"

# Runs, THREADS at once
for side in "${sides[@]}"; do
    for index in "${!runs[@]}"; do
        while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
            wait -n
        done
        base=$out/$side/runs/${names[$index]}
        if [[ $mode == weights ]]; then
            trace=(+paced +weight_trace="$base.trace")
        else
            trace=(+port_trace="$base.trace")
        fi
        (
            cd "$out/$side/runs" || exit 1
            timeout 300 "$out/$side/obj/bench" ${runs[$index]} "${trace[@]}" >"$base.log" 2>&1
            echo $? >"$base.status"
            if [[ -e $base.trace ]]; then gzip -f "$base.trace"; fi
        ) &
    done
done
wait

# Traces run by run
python3 - "$out" "$mode" "${sides[@]}" "${names[@]}" <<'EOF'
import gzip
import os
import sys

out, mode, sides, names = sys.argv[1], sys.argv[2], tuple(sys.argv[3:5]), sys.argv[5:]


def bench_problem(side, base):
    """Why a run of one side did not pass, or None."""
    try:
        status = open(base + ".status").read().strip()
        log = open(base + ".log", errors="replace").read()
    except OSError:
        return f"{side} run did not finish"
    failure = next((line.strip() for line in log.splitlines() if "BENCH FAIL" in line), None)
    if failure:
        return f"{side} run: {failure}"
    if status != "0" or "BENCH PASS" not in log:
        return f"{side} run gave no BENCH PASS (exit {status})"
    return None


def lines(path):
    with gzip.open(path, "rt") as file:
        for line in file:
            yield line.split()


def compare(paths, edges):
    """First difference of two traces, or why they cannot be compared, or None."""
    reference, other = (lines(path) for path in paths)
    columns, other_columns = next(reference, None), next(other, None)
    if columns is None or other_columns is None:
        return "a trace is empty"
    if columns != other_columns:
        return "the traces name different ports"
    for left, right in zip(reference, other):
        if left[:2] != right[:2]:
            return (f"first difference: {sides[0]} {left[1]} edge at {left[0]} ps, "
                    f"{sides[1]} {right[1]} edge at {right[0]} ps")
        if left != right:
            ports = [f"{port} {sides[0]} {value} {sides[1]} {value_other}"
                     for port, value, value_other in zip(columns[2:], left[2:], right[2:]) if value != value_other]
            return f"first difference at {left[0]} ps, {left[1]} edge {edges[left[1]] + 1}: " + "; ".join(ports)
        edges[left[1]] += 1
    left, right = next(reference, None), next(other, None)
    if left or right:
        longer, edge = (sides[0], left) if left else (sides[1], right)
        return f"first difference: only the {longer} trace goes on, {edge[1]} edge at {edge[0]} ps"
    if edges["clk"] + edges["ring_clk"] == 0:
        return "no edge traced"
    return None


def weights(path):
    """Weights in transfer order, weight 0 of a beat first, and the index of the last weight of each wt_last beat."""
    values, lasts = [], []
    for last, data in lines(path):
        values.extend(data[start:start + 4] for start in range(len(data) - 4, -1, -4))
        if last == "1":
            lasts.append(len(values) - 1)
    return values, lasts


def compare_weights(paths, found):
    """First difference of two weight traces, or None."""
    (left, left_lasts), (right, right_lasts) = (weights(path) for path in paths)
    same = 0
    while same < min(len(left), len(right)) and left[same] == right[same]:
        same += 1
    found["weights"] = same
    if same < min(len(left), len(right)):
        return f"first difference at weight {same}: {sides[0]} {left[same]}, {sides[1]} {right[same]}"
    if len(left) != len(right):
        longer = sides[0] if len(left) > len(right) else sides[1]
        return f"first difference at weight {same}: only the {longer} side goes on ({len(left)} and {len(right)} weights)"
    for left_last, right_last in zip(left_lasts + [None], right_lasts + [None]):
        if left_last != right_last:
            return f"wt_last differs: {sides[0]} at weight {left_last}, {sides[1]} at weight {right_last}"
    found["lasts"] = len(left_lasts)
    if same == 0:
        return "no weight transferred"
    return None


failed = 0
total = 0
for name in names:
    bases = [os.path.join(out, side, "runs", name) for side in sides]
    reasons = [reason for reason in (bench_problem(side, base) for side, base in zip(sides, bases)) if reason]

    # Compared even after failures
    edges = {"clk": 0, "ring_clk": 0}
    found = {"weights": 0, "lasts": 0}
    paths = [base + ".trace.gz" for base in bases]
    missing = [side for side, path in zip(sides, paths) if not os.path.exists(path)]
    if missing:
        reasons.append(" and ".join(missing) + " trace missing")
    else:
        reason = compare(paths, edges) if mode == "ports" else compare_weights(paths, found)
        if reason:
            reasons.append(reason)
    if mode == "ports":
        compared = edges["clk"] + edges["ring_clk"]
        counts = f"{compared} edges ({edges['clk']} clk, {edges['ring_clk']} ring_clk)"
    else:
        compared = found["weights"]
        counts = f"{compared} weights" + (f" ({found['lasts']} wt_last)" if found["lasts"] else "")
    total += compared
    if reasons:
        failed += 1
        print(f"{name}: FAIL, {counts} the same; " + "; ".join(reasons))
    else:
        print(f"{name}: {counts}, same")

unit = "edges" if mode == "ports" else "weights"
with open(os.path.join(out, "summary.txt"), "w") as file:
    file.write(f"{len(names) - failed} of {len(names)} runs the same, {total} {unit} compared\n")
sys.exit(1 if failed else 0)
EOF
status=$?
summary=$(cat "$out/summary.txt" 2>/dev/null)
if [[ $status -ne 0 ]]; then
    echo "$tag: FAIL, ${summary:-the comparison did not finish}, in $((SECONDS - start)) s, see $out"
    exit 1
fi
if [[ $mode == weights ]]; then
    echo "$tag: pass, $summary, every weight and wt_last in the same order, in $((SECONDS - start)) s"
else
    echo "$tag: pass, $summary, every port the same at every edge, in $((SECONDS - start)) s"
fi
