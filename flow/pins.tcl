# Pins on the west and east edges, north to south in the order of the data flow

proc bus_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary -decreasing $bits]
  }
  return $names
}

# Pins go on M4 tracks, spread evenly between top and bottom.
proc place_column {x top bottom names} {
  set step [expr {($top - $bottom) / [llength $names]}]
  if {$step < 0.096} {
    error "[llength $names] pins do not fit between $bottom and $top um"
  }
  set y [expr {$top - $step / 2}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list $x $track] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

set pin_top [expr {$die_height - 2.0}]
set pin_bottom 2.0
set middle [expr {$die_height / 2}]

# West edge
# The core clock enters at mid-height, so the clock and test group is centred
# on clk and the wider interfaces share the space above and below it.
set ring_in [bus_ports {ring_in_valid ring_in_flit*}]
set code [bus_ports {code_tvalid code_tlast code_tready code_tdata*}]
set control [bus_ports {ring_clk ring_rst_n test_mode scan_en rst_n clk scan_in*}]
set fill [bus_ports {fill_valid fill_ready fill_addr* fill_data*}]

set control_step 1.0
set clock_index [lsearch -exact $control clk]
set control_top [expr {$middle + ($clock_index + 0.5) * $control_step}]
set control_bottom [expr {$control_top - [llength $control] * $control_step}]
set north_split [expr {$pin_top - ($pin_top - $control_top - 1.0) * [llength $ring_in] \
  / ([llength $ring_in] + [llength $code])}]

place_column 0 $pin_top $north_split $ring_in
place_column 0 $north_split [expr {$control_top + 1.0}] $code
place_column 0 $control_top $control_bottom $control
place_column 0 [expr {$control_bottom - 1.0}] $pin_bottom $fill

# East edge
set ring_out [bus_ports {ring_out_valid ring_out_flit*}]
set weights [bus_ports {wt_valid wt_last wt_ready wt_data*}]
set scan_out [bus_ports {scan_out*}]

set east_step [expr {($pin_top - $pin_bottom) / ([llength $ring_out] + [llength $weights] + [llength $scan_out])}]
set ring_split [expr {$pin_top - [llength $ring_out] * $east_step}]
set scan_split [expr {$pin_bottom + [llength $scan_out] * $east_step}]
place_column $die_width $pin_top $ring_split $ring_out
place_column $die_width $ring_split $scan_split $weights
place_column $die_width $scan_split $pin_bottom $scan_out

# Every port must have been placed by the lists above.
set missing [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $missing]} {
  error "ports without a place: $missing"
}
