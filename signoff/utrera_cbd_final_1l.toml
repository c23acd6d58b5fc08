# Utrera-CBD sign-off configuration, one-lane derivative of the final revision
include = "signoff/utrera_cbd_final_1l.limits.toml"
design = "designs/utrera_cbd_final_1l.json"
patience = 3

[files]
synth = "build/final_1l/synth/utrera_cbd.v"
def = "build/final_1l/flow/7_eco.def"
gds = "build/final_1l/flow/7_eco.gds"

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

