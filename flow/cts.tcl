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
# Behind a macro clock gate the lead is asked at the macro pin, and the tree
# builder, which balances gated branches, places the gate's clock input
# earlier by the gate's delay.
set macro_lead 50.0
set macro_clocks [get_pins -of_objects [macro_cells] -filter "name == clk"]
set_clock_latency -$macro_lead $macro_clocks

# Root at mid-strip
# With CTS_ROOT at mid the root buffer is placed at mid-strip, at the mean
# height of the registers, and the port's wire reaches it unloaded, as the
# first clock plan drew it. The tree is then built below that buffer.
set tree_nets {}
if {[flow_env CTS_ROOT west] eq "mid"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set heights {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend heights [[$inst getBBox] yMin]
    }
  }
  set root_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set root_y [ord::dbu_to_microns [expr {round([mean $heights])}]]
  insert_buffer -net [get_nets clk] -buffer_cell BUFx16f_ASAP7_75t_L -location [list $root_x $root_y] \
    -buffer_name clk_root -net_name clk_root
  set root_net [get_full_name [get_nets -of_objects [get_pins clk_root*/Y]]]
  puts [format "Core clock root at mid-strip (%.1f, %.1f) um, driving %s" $root_x $root_y $root_net]
  # A net behind a clock gate gets a tree only when it is listed too.
  set gated_nets [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == GCLK"] {
    get_full_name [get_nets -of_objects $pin]
  }]
  set tree_nets [list -clk_nets [concat $root_net ring_clk $gated_nets]]
}

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 \
  -latency_as_skew \
  {*}$tree_nets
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
