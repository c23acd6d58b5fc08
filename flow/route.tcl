# Detailed route stage: routing, then timing repair on extracted parasitics

set stage_input 4_grt
set clock_tree_built 1
source flow/setup.tcl
read_guides $build/4_grt.guide

# Detailed route
use_extraction_rules $platform/rcx_patterns.rules
detailed_route -output_drc $build/reports/5_route_drc.rpt

# Timing repair on extracted wires
repair_extracted_timing 4

# Reports
extract_timing_parasitics
report_clock_arrivals
report_design_area
report_wns
report_tns
report_worst_slack -max
report_class_slack $build/reports/5_route_classes.rpt
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/reports/5_route_hold.rpt
check_antennas -report_file $build/reports/5_route_antennas.rpt

write_db $build/5_route.odb
write_def $build/5_route.def
