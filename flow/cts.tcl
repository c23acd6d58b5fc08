# Clock tree stage: register and macro trees, timing repair behind the tree

set stage_input 2_place
source flow/setup.tcl

# Clock trees
# From the west pin the tree builder runs a buffered route to the middle of the
# core and balances the registers from there, gated branches included.
# ring_clk gets a small tree of its own in the input region. The macros are
# asked to be clocked 50 ps before the registers, so the skew covers their
# 50 ps input hold instead of delay cells. The address and write paths into
# the macros can give up that time.
set macro_lead 50.0
set macro_clocks [get_pins -of_objects [macro_cells] -filter "name == clk"]
set_clock_latency -$macro_lead $macro_clocks

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 \
  -latency_as_skew
report_cts -out_file $build/reports/3_cts_tree.rpt
unset_clock_latency $macro_clocks

# Port budgets behind the tree
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Timing repair
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_arrivals
report_design_area
report_wns
report_tns
report_worst_slack -max
report_class_slack $build/reports/3_cts_classes.rpt
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/reports/3_cts_hold.rpt

write_db $build/3_cts.odb
write_def $build/3_cts.def
