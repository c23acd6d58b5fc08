`verilator_config
// The scan ports are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*/rtl/utrera_cbd.sv" -match "*scan_in*"
lint_off -rule COMBDLY -file "*/tb/models/*"
