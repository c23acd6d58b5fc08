# Options and commands of the layout tool's own, sourced by flow/setup.tcl

# The tree's skew is bounded, or the builder spends it on timing. With
# -latency, latencies set on register and macro clock pins are built into
# the tree as skew and then removed.
proc clock_tree_options {args} {
  set options {-max_skew 20}
  if {"-latency" in $args} {
    lappend options -latency_as_skew
  }
  return $options
}

# The trunk and the distribution run east-west on M6 and drop on M5.
proc route_clock_distribution {nets} {
  set_net_routing -layers M5-M6 $nets
}

# Extraction rules
# Named once, they also calibrate the wire estimates and serve every later
# extraction and the repair on extracted wires.
proc use_extraction_rules {file} {
  set ::extraction_rules $file
  set_extraction_rules_file $file
}

# Extracted wires go to the timer directly, without a SPEF.
proc extract_timing_parasitics {{rules ""}} {
  if {$rules eq ""} {
    extract_parasitics -for_timing
  } else {
    extract_parasitics -ext_model_file $rules -for_timing
  }
}

# Hold repair pads only the ends that miss the margin.
proc hold_repair_options {} {
  return {-hold_missed_only}
}

# Repair on extracted wires after routing
# Each round repairs, routes the changed nets again and extracts anew, and a
# round that makes timing worse is undone.
proc repair_extracted_timing {hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -hold_args [hold_repair_options]
}

# Failing paths by register with the delay split into logic, buffers and wire
proc write_failing_paths {file count} {
  report_failing_paths -format tsv -max_count $count -file $file
}
