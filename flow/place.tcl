# Placement stage: global placement, scan stitching, repair, detailed placement

set stage_input 1_floorplan
source flow/setup.tcl

# Input region of the 1.2 GHz grade and the one-lane derivative
# The input FIFO, the unpacker and the ring node are placed west of the macro
# row, beside their pins, so that the code stream reaches the accept logic
# without a chain of repeaters. In the derivative's lower outline the placer
# otherwise put them in the macro channels, and the library's write and read
# data then crossed the library row on M6, where 672 of 769 gcell edges went
# over the adjusted capacity (46 with the region). The region binds the
# global placement only.
# The detailed placer would also push every other cell out of it, the port
# buffers and repairs of these units among them, so it is removed before them.
# The region's edge packed cells against the first macro's corner, where the
# router left 17 shorts, so an incremental placement then spreads them again,
# and the unpacker's issue registers drift a little east towards their loads.
if {$revision in {final_1g2 final_1l}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macro_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]}
  }]]
  set input_region [odb::dbRegion_create $block input_region]
  $input_region setRegionType INCLUSIVE
  odb::dbBox_create $input_region [$core xMin] [$core yMin] [expr {$macro_west - [ord::microns_to_dbu 1.0]}] [$core yMax]
  set input_group [odb::dbGroup_create $input_region input_region]
  foreach inst [$block getInsts] {
    if {[regexp {^(u_input_fifo|u_unpacker|u_ring_node)\.} [$inst getName]]} {
      $input_group addInst $inst
    }
  }
  puts [format "Input region: %d cells west of x = %.3f um" [llength [$input_group getInsts]] \
    [ord::dbu_to_microns $macro_west]]
}

# First placement
# The chains are stitched by location, so the cells need a first place before
# stitching. That first pass ignores timing because its places are thrown away.
global_placement -density 0.6
source flow/scan_stitch.tcl

# Timing-driven placement
global_placement -timing_driven -density 0.6
if {[info exists input_region]} {
  odb::dbGroup_destroy $input_group
  odb::dbRegion_destroy $input_region
  global_placement -timing_driven -density 0.6 -incremental
}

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

# Ports that repair left bare
# Setup repair may take out the buffer of a port that drives the reset
# synchronizer, and sign-off asks for a buffer or inverter wherever a port
# meets logic, so such a port gets its buffer back. OpenROAD's timer gives
# no net for a port, so the database names it.
foreach port [all_inputs -no_clocks] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [get_nets [[$bterm getNet] getName]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 &&
      [regexp {^(BUF|INV)} [get_property [get_cells -of_objects $loads] ref_name]]} continue
  if {[llength $loads] == 0} continue
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_[get_full_name $port] -net_name port_[get_full_name $port]
  puts "Port [get_full_name $port]: buffer added after repair"
}

# The repairs of later stages may take such a buffer out as well, as the
# grade's clock tree stage did to ring_rst_n once the reset paths were timed
# through the synchronizers, so every port net is held from here on.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  lappend port_nets [get_nets [[$bterm getNet] getName]]
}
set_dont_touch $port_nets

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
report_class_slack $build/reports/2_place_classes.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $build/reports/2_place_setup.rpt
write_failing_paths $build/reports/2_place_failing.tsv 200

write_db $build/2_place.odb
write_def $build/2_place.def
