# Hold repair cells in front of macro input pins, with their hold paths at FF

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL macro_hold_cells: $message"
  exit 1
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Buffers between a load pin and the first cell that is not a buffer, nearest
# the driver first. The driver is a pin, a port or empty.
proc buffer_chain {load} {
  set cells {}
  set driver ""
  while {1} {
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet -of_objects $net]
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer] || [llength $inputs] != 1} break
    set cells [linsert $cells 0 $cell]
    set load $inputs
  }
  list $driver $cells
}

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc clock_pin {cell} {
  lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0
}

set odb [setting MACRO_HOLD_ODB build/final/flow/7_eco.odb]
set spef [setting MACRO_HOLD_SPEF build/final/signoff/parasitics/FF.spef]
set sdc [setting MACRO_HOLD_SDC constraints/utrera_cbd_func.sdc]
set report_file [setting MACRO_HOLD_REPORT build/final/flow/macro_hold_cells.rpt]
set macro_masters {fakeram7_256x256 fakeram_256x128}
set started [clock milliseconds]

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach path [list $odb $spef $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

if {[catch {
  # FF corner
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour FF]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }

  # Layout
  # A DEF works as well, for a session that cannot read the database's schema.
  if {[file extension $odb] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
      read_lef $platform/lef/$master.lef
    }
    read_def $odb
  } else {
    read_db $odb
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
} message]} {
  fail "cannot load the design: $message"
}

if {[catch {
  # Macro input pins
  set macros [get_cells -quiet -filter [join [lmap master $macro_masters {string cat "ref_name == " $master}] " || "] *]
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && name != clk"]
  if {[llength $macro_inputs] == 0} {
    fail "no macro input pins in $odb"
  }

  # Parasitics of every net into a macro
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    dict set unannotated [string trim $name] 1
  }
  foreach pin $macro_inputs {
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        fail "[get_full_name $net] into [get_full_name $pin] has no parasitics in $spef"
      }
    }
  }

  # Register clock mean, as the clock skew report counts it
  set register_arrivals {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    lappend register_arrivals [mid_arrival $pin]
  }
  if {[llength $register_arrivals] == 0} {
    fail "no register is clocked by clk"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]

  # Chains with hold repair cells
  # The repair names its cells hold<N>. Buffers of other origin in the same
  # chain are listed with them.
  set buffered 0
  set rows {}
  set hold_cell_count 0
  foreach pin $macro_inputs {
    lassign [buffer_chain $pin] driver cells
    if {[llength $cells] == 0} continue
    incr buffered
    set hold_cells {}
    foreach cell $cells {
      if {[string match hold* [get_full_name $cell]]} {
        lappend hold_cells $cell
      }
    }
    if {[llength $hold_cells] == 0} continue
    incr hold_cell_count [llength $hold_cells]
    lappend rows [list $pin $driver $cells [llength $hold_cells]]
  }

  set report [open $report_file w]
  puts $report "Hold repair cells on macro inputs at FF"
  puts $report "layout $odb, parasitics $spef, constraints $sdc"
  puts $report [format "%d input pins of %d macros, %d driven through buffers, %d through %d hold repair cells" \
    [llength $macro_inputs] [llength $macros] $buffered [llength $rows] $hold_cell_count]
  puts $report [format "register clock mean at FF %.1f ps over %d registers" $register_mean [llength $register_arrivals]]
  puts $report ""

  # Chains
  puts $report "Chains, driver first (* hold repair cell)"
  foreach row $rows {
    lassign $row pin driver cells
    set names [lmap cell $cells {
      string cat [expr {[string match hold* [get_full_name $cell]] ? "*" : ""}] \
        [get_full_name $cell] " (" [get_property $cell ref_name] ")"
    }]
    puts $report "  [get_full_name $pin]"
    puts $report "    from [get_full_name $driver] through [join $names {, }]"
  }
  puts $report ""

  # Hold paths
  # Without the chain, its delay from the first buffer input to the macro pin is
  # taken off the slack and the driver's wire to that input is kept. The lead is
  # the launch clock (early) less the macro clock (late) after reconvergence
  # pessimism. Offsets from the register mean are midway arrivals, as in the
  # clock skew report.
  set header [format "%-62s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s" \
    pin launch macro gate_in lead data chain hold uncert slack without reg_mean mac_mean]
  puts $report "Hold paths at FF (ps)"
  puts $report $header
  set texts {}
  set worst_without ""
  foreach row $rows {
    lassign $row pin driver cells
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts $report [format "%-62s no hold check" [get_full_name $pin]]
      continue
    }
    set slack [ps [$path_end slack]]
    set arrival [ps [$path_end data_arrival_time]]
    set hold [ps [$path_end margin]]
    set macro_clock [ps [$path_end target_clk_delay]]

    # Launch register, the first clock pin back from the macro
    set launch_pin ""
    foreach path_pin [[$path_end path] pins] {
      if {[get_property $path_pin is_clock]} {
        set launch_pin $path_pin
        break
      }
      set start_pin $path_pin
    }
    if {$launch_pin eq "" && ![get_property $start_pin is_port]} {
      set launch_pin [clock_pin [get_cells -of_objects $start_pin]]
    }
    if {$launch_pin eq ""} {
      set launch NaN
      set register_offset NaN
    } else {
      set launch [get_property $launch_pin arrival_min_rise]
      set register_offset [expr {$register_mean - [mid_arrival $launch_pin]}]
    }

    # The report is taken once the path is read, since it redoes the search that
    # the path belongs to. It goes through a file because OpenROAD does not let
    # a variable catch it.
    set path_file $report_file.path
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {input_pins slew cap} -digits 3 \
      > $path_file
    set channel [open $path_file]
    set text [read $channel]
    close $channel
    file delete $path_file
    lappend texts $text

    # Uncertainty and pessimism are read off the report, which both timers
    # print alike.
    set uncertainty 0.0
    set crpr 0.0
    regexp -line {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty$} $text -> uncertainty
    regexp -line {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism$} $text -> crpr

    # Chain delay on the edge that the path takes
    set edge [expr {abs([get_property $pin arrival_min_rise] - $arrival) < 0.01 ? "rise" : "fall"}]
    set chain_input [get_pins -of_objects [lindex $cells 0] -filter "direction == input"]
    set chain_start [get_property $chain_input arrival_min_$edge]
    set chain [expr {$arrival - $chain_start}]

    # Macro clock and its gate, behind any buffers that the tree builder put
    # between them. An ungated macro's clock leads back to the port, and has
    # no gate.
    set macro_clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == clk"]
    set gate_driver [lindex [buffer_chain $macro_clock_pin] 0]
    set gate_pin ""
    if {$gate_driver ne "" && ![get_property $gate_driver is_port]} {
      set gate_pin [clock_pin [get_cells -of_objects $gate_driver]]
    }
    set gate_in NaN
    if {$gate_pin ne ""} {
      set gate_in [get_property $gate_pin arrival_max_rise]
    }
    set macro_offset [expr {$register_mean - [mid_arrival $macro_clock_pin]}]

    set lead NaN
    set data NaN
    if {$launch ne "NaN"} {
      set lead [expr {$launch - ($macro_clock + $crpr)}]
      set data [expr {$chain_start - $launch}]
    }
    set without [expr {$slack - $chain}]
    if {$worst_without eq "" || $without < $worst_without} {
      set worst_without $without
    }
    set figures {}
    foreach value [list $launch $macro_clock $gate_in $lead $data $chain $hold $uncertainty $slack $without \
                     $register_offset $macro_offset] width {7 7 7 7 7 7 7 7 7 7 8 8} {
      if {$value eq "NaN"} {
        lappend figures [format "%${width}s" -]
      } else {
        lappend figures [format "%${width}.1f" $value]
      }
    }
    puts $report [format "%-62s %s" [get_full_name $pin] [join $figures " "]]
  }
  puts $report ""
  puts $report "launch: launch register clock (early), macro: macro clock (late), gate_in: clock at the input of"
  puts $report "the cell that drives the macro clock (late), lead: launch - macro - reconvergence pessimism,"
  puts $report "data: launch clock to the chain, chain: chain to the macro pin, without: slack - chain,"
  puts $report "reg_mean and mac_mean: how far the launch register and the macro clock are ahead of the register mean"
  puts $report ""

  # Every macro's clock and worst input hold slack, for comparison
  puts $report "Macro clocks and input hold slack at FF (ps)"
  puts $report [format "%-62s %8s %8s %8s %8s %s" macro clock mac_mean slack holds "worst pin"]
  foreach macro $macros {
    set clock_pin_of_macro [get_pins -of_objects $macro -filter "name == clk"]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set worst [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
    set worst_slack -
    set worst_pin -
    if {$worst ne ""} {
      set worst_slack [format %.1f [ps [$worst slack]]]
      set worst_pin [get_full_name [$worst pin]]
    }
    set holds 0
    foreach row $rows {
      if {[get_full_name [get_cells -of_objects [lindex $row 0]]] eq [get_full_name $macro]} {
        incr holds [lindex $row 3]
      }
    }
    puts $report [format "%-62s %8.1f %8.1f %8s %8d %s" [get_full_name $macro] \
      [get_property $clock_pin_of_macro arrival_max_rise] [expr {$register_mean - [mid_arrival $clock_pin_of_macro]}] \
      $worst_slack $holds $worst_pin]
  }
  puts $report ""

  foreach text $texts {
    puts $report $text
  }
  close $report
} message]} {
  fail "analysis stopped: $message"
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {[llength $rows] == 0} {
  puts [format "macro_hold_cells: no hold repair cells on %d macro input pins (%.1f s), see %s" \
    [llength $macro_inputs] $seconds $report_file]
} else {
  puts [format "macro_hold_cells: %d hold repair cells on %d of %d macro input pins, worst slack without them %.1f ps at FF (%.1f s), see %s" \
    $hold_cell_count [llength $rows] [llength $macro_inputs] $worst_without $seconds $report_file]
}
