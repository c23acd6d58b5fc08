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
estimate_parasitics -placement

# Electrical and setup repair
# scan_en is tied by case analysis in the functional constraints, and only
# -case_ports gives it a buffer tree.
repair_design -case_ports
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
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $build/reports/2_place_setup.rpt
report_failing_paths -format tsv -max_count 200 -file $build/reports/2_place_failing.tsv

write_db $build/2_place.odb
write_def $build/2_place.def
