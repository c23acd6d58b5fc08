# Clock tree stage: designed distribution or the tree builder's tree, timing repair behind it

set stage_input 2_place
source flow/setup.tcl

set macro_lead 50.0
set clock_tree_style [flow_env FLOW_CLOCK_TREE builder]
set block [ord::get_db_block]

if {$clock_tree_style eq "designed"} {
  source flow/clock_plan.tcl
  source flow/clock_distribution.tcl

  # Sink map and tap plan
  set sinks [clock_sinks [[$block findBTerm clk] getNet]]
  set plan [tap_plan $block $sinks]
  write_sink_map $build/reports/3_cts_sink_map.rpt $block $sinks $plan
  puts [exec cat $build/reports/3_cts_sink_map.rpt]

  # Distribution in the middle of the band
  set core [$block getCoreArea]
  set band_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
  }]]
  set band_y [expr {([um [$core yMin]] + [um $band_top]) / 2}]
  set distribution [build_distribution $block $plan $sinks $band_y]
  detailed_placement

  # The hand-placed cells and the distribution's nets stay as built. The
  # trunk and distribution get double width and spacing.
  foreach cell [dict get $distribution cells] {
    set_dont_touch [get_cells [$cell getName]]
  }
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach net [dict get $distribution trunk_nets] {
    set_dont_touch [get_nets [$net getName]]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  route_clock_distribution [lmap net [dict get $distribution trunk_nets] {$net getName}]

  # Local trees
  # One build below the taps and the register gates, and ring_clk's tree in
  # the input region. Leaf clusters of up to 64 registers within 100 um keep
  # every tree two or three levels deep, so that few pads even out the
  # levels. Each tree comes out balanced in itself, and the branches are then
  # balanced against each other by pads.
  clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 64 \
    -sink_clustering_max_diameter 100 \
    {*}[clock_tree_options]
  set branch_pads [balance_branches [dict get $distribution taps] [dict get $distribution gates]]
  set macro_pads [balance_macro_branches [[$block findBTerm clk] getNet] [dict get $distribution branches] $macro_lead]

  # Resized cells may overlap their neighbours, so the hand-placed cells are
  # legalized with the rest, and stay dont_touch.
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  report_distribution $build/reports/3_cts_distribution.rpt $distribution
} else {
  # Tree builder's tree
  # From the west pin the tree builder runs a buffered route to the middle of
  # the core and balances the registers from there, gated branches included.
  # The macros are asked to be clocked 50 ps before the registers, so the
  # skew covers their 50 ps input hold instead of delay cells.
  set macro_clocks [get_pins -of_objects [macro_cells] -filter "name == clk"]
  set_clock_latency -$macro_lead $macro_clocks
  clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}[clock_tree_options -latency]
  unset_clock_latency $macro_clocks
}
report_cts -out_file $build/reports/3_cts_tree.rpt

# Port budgets behind the tree
set clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Timing repair
# Hold by class is reported before the hold repair, where it shows the tree
# rather than the repair.
repair_timing -setup -skip_last_gasp
report_class_slack $build/reports/3_cts_hold_classes_before_repair.rpt min FF
if {$clock_tree_style eq "designed"} {
  report_scan_crossings $build/reports/3_cts_scan_crossings.rpt $build/scan_chains.txt \
    [concat [dict get $distribution taps] [dict get $distribution gates]]
}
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
