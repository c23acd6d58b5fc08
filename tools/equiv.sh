#!/usr/bin/env bash
# Equivalence of the placed, stitched netlist with the RTL, by eqcheck in the folder given
# EQUIV_RTL names another RTL folder (a frozen copy), EQUIV_DEFINES the revision's macros
set -euo pipefail

folder=$1
design=utrera_cbd
rtl_folder=${EQUIV_RTL:-rtl}
threads=${THREADS:-8}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# RTL and revision macros
shopt -s nullglob
sources=("$rtl_folder"/*.sv)
shopt -u nullglob
if ((${#sources[@]} == 0)); then
    echo "equiv: no RTL in $rtl_folder"
    exit 1
fi
defines=()
for define in ${EQUIV_DEFINES:-}; do
    defines+=(-D "$define")
done

rm -rf "$folder"
mkdir -p "$folder/inputs/lib"

# Libraries, unpacked beside the inputs
libraries=()
for flavour in LVT RVT SLVT; do
    for file in "$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_SS_nldm_2*.lib*; do
        name=$(basename "${file%.gz}")
        if [[ $file == *.gz ]]; then
            gunzip -c "$file" > "$folder/inputs/lib/$name"
        else
            cp "$file" "$folder/inputs/lib/$name"
        fi
        libraries+=("inputs/lib/$name")
    done
done
for macro in fakeram7_256x256 fakeram_256x128; do
    cp "$lib_dir/$macro.lib" "$folder/inputs/lib/"
    libraries+=("inputs/lib/$macro.lib")
done

# Reference from the RTL, without the scan outputs that the RTL ties low
gatesyn ref --top $design --remove-port scan_out "${defines[@]}" \
    --lib "$folder/inputs/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$folder/inputs/lib/fakeram7_256x256.lib" \
    --lib "$folder/inputs/lib/fakeram_256x128.lib" \
    --findings "$folder/inputs/reference.findings" \
    -o "$folder/inputs/reference.v" "${sources[@]}"

# Placed netlist, and a copy without the scan outputs
EQUIV_NETLIST="$folder/inputs/$design.v" laypnr -exit -no_splash -threads "$threads" tools/equiv_netlist.tcl

# Synthesis stages guide the search
cp -r "$(dirname "$FLOW_NETLIST")/stages" "$folder/inputs/stages"

# Job
# Two clocks need control_rule off, so glitches and crossings are left to
# sign-off. Scan and test inputs are held at their functional values. Both
# resets are named and held long enough for the reset synchronizers, and the
# reference's x (reads past the end of a vector) may take any value.
list=$(printf "'%s', " "${libraries[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/$design.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$(realpath "$folder")"
eqcheck --config job.yaml
