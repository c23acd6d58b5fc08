# Utrera-CBD one-lane derivative of the final revision: sign-off limits from the specification.
# The final revision at 1.0 GHz with one decode lane (8 weights per cycle, four gather macros, 128-bit weight port)
# in its own outline; clocks, modes, uncertainty and port budgets are the final revision's.
kind = "block"
kit = "asap7"

# estimated size 18,500 cells (one-lane trial synthesis plus the outlier logic); ceiling twice that,
# since synthesis settings alone move the count by half
cells = 37000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates for the static drop
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 4.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# code stream
[[timing.port]]
name = ["code_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# page fill
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# weights
[[timing.port]]
name = ["wt_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# other ports in func: half a period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in shift: 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput: weights per 1,000 cycles in the workload run, 8 per cycle with one lane
[[goal]]
figure = "bench_weights_per_kcycle"
min = 8000

# latency from a code beat's acceptance to its last weights at the port
[[goal]]
figure = "bench_latency_cycles"
max = 12

# a strip of about 4:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.6
max = 4.4

# its own outline: 51% utilization of its scan-inserted netlist, fixed at its RTL freeze
# (die 399.600 x 103.680 um)
[[goal]]
figure = "die_area_um2"
min = 41424
max = 41437
