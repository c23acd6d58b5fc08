# Final stage: fill, final database and netlist, extracted timing, GDS

set stage_input 5_route
set clock_tree_built 1
source flow/setup.tcl

# Fill
# Only fillers go in after routing. They carry nothing but the rails, while
# decap cells have M1 shapes that can break spacing to the routed wires. Each
# flavour needs fillers of its own implant.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Final database
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# Extracted timing
extract_timing_parasitics $platform/rcx_patterns.rules
report_clock_arrivals
report_design_area
report_cell_usage
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_limits.rpt
check_antennas -report_file $build/reports/6_final_antennas.rpt
drt::check_drc -output_file $build/reports/6_final_drc.rpt

# GDS
# KLayout merges the DEF with the kit's cell layouts.
exec [flow_env PYTHON_EXE python3] flow/gds_merge.py $build/6_final.def $build/6_final.gds $design \
  >@ stdout 2>@ stderr
