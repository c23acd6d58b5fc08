# Clock distribution plan: sink map along x, taps and their regions, macro branches

# Geometry
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Sinks of the core clock
# Every load of the clk net is a register, a clock gate or a macro clock pin.
# A gate whose output reaches a macro is that macro's gate; the others are
# register gates, and their registers are counted where they sit.
proc clock_sinks {clock_net} {
  set registers {}
  set gates {}
  set macro_gates {}
  set macro_pins {}
  set gated_registers {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $iterm
      continue
    }
    set output [output_iterm $inst]
    set gated_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$gated_net eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
      continue
    }
    set loads [lmap load [$gated_net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lappend macro_gates $iterm
      lappend macro_pins [lindex $loads 0]
    } else {
      lappend gates $iterm
      lappend gated_registers {*}$loads
    }
  }
  dict create registers $registers gates $gates gated_registers $gated_registers \
    macro_gates $macro_gates macro_pins $macro_pins
}

# Where a sink falls in the tap plan: a register where it sits, a register
# gate at the centre of its registers, since its tree serves them there
proc sink_x {iterm} {
  set inst [$iterm getInst]
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"
      || ![string match ICG* [[$inst getMaster] getName]]} {
    return [lindex [iterm_centre $iterm] 0]
  }
  set xs [lmap load [[$output getNet] getITerms] {
    expr {[$load isOutputSignal] ? [continue] : [lindex [iterm_centre $load] 0]}
  }]
  expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}

# Regions of the data flow along x
# The input region ends at the first macro. The macro row is cut where two
# facing pairs meet, which is where a macro's pins face away from the next
# macro's, and the lanes and output follow the last macro.
proc flow_boundaries {block} {
  set edges {}
  set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box xMax]] [$inst getOrient]
  }]]
  lappend edges [lindex $macros 0 0]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    lassign [lindex $macros [expr {$index - 1}]] west_previous east_previous orient_previous
    lassign [lindex $macros $index] west east orient
    # Back-to-back macros abut: the earlier faces west (mirrored), the later east.
    if {abs($west - $east_previous) < 0.01 && $orient_previous eq "R0" && $orient eq "MY"} {
      lappend edges $west
    }
  }
  lappend edges [lindex $macros end 1]
  return $edges
}

# Tap plan
# Taps sit about one per 60 um of the span that holds registers and gates,
# rounded up to a power of two so that the distribution is a balanced binary
# tree. Each boundary between two taps' regions moves to the nearest region
# boundary of the data flow within half a tap pitch.
proc tap_plan {block sinks {pitch 60.0}} {
  set xs {}
  foreach iterm [concat [dict get $sinks registers] [dict get $sinks gates] [dict get $sinks gated_registers]] {
    lappend xs [lindex [iterm_centre $iterm] 0]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set count 1
  while {($east - $west) / $count > $pitch} {
    set count [expr {$count * 2}]
  }
  set spacing [expr {($east - $west) / $count}]
  set taps [lmap index [lsearch -all [lrepeat $count 0] 0] {expr {$west + ($index + 0.5) * $spacing}}]

  set candidates [flow_boundaries $block]
  set boundaries {}
  for {set index 1} {$index < $count} {incr index} {
    set midpoint [expr {$west + $index * $spacing}]
    set best $midpoint
    set distance [expr {$spacing / 2}]
    foreach edge $candidates {
      if {abs($edge - $midpoint) <= $distance && $edge ni $boundaries} {
        set best $edge
        set distance [expr {abs($edge - $midpoint)}]
      }
    }
    lappend boundaries $best
  }
  dict create west $west east $east spacing $spacing taps $taps boundaries $boundaries
}

proc tap_of {plan x} {
  set index 0
  foreach boundary [dict get $plan boundaries] {
    if {$x < $boundary} {
      return $index
    }
    incr index
  }
  return $index
}

# Sink map
# Registers (gated ones where they sit), register gates and macro clock pins
# in 20 um bins, with the tap that each bin's registers fall under.
proc write_sink_map {file block sinks plan {bin 20.0}} {
  set core [$block getCoreArea]
  set bins [expr {int(ceil([um [$core xMax]] / $bin))}]
  foreach kind {registers gates macro_pins} {
    set count($kind) [lrepeat $bins 0]
  }
  foreach kind {registers gated_registers gates macro_pins} {
    set key [expr {$kind eq "gated_registers" ? "registers" : $kind}]
    foreach iterm [dict get $sinks $kind] {
      set index [expr {min($bins - 1, int([lindex [iterm_centre $iterm] 0] / $bin))}]
      lset count($key) $index [expr {[lindex $count($key) $index] + 1}]
    }
  }
  set report [open $file w]
  puts $report [format "%-12s %9s %6s %11s %4s" "x (um)" registers gates "macro pins" tap]
  for {set index 0} {$index < $bins} {incr index} {
    set low [expr {$index * $bin}]
    puts $report [format "%5.0f-%-6.0f %9d %6d %11d %4d" $low [expr {$low + $bin}] \
      [lindex $count(registers) $index] [lindex $count(gates) $index] [lindex $count(macro_pins) $index] \
      [tap_of $plan [expr {$low + $bin / 2}]]]
  }
  puts $report ""
  puts $report [format "sinks from x = %.1f to %.1f um, %d taps %.1f um apart" \
    [dict get $plan west] [dict get $plan east] [llength [dict get $plan taps]] [dict get $plan spacing]]
  puts $report "tap positions (um): [lmap x [dict get $plan taps] {format %.1f $x}]"
  puts $report "region boundaries (um): [lmap x [dict get $plan boundaries] {format %.1f $x}]"
  puts $report "data flow boundaries (um): [lmap x [flow_boundaries $block] {format %.1f $x}]"
  close $report
}
