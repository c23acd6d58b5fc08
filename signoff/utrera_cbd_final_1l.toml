# Utrera-CBD sign-off configuration, one-lane derivative of the final revision
include = "signoff/utrera_cbd_final_1l.limits.toml"
design = "designs/utrera_cbd_final_1l.json"
patience = 3

[files]
synth = "build/final_1l/synth/utrera_cbd.v"
def = "build/final_1l/flow/7_eco.def"
gds = "build/final_1l/flow/7_eco.gds"

# The derivative is laid out anew, with its macro clock gates, in release 1.4's
# outline and pins, which its floorplan built without the gates still gives
[frozen]
start = "build/final_1l_ungated/flow/1_floorplan.def"
keep = ["pins", "pin_order", "outline"]
reason = "the tile integrates the derivative against the outline, pin shapes and pin order frozen at its RTL freeze"

# power at TT over the workload run, after the macro clock gates
[[goal]]
figure = "power_mw"
max = 59.6

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# modes
[[mode]]
name = "func"
sdc = ["constraints/utrera_cbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utrera_cbd_shift.sdc"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control_request", "u_ring_node.u_core_registers.snapshot_request", "u_ring_node.u_core_registers.u_control_request_sync.sync_out", "u_ring_node.u_snapshot_request_sync.sync_out"]
reason = "requests and acknowledges of the two four-phase handshakes between clk and ring_clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_payload_enable", "u_ring_node.control_payload_clear", "u_ring_node.u_core_registers.snapshot_payload"]
reason = "handshake payloads, loaded only while request and acknowledge are low and held until the acknowledge returns; the far side takes them on the edge after its synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core reset into its synchronizer, asserted asynchronously and released on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "ring reset into its synchronizer, asserted asynchronously and released on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the synchronizer output falls at once on assertion and every other flop is reset synchronously by it; a flop that misses the falling edge is reset one edge later, and the reset is held for at least 50 ns, which is 50 clk and 5 ring_clk cycles, so only the release, which is synchronous, matters"


# faults in the project's own checks
[[fault]]
name = "pin_on_north_edge"
build = "python3 tests/faults/pin_to_north.py build/final_1l/flow/2_place.def code_tvalid"
command = "FLOW_REVISION=final_1l CHECK_DEF=build/final_1l/flow/2_place.def CHECK_BASE_DEF=build/final_1l/flow/1_floorplan.def CHECK_REPORT=build/final_1l/faults/check_floorplan.rpt openroad -exit -no_splash scripts/check_floorplan.tcl"
says = "FAIL  pin_edges"
needs = ["build/final_1l/flow/2_place.def", "build/final_1l/flow/1_floorplan.def"]

[[fault]]
name = "spare_of_wrong_type"
build = "python3 tests/faults/swap_spare_type.py build/final_1l/flow/2_place.def spare_east_0_XOR2x1_0 XNOR2x1_ASAP7_75t_R"
command = "FLOW_REVISION=final_1l CHECK_DEF=build/final_1l/flow/2_place.def CHECK_BASE_DEF=build/final_1l/flow/1_floorplan.def CHECK_REPORT=build/final_1l/faults/check_spares.rpt openroad -exit -no_splash scripts/check_floorplan.tcl"
says = "FAIL  spares"
needs = ["build/final_1l/flow/2_place.def", "build/final_1l/flow/1_floorplan.def"]

# The derivative's die and pin order are held from its freeze on
[[fault]]
name = "die_grown_north"
build = "python3 tests/faults/widen_die.py build/final_1l/flow/7_eco.def 0 2160"
command = "FLOW_REVISION=final_1l CHECK_DEF=build/final_1l/flow/7_eco.def CHECK_BASE_DEF=build/final_1l/flow/1_floorplan.def CHECK_REPORT=build/final_1l/faults/check_die.rpt openroad -exit -no_splash scripts/check_floorplan.tcl"
says = "FAIL  frozen_core"
needs = ["build/final_1l/flow/7_eco.def", "build/final_1l/flow/1_floorplan.def"]

[[fault]]
name = "code_pins_swapped"
build = "python3 tests/faults/swap_pins.py build/final_1l/flow/7_eco.def 'code_tdata[0]' 'code_tdata[1]'"
command = "FLOW_REVISION=final_1l CHECK_DEF=build/final_1l/flow/7_eco.def CHECK_BASE_DEF=build/final_1l/flow/1_floorplan.def CHECK_REPORT=build/final_1l/faults/check_pins.rpt openroad -exit -no_splash scripts/check_floorplan.tcl"
says = "FAIL  pin_record"
needs = ["build/final_1l/flow/7_eco.def", "build/final_1l/flow/1_floorplan.def"]

[[fault]]
name = "wt_last_without_reset"
build = "python3 tests/faults/rewire_register.py build/final_1l/flow/7_eco.v wt_last D"
command = "THREADS=1 bash tools/xprop.sh build/final_1l/flow/7_eco.v build/final_1l/faults/xprop"
says = "wt_last x"
needs = ["build/final_1l/flow/7_eco.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/rewire_register.py build/final_1l/flow/7_eco.v 'scan_out[2]' SE \"1'b0\""
command = "THREADS=1 bash tools/scan_shift.sh build/final_1l/flow/7_eco.v build/final_1l/flow/scan_chains.txt build/final_1l/faults/scan_shift"
says = "came out as"
needs = ["build/final_1l/flow/7_eco.v"]

# Sign-off leaves its own run folder, parasitics included, out of a fault's
# copy, so the skew is measured on the hand-off SPEF at both corners here.
[[fault]]
name = "late_port_register_clock"
build = "python3 tests/faults/slow_port_clock.py wt_last build/final_1l/views/utrera_cbd.spef"
command = "mkdir -p build/final_1l/faults/parasitics && ln -sf ../../views/utrera_cbd.spef build/final_1l/faults/parasitics/SS.spef && ln -sf ../../views/utrera_cbd.spef build/final_1l/faults/parasitics/FF.spef && bash scripts/clock_skew.sh build/final_1l/flow/7_eco.def build/final_1l/faults/parasitics build/final_1l/faults/clock_skew.rpt"
says = "FAIL  SS clk:"
needs = ["build/final_1l/flow/7_eco.def", "build/final_1l/views/utrera_cbd.spef"]

# The derivative's weights against the two-lane final revision's, in order
[[fault]]
name = "derivative_weight_bit_inverted"
build = "python3 tests/faults/flip_port_bit.py rtl/utrera_cbd.sv wt_data 48 'LANES == 1'"
command = "DESIGN_JSON=designs/utrera_cbd_final_1l.json THREADS=4 bash scripts/port_trace.sh --weights rtl CBD_OUTLIERS=1 rtl 'CBD_OUTLIERS=1 CBD_LANES=1' build/final_1l/faults/weight_trace"
says = "weight_trace: FAIL"
needs = ["rtl/utrera_cbd.sv"]

# The derivative's cycle behavior against release 1.4's derivative RTL
[[fault]]
name = "weight_last_one_cycle_late"
build = "python3 tests/faults/delay_port.py rtl/utrera_cbd.sv wt_last"
command = "DESIGN_JSON=designs/utrera_cbd_final_1l.json TRACE_SIDE=final_1l bash scripts/port_trace.sh build/final_1l/port_trace/ref_rtl 'CBD_OUTLIERS=1 CBD_LANES=1' rtl 'CBD_OUTLIERS=1 CBD_LANES=1 CBD_MACRO_GATES=1' build/final_1l/faults/port_trace"
says = "port_trace: FAIL"
needs = ["build/final_1l/port_trace/ref_rtl/utrera_cbd.sv"]
