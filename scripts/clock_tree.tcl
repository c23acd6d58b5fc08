# Structure of the core clock tree on a saved stage: CLOCK_STAGE (3_cts to 7_eco) and CLOCK_REPORT

set stage_input $::env(CLOCK_STAGE)
set clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  format "(%.1f, %.1f)" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk from the port
# Each clock buffer and gate gets its level, counted in buffers and gates from
# the port, and each register its leaf level.
set level_of [dict create]
set leaf_levels [dict create]
set gates {}
set front [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        dict set level_of [$inst getName] [expr {$level + 1}]
        if {$level < 3} {
          puts $report [format "level %d  %-24s %-22s at %s, %d loads" [expr {$level + 1}] [$inst getName] $master \
            [location $inst] [expr {[llength [[output_net $inst] getITerms]] - 1}]]
        }
        if {[string match ICG* $master]} { lappend gates $inst }
        lappend next [list [output_net $inst] [expr {$level + 1}]]
      } elseif {![[$inst getMaster] isBlock]} {
        dict set leaf_levels [$inst getName] $level
      }
    }
  }
  set front $next
}

# Leaf depth of free and gated registers
set free_levels [dict create]
foreach {name level} $leaf_levels {
  dict incr free_levels $level
}
puts $report "register leaves by level: [lsort -integer -stride 2 -index 0 $free_levels]"

# Lane stage clock gates
# A gate's distance to the centre of its registers, and the level of those
# registers against the level of the free registers.
foreach gate $gates {
  if {![string match *u_lane.u_*_gate* [$gate getName]]} continue
  set xs {}
  set ys {}
  set levels {}
  foreach iterm [[output_net $gate] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $xs]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set box [$gate getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  puts $report [format "gate %-36s level %d, %d loads, %.1f um from their centre" [$gate getName] \
    [dict get $level_of [$gate getName]] $count [ord::dbu_to_microns $distance]]
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
