# Worst slack by class of path on a saved stage, run by make class-slack: CLASS_STAGE (2_place to 7_eco),
# CLASS_REPORT, optional CLASS_SPEF, and CLASS_HOLD=1 for hold at FF, with CLASS_SPEF then naming the FF parasitics

set stage_input $::env(CLASS_STAGE)
if {$stage_input ne "2_place"} {
  set clock_tree_built 1
}
source flow/setup.tcl

# Sign-off's extracted wires where CLASS_SPEF names them, else the flow's
set hold [expr {[info exists ::env(CLASS_HOLD)] && $::env(CLASS_HOLD) eq "1"}]
set corner [expr {$hold ? "FF" : "SS"}]
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef -corner $corner $::env(CLASS_SPEF)
} else {
  switch -glob $stage_input {
    2_place - 3_cts { estimate_parasitics -placement }
    4_grt {
      read_guides $build/4_grt.guide
      estimate_parasitics -global_routing
    }
    default {
      use_extraction_rules $platform/rcx_patterns.rules
      extract_timing_parasitics
    }
  }
}
if {$hold} {
  report_class_slack $::env(CLASS_REPORT) min FF
} else {
  report_class_slack $::env(CLASS_REPORT)
}
puts [read [open $::env(CLASS_REPORT)]]
