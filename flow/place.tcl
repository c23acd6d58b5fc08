# Placement stage: global placement, scan stitching, repair, detailed placement

set stage_input 1_floorplan
source flow/setup.tcl

# First placement
# The chains are stitched by location, so the cells need a first place before
# stitching. That first pass ignores timing because its places are thrown away.
global_placement -density 0.6
source flow/scan_stitch.tcl

# Timing-driven placement
global_placement -timing_driven -density 0.6

# Spare cells
# They go in once the logic has its places, so that their sites follow the
# units, and the detailed placer below legalizes them with the rest.
source flow/spares.tcl
estimate_parasitics -placement

# Port buffers, electrical and setup repair
# Every port gets a buffer of its own, which sign-off asks for where a port
# meets logic. The margins leave room for what routing adds to the slews.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
read_sdc $sdc
repair_design_all_nets -slew_margin 15 -cap_margin 15
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_cell_usage
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $build/reports/2_place_setup.rpt
report_failing_paths -format tsv -max_count 200 -file $build/reports/2_place_failing.tsv

write_db $build/2_place.odb
write_def $build/2_place.def
