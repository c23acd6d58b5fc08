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
