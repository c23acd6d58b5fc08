# Floorplan stage: outline, macro row, rows and taps, pins, power grid, scan swap

set stage_input netlist
source flow/setup.tcl

# Scan twin of a flip-flop master, or an empty string
# DFFHQNx<n> becomes SDFHx<n> of the same flavour, with the same D, CLK and QN.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# Macros
# Library macros are found by page, gather macros by half, codebook and lane.
# Four library macros serve every configuration, and the gather row has one
# facing pair for each codebook of each lane, so its size gives the lane count.
set library_name {u_page_library.g_page\[(\d)\]}
set gather_name {u_gather_buffer.g_half\[(\d)\].g_codebook\[(\d)\].g_lane\[(\d)\]}

proc macro_pairs {} {
  set library {}
  set gather {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    switch [[$inst getMaster] getName] {
      fakeram7_256x256 {
        if {![regexp $::library_name $name -> page]} {
          error "library macro $name does not match $::library_name"
        }
        lappend library [list $page $inst]
      }
      fakeram_256x128 {
        if {![regexp $::gather_name $name -> half codebook lane]} {
          error "gather macro $name does not match $::gather_name"
        }
        lappend gather [list "$lane$codebook$half" $inst]
      }
    }
  }
  set lanes [expr {[llength $gather] / 4}]
  if {[llength $library] != 4 || $lanes < 1 || [llength $gather] != 4 * $lanes} {
    error "expected 4 library macros and 4 gather macros a lane, found [llength $library] and [llength $gather]"
  }
  set row {}
  foreach entry [concat [lsort -index 0 $library] [lsort -index 0 $gather]] {
    lappend row [lindex $entry 1]
  }
  return $row
}

set macro_row [macro_pairs]
set lanes [expr {([llength $macro_row] - 4) / 4}]

# Areas of the scan-inserted netlist
# The scan swap below turns every flop into its scan twin, so each flop is
# counted at its twin's area. Macros count at their full size.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Outline
# The core holds the scan-inserted netlist at 51% utilization as a 4:1 strip.
# The height is rounded to 2.16 um, the common step of the rows (0.27 um) and
# the macros' M4 pin tracks (0.048 um), so that the macro row sits flush with
# the north edge with its pins on track. The width follows from the area and
# is rounded to 0.432 um, a whole number of sites and of the M3 to M5 track
# pitches, which keeps the east pins on the die's edge.
# An outline is fixed at its configuration's RTL freeze and kept from then on,
# so the frozen core of a lane count stands in for the formula.
source flow/outlines.tcl
set utilization 0.51
set aspect 4.0
set row_step 2.16
set site_width 0.054
set width_step 0.432

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_step * round(sqrt($core_area / $aspect) / $row_step)}]
set core_width [expr {$width_step * round($core_area / $core_height / $width_step)}]
puts [format "Scan-inserted netlist: %.1f um2 of cells and %.1f um2 of macros give a core of %.3f x %.3f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {[dict exists $frozen_cores $lanes]} {
  lassign [dict get $frozen_cores $lanes] core_width core_height
  puts [format "Frozen core of %d lanes: %.3f x %.3f um" $lanes $core_width $core_height]
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_flow_routing_layers

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2), die aspect %.2f, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {$die_width / $die_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro row
# The macros stand upright along the north edge, west to east: the library row,
# then the gather row. Each facing pair is a mirrored macro with its pins east,
# a pin channel, and an upright macro with its pins west. Neighbouring pairs
# abut back to back.
set input_region 30.0
set halo 1.0
set channel [expr {14.0 + 2 * $halo}]
set macro_x [expr {$site_width * round(($core_left + $input_region) / $site_width)}]

foreach {west east} $macro_row {
  foreach inst [list $west $east] orient {MY R0} {
    set master [$inst getMaster]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $macro_x] \
      [ord::microns_to_dbu [expr {$core_top - [ord::dbu_to_microns [$master getHeight]]}]]
    $inst setPlacementStatus FIRM
    set macro_x [expr {$macro_x + [ord::dbu_to_microns [$master getWidth]]}]
    if {$orient eq "MY"} {
      set macro_x [expr {$macro_x + $channel}]
    }
  }
}
set lane_region [expr {$core_right - $macro_x}]
puts [format "Macro row ends at x = %.3f um, leaving %.1f um for the lanes" $macro_x $lane_region]

# Rows and taps
# The halo keeps rows 1 um clear of every macro, so a 16 um pin channel still
# holds 14 um rows, which get taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Pins and power grid
source flow/pins.tcl
source flow/pdn.tcl

# Scan swap
source flow/scan_swap.tcl

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
