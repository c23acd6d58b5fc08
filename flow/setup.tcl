# Session set-up sourced by every stage of the layout

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design utrera_cbd
set revision [flow_env FLOW_REVISION base]
set platform $::env(FLOW_HOME)/platforms/asap7
set build [flow_env FLOW_BUILD build/flow]
set netlist [flow_env FLOW_NETLIST build/synth/$design.v]
set sdc [flow_env FLOW_SDC constraints/${design}_func.sdc]
file mkdir $build $build/logs $build/reports

# Options and commands of the layout tool's own
# The hook file named by FLOW_HOOKS replaces the procedures below. Without it
# the flow keeps to OpenROAD's commands: the clock tree is built with
# OpenROAD's options alone, the distribution keeps the router's own choice of
# layers, and extraction, hold repair, the repair after routing and the list
# of failing paths take the forms written here.
proc clock_tree_options {args} {
  return {}
}
proc route_clock_distribution {nets} {
}

# Extraction rules
# OpenROAD takes the rules with each extraction, so they are only kept here.
proc use_extraction_rules {file} {
  set ::extraction_rules $file
}

# Extracted wires for the timer
# The SPEF goes to the timer and is then deleted.
proc extract_timing_parasitics {{rules ""}} {
  if {$rules eq ""} {
    set rules $::extraction_rules
  }
  extract_parasitics -ext_model_file $rules
  set spef [file join $::build extracted_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Hold repair options beyond the margin
proc hold_repair_options {} {
  return {}
}

# Repair on extracted wires after routing
# One round: setup and hold repair on the extracted wires, then the detailed
# placer legalizes the new and resized cells. Only the nets whose cells were
# added, resized or moved lose their wires, and the router routes them again.
proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc repair_extracted_timing {hold_margin} {
  extract_timing_parasitics
  set before [net_connections]
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  detailed_placement
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_connections] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "Repair after routing: $changed nets to route again"
  global_route -end_incremental
  detailed_route
}

# Failing setup ends, the worst first, as TSV in ps
proc write_failing_paths {file count} {
  set report [open $file w]
  puts $report "end\tscene\tslack"
  foreach scene {SS FF} {
    foreach end [find_timing_paths -path_delay max -scene $scene -group_path_count $count \
                   -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      puts $report [format "%s\t%s\t%.1f" [get_full_name [$end pin]] $scene [sta::time_sta_ui [$end slack]]]
    }
  }
  close $report
}

if {[flow_env FLOW_HOOKS ""] ne ""} {
  source $::env(FLOW_HOOKS)
}

# The views sessions read a corner and a layout of their own, so they take
# only the procedures above.
if {[info exists setup_procedures_only]} {
  return
}

set_thread_count [flow_env THREADS 8]

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x128}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Timing corners
# SS is the setup corner and FF the hold corner. The macros ship a typical view
# only, so both corners read it and the constraints derate it by 10%.
define_corners SS FF
foreach corner {SS FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Design
if {$stage_input eq "netlist"} {
  read_verilog $netlist
  link_design $design
} else {
  read_db $build/$stage_input.odb
}

# Constraints
# Behind the clock tree the port budgets count from the mean register arrival,
# which the constraints only compute once the tree is marked as built.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
read_sdc $sdc

# Wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the lower metals.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
# In the final revision, the 1.2 GHz grade and the one-lane derivative SLVT
# is kept for logic on failing cones, so repair may not swap a register or
# clock gate to it.
if {$revision in {final final_1g2 final_1l}} {
  set_dont_use {*DFF*_SL SDF*_SL ICG*_SL}
}
# The grade's clock gates keep to the cells without the DC suffix. Their
# setup at SS is 45 to 65 ps, where the DC cells' is 75 to 117 ps, and the
# page library's fill gate, which the tree builder places about 150 ps ahead
# of the registers, takes its enable from fill_valid with a 500 ps budget in
# the 833 ps cycle.
if {$revision eq "final_1g2"} {
  set_dont_use {ICG*DC_ASAP7*}
}

# Routing layers
# Signals stay on M2 to M7. M8 and M9 carry the supplies.
proc set_flow_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {$stage_input ne "netlist"} {
  set_flow_routing_layers
}

# Electrical repair of every net
# The mode ports are held by case analysis, which hides the slews on the
# scan_en tree from the repair although sign-off checks them. They are freed
# for the repair and the constraints are read again after it.
proc repair_design_all_nets {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  read_sdc $::sdc
}

proc macro_cells {} {
  set filter [join [lmap master $::macro_masters {string cat "ref_name == " $master}] " || "]
  get_cells -filter $filter *
}

# Clock arrival reports
# A register's clock arrival is taken midway between its early and late
# arrival at the setup corner, as the port budgets count it.
proc clock_arrival {clock pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc register_arrivals {clock} {
  set macros [lmap cell [macro_cells] {get_full_name $cell}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_full_name [$pin instance]] in $macros} continue
    set arrival [clock_arrival $clock $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Registers that launch to or capture from the given ports
proc port_registers {inputs outputs} {
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clock_pin] == 1} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_clock]} {
      lappend pins [get_full_name $pin]
    }
  }
  lsort -unique $pins
}

# Port registers and macros against the mean register arrival
proc report_clock_arrivals {} {
  foreach {clock inputs outputs} {
    clk {code_tdata* code_tvalid code_tlast fill_data* fill_addr* fill_valid wt_ready}
        {code_tready fill_ready wt_data* wt_valid wt_last}
    ring_clk {ring_in_valid ring_in_flit*} {ring_out_valid ring_out_flit*}
  } {
    set arrivals [register_arrivals $clock]
    set mean_arrival [mean [dict values $arrivals]]
    set worst 0.0
    set worst_pin none
    foreach pin [port_registers [get_ports $inputs] [get_ports $outputs]] {
      if {[dict exists $arrivals $pin] && abs([dict get $arrivals $pin] - $mean_arrival) > $worst} {
        set worst [expr {abs([dict get $arrivals $pin] - $mean_arrival)}]
        set worst_pin $pin
      }
    }
    puts [format "%s: %d registers, mean arrival %.1f ps, port registers within %.1f ps of it (%s)" \
      $clock [dict size $arrivals] $mean_arrival $worst $worst_pin]
    if {$clock eq "clk"} {
      foreach pin [get_pins -of_objects [macro_cells] -filter "name == clk"] {
        puts [format "%s clocked %.1f ps before the register mean" [get_full_name $pin] \
          [expr {$mean_arrival - [clock_arrival clk $pin]}]]
      }
    }
  }
}

# Worst setup slack at SS by class of path
# A class is named by its start or end points. The lane stages are told apart
# by the registers that capture them, and the failing endpoints are counted
# in each class.
proc macro_cells_of {master} {
  get_cells -filter "ref_name == $master" *
}

proc path_classes {} {
  set gather [macro_cells_of fakeram_256x128]
  set library [macro_cells_of fakeram7_256x256]
  set gather_inputs [get_pins -of_objects $gather -filter "direction == input && name != clk"]
  list \
    "code stream" [list -from [get_ports {code_tdata[*] code_tvalid code_tlast}]] \
    "page fill" [list -from [get_ports {fill_data[*] fill_addr[*] fill_valid}]] \
    "gather address and write" [list -to $gather_inputs] \
    "gather read" [list -from $gather] \
    "macro gate enable" [list -to [get_pins -quiet *.g_clock_gate.u_gate.u_icg/ENA]] \
    "copy" [list -from $library] \
    "lane scale" [list -to [get_cells -quiet {*u_datapath.*_scaled* *capture_scale*}]] \
    "lane add" [list -to [get_cells -quiet *u_datapath.*_added*]] \
    "lane normalize" [list -to [get_cells -quiet *u_datapath.*_normalized*]] \
    "lane round" [list -to [get_cells -quiet *u_datapath.weight*]] \
    "wt_ready enable" [list -from [get_ports wt_ready]] \
    "output" [list -to [get_ports {wt_data[*] wt_valid wt_last}]] \
    "core reset" [list -from [get_ports rst_n] -to [get_ports {code_tready fill_ready wt_valid}]] \
    "ring reset" [list -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]] \
    "whole block" {}
}

# Setup at SS by default, hold with "min FF"
proc report_class_slack {file {delay max} {scene SS}} {
  set report [open $file w]
  puts $report [format "%-26s %10s %9s  %s" class "slack_ps" failing "worst endpoint"]
  foreach {name selection} [path_classes] {
    if {[llength $selection] > 0 && [lindex $selection end] eq ""} {
      puts $report [format "%-26s %10s %9d  %s" $name "none" 0 "no such pin"]
      continue
    }
    # The next search frees these path ends, so the worst is read first.
    set worst [find_timing_paths {*}$selection -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
      puts $report [format "%-26s %10s %9d  %s" $name "none" 0 "no path"]
      continue
    }
    set path [lindex $worst 0]
    set slack [sta::time_sta_ui [$path slack]]
    set endpoint [get_full_name [$path pin]]
    set failing [find_timing_paths {*}$selection -path_delay $delay -scene $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    puts $report [format "%-26s %10.1f %9d  %s" $name $slack [llength $failing] $endpoint]
  }
  close $report
}
