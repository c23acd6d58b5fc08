# ECO stage: last setup, hold and limit repairs on the routed and filled layout

set stage_input 6_final
set clock_tree_built 1
source flow/setup.tcl
use_extraction_rules $platform/rcx_patterns.rules

# Repair on extracted wires
# The fillers leave first so that repairs find room.
remove_fillers
repair_extracted_timing 4

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Database
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/7_eco.v

# Reports
extract_timing_parasitics
report_clock_arrivals
report_design_area
report_wns
report_tns
report_worst_slack -max
report_class_slack $build/reports/7_eco_classes.rpt
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/reports/7_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_eco_limits.rpt
drt::check_drc -output_file $build/reports/7_eco_drc.rpt

# GDS
exec [flow_env PYTHON_EXE python3] flow/gds_merge.py $build/7_eco.def $build/7_eco.gds $design \
  >@ stdout 2>@ stderr
