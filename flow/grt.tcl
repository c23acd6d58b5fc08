# Global route stage: routes without overflow, timing repair on routed estimates

set stage_input 3_cts
set clock_tree_built 1
source flow/setup.tcl

# Global route
# A quarter of every layer is held back for what detailed routing needs
# beyond the global estimate, as for the kit's stock blocks.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/4_grt_congestion.rpt

# Branches of a designed distribution, balanced again on routed estimates
if {[flow_env FLOW_CLOCK_TREE builder] eq "designed"} {
  source flow/clock_plan.tcl
  source flow/clock_distribution.tcl
  rebalance_branches -global_routing
}

# Timing repair
estimate_parasitics -global_routing
repair_design_all_nets -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5 {*}[hold_repair_options]

# Cells moved or added by the repair are placed and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/4_grt_congestion_final.rpt
check_placement

# Reports
estimate_parasitics -global_routing
report_clock_arrivals
report_design_area
report_wns
report_tns
report_worst_slack -max
report_class_slack $build/reports/4_grt_classes.rpt
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/reports/4_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/reports/4_grt_hold.rpt
write_failing_paths $build/reports/4_grt_failing.tsv 200

write_guides $build/4_grt.guide
write_db $build/4_grt.odb
write_def $build/4_grt.def
