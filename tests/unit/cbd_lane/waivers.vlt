`verilator_config
// The shared clock gate model writes its latch with a nonblocking assignment
lint_off -rule COMBDLY -file "*/tb/models/ICGx1_ASAP7_75t_L.sv"
