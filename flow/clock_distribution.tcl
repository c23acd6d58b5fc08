# Designed clock distribution: root, trunk, balanced distribution, taps and macro branches

# Cells of the distribution
# The trunk and the first split drive the longest wires and get the largest
# buffer. Taps are sized by the count of registers in their regions. The
# trunk gets a repeater only beyond 300 um, since each repeater costs more
# than the wire it shortens.
set root_cell BUFx24_ASAP7_75t_L
set trunk_cell BUFx24_ASAP7_75t_L
set distribution_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tap_cells {32 BUFx8_ASAP7_75t_L 256 BUFx12f_ASAP7_75t_L 100000 BUFx16f_ASAP7_75t_L}
set macro_branch_cell BUFx8_ASAP7_75t_L
set pad_cell BUFx12f_ASAP7_75t_L
set trunk_spacing 300.0

# A hand-placed clock cell, snapped to a site of the row it falls in and
# moved east past the clock cells placed before it. A locked cell stays
# there, and legalization moves the logic around it.
set clock_cell_spans {}

proc fixed_cell_spans {block} {
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box xMin] [$box xMax]]
  }
  return $spans
}

proc place_clock_cell {name master x y {status LOCKED}} {
  set block [ord::get_db_block]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::microns_to_dbu $y] >= [$box yMin] && [ord::microns_to_dbu $y] < [$box yMax]} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    error "no row at y = $y um for $name"
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set x_dbu [expr {[$box xMin] + round(([ord::microns_to_dbu $x] - [$box xMin]) / double($site)) * $site}]
  if {$status eq "LOCKED"} {
    if {![info exists ::fixed_spans_read]} {
      set ::clock_cell_spans [concat $::clock_cell_spans [fixed_cell_spans $block]]
      set ::fixed_spans_read 1
    }
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $::clock_cell_spans {
        lassign $span row_y low high
        if {$row_y == [$box yMin] && $x_dbu < $high && $x_dbu + $width > $low} {
          set x_dbu [expr {$high + $site}]
          set moved 1
        }
      }
    }
    lappend ::clock_cell_spans [list [$box yMin] $x_dbu [expr {$x_dbu + $width}]]
  }
  make_instance $name $master
  place_inst -name $name -location [list [um $x_dbu] [um [$box yMin]]] -orientation [$row_found getOrient] \
    -status $status
  return [$block findInst $name]
}

proc tap_cell {plan sinks index} {
  set count 0
  foreach iterm [dict get $sinks registers] {
    if {[tap_of $plan [sink_x $iterm]] == $index} {
      incr count
    }
  }
  foreach {limit master} $::tap_cells {
    if {$count <= $limit} {
      return $master
    }
  }
}

proc drive {driver net_name loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

# Distribution
# The root buffer sits beside the clk pin and drives the trunk down to the
# band and east along it, with repeaters at a fixed spacing, to the midpoint
# of the taps. From there a binary tree reaches the taps, each level's
# buffers at the centre of the taps they serve, so that every tap sees the
# same cells and the same wire.
proc build_distribution {block plan sinks band_y} {
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_x [um [$core xMin]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set taps [dict get $plan taps]
  set centre [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
  set cells {}
  set nets {}

  # Root and trunk
  set root [place_clock_cell clock_root $::root_cell [expr {$pin_x + 1.0}] $pin_y]
  [$root findITerm A] connect $port_net
  lappend cells $root
  set length [expr {($pin_y - $band_y) + ($centre - $pin_x - 1.0)}]
  set repeaters [expr {max(0, int(ceil($length / $::trunk_spacing)) - 1)}]
  set driver $root
  for {set index 1} {$index <= $repeaters} {incr index} {
    set distance [expr {$length * $index / ($repeaters + 1)}]
    if {$distance <= $pin_y - $band_y} {
      set point [list [expr {$pin_x + 1.0}] [expr {$pin_y - $distance}]]
    } else {
      set point [list [expr {$pin_x + 1.0 + $distance - ($pin_y - $band_y)}] $band_y]
    }
    set repeater [place_clock_cell clock_trunk_$index $::trunk_cell {*}$point]
    lappend nets [drive $driver [$driver getName]_out [list [$repeater findITerm A]]]
    lappend cells $repeater
    set driver $repeater
  }

  # Distribution levels down to the taps
  set levels [expr {int(round(log([llength $taps]) / log(2)))}]
  set trunk_end $driver
  set point_cell [place_clock_cell clock_distribution_0_0 [lindex $::distribution_cells 0] $centre $band_y]
  lappend nets [drive $driver [$driver getName]_out [list [$point_cell findITerm A]]]
  lappend cells $point_cell
  set level_cells [dict create 0 [list $point_cell]]
  for {set level 1} {$level <= $levels} {incr level} {
    set group [expr {[llength $taps] >> $level}]
    set row {}
    for {set index 0} {$index < (1 << $level)} {incr index} {
      set members [lrange $taps [expr {$index * $group}] [expr {($index + 1) * $group - 1}]]
      set x [expr {([lindex $members 0] + [lindex $members end]) / 2}]
      if {$level == $levels} {
        lappend row [place_clock_cell clock_tap_$index [tap_cell $plan $sinks $index] $x $band_y]
      } else {
        set master [lindex $::distribution_cells [expr {min($level, [llength $::distribution_cells] - 1)}]]
        lappend row [place_clock_cell clock_distribution_${level}_$index $master $x $band_y]
      }
    }
    set parents [dict get $level_cells [expr {$level - 1}]]
    foreach parent $parents index [lsearch -all $parents *] {
      set children [lrange $row [expr {2 * $index}] [expr {2 * $index + 1}]]
      lappend nets [drive $parent [$parent getName]_out [lmap child $children {$child findITerm A}]]
    }
    dict set level_cells $level $row
    lappend cells {*}$row
  }

  # Feeders
  # A register gate's tree is a level deeper and slower than a tap's, and a
  # macro must lead the registers by its gate and the macro lead, so both
  # leave the distribution early, through feeders beside the distribution
  # cells two levels above the taps, fed by their parents. Every cell of a
  # level then drives the same loads.
  proc add_feeders {kind level level_cells band_y} {
    set feeders {}
    set master [lindex $::distribution_cells [expr {max(0, min($level + 1, [llength $::distribution_cells] - 1))}]]
    # A feeder beside each child of a cell of the level, fed by that cell,
    # and one for each half where the level has a single child
    set children [dict get $level_cells [expr {$level + 1}]]
    if {[llength $children] == 1} {
      set children [lrepeat 2 [lindex $children 0]]
    }
    foreach child $children index [lsearch -all $children *] {
      set cell [lindex [dict get $level_cells $level] [expr {$index / 2}]]
      lassign [inst_centre $child] x
      set feeder [place_clock_cell clock_${kind}_feeder_$index $master $x $band_y]
      [$feeder findITerm A] connect [[$cell findITerm Y] getNet]
      lappend feeders $feeder
    }
    return $feeders
  }
  dict set level_cells -1 [list $trunk_end]
  set gate_level [expr {max(-1, $levels - 3)}]
  set macro_level [expr {max(-1, $levels - 3)}]
  set gate_feeders [add_feeders gate $gate_level $level_cells $band_y]
  set macro_feeders [add_feeders macro $macro_level $level_cells $band_y]
  lappend cells {*}$gate_feeders {*}$macro_feeders

  # Registers to their taps, register gates to their feeders
  set tap_cells [dict get $level_cells $levels]
  set tap_loads [lrepeat [llength $tap_cells] {}]
  foreach iterm [dict get $sinks registers] {
    set index [tap_of $plan [sink_x $iterm]]
    lset tap_loads $index [concat [lindex $tap_loads $index] [list $iterm]]
  }
  set tap_nets {}
  set used_taps {}
  foreach tap $tap_cells loads $tap_loads {
    if {![llength $loads]} {
      puts "Tap [$tap getName]: no registers in its region, removed"
      odb::dbInst_destroy $tap
      continue
    }
    lappend tap_nets [drive $tap [$tap getName]_out $loads]
    lappend used_taps $tap
  }
  set gate_loads [lrepeat [llength $gate_feeders] {}]
  set group [expr {[llength $taps] / [llength $gate_feeders]}]
  foreach iterm [dict get $sinks gates] {
    set index [expr {[tap_of $plan [sink_x $iterm]] / $group}]
    lset gate_loads $index [concat [lindex $gate_loads $index] [list $iterm]]
  }
  foreach feeder $gate_feeders loads $gate_loads {
    lappend nets [drive $feeder [$feeder getName]_out $loads]
  }

  # Macro branches
  # Each macro gate, or macro clock pin where there is no gate, gets a buffer
  # of its own in the band under it, fed by the macro feeder of its half.
  set branch_nets {}
  set branches {}
  set macro_loads [lrepeat [llength $macro_feeders] {}]
  set index 0
  foreach iterm [concat [dict get $sinks macro_gates] [expr {[llength [dict get $sinks macro_gates]] ? {} : [dict get $sinks macro_pins]}]] {
    lassign [iterm_centre $iterm] x y
    set branch [place_clock_cell clock_macro_$index $::macro_branch_cell $x $band_y]
    lappend cells $branch
    lappend branches $branch
    lappend branch_nets [drive $branch clock_macro_${index}_out [list $iterm]]
    set feeder [expr {min([llength $macro_feeders] - 1, [tap_of $plan $x] / ([llength $taps] / [llength $macro_feeders]))}]
    lset macro_loads $feeder [concat [lindex $macro_loads $feeder] [list [$branch findITerm A]]]
    incr index
  }
  foreach feeder $macro_feeders loads $macro_loads {
    lappend nets [drive $feeder [$feeder getName]_out $loads]
  }

  global_connect
  set cells [lmap cell $cells {expr {$cell in $tap_cells && $cell ni $used_taps ? [continue] : $cell}}]
  dict create cells $cells trunk_nets $nets taps $used_taps tap_nets $tap_nets branches $branches \
    branch_nets $branch_nets gates [lmap iterm [dict get $sinks gates] {$iterm getInst}]
}

# Balance of the local trees
# The tree builder balances each tap's and each gate's tree, but not one
# against another. A branch is a tap with the tree below it, or a register
# gate with its pads and tree. Its local insertion is measured from its first
# cell's clock input to the mean of its registers at SS, and its depth counts
# its cells from the first to the register, gates like buffers.
proc pin_arrival {pin} {
  clock_arrival clk $pin
}

proc clock_leaves {net {level 0}} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaves [$output getNet] [expr {$level + 1}]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend leaves [list [$inst getName]/[[$iterm getMTerm] getName] $level]
    }
  }
  return $leaves
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
}

# A branch is the list of its cells from the first, which the distribution
# drives, to the last, which drives the tree.
proc branch_leaves {chain} {
  clock_leaves [[output_iterm [lindex $chain end]] getNet] [llength $chain]
}

proc branch_insertion {chain} {
  set first [lindex $chain 0]
  set arrivals [lmap leaf [branch_leaves $chain] {pin_arrival [get_pins [lindex $leaf 0]]}]
  expr {[mean $arrivals] - [pin_arrival [get_pins [$first getName]/[[[clock_input $first] getMTerm] getName]]]}
}

proc branch_arrival {chain} {
  mean [lmap leaf [branch_leaves $chain] {pin_arrival [get_pins [lindex $leaf 0]]}]
}

proc branch_depth {chain} {
  tcl::mathfunc::max {*}[lmap leaf [branch_leaves $chain] {lindex $leaf 1}]
}

proc insert_pad {driver name} {
  set output [output_iterm $driver]
  set net [$output getNet]
  lassign [inst_centre $driver] x y
  set pad [place_clock_cell $name $::pad_cell $x $y PLACED]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  drive $pad ${name}_out $loads
  [$pad findITerm A] connect $net
  global_connect
  set_dont_touch [get_cells $name]
  return $pad
}

# A pad in front of a cell's clock input, placed beside the cell
proc insert_pad_before {inst name} {
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [inst_centre $inst] x y
  set pad [place_clock_cell $name $::pad_cell $x $y PLACED]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$pad findITerm A] connect $net
  drive $pad ${name}_out [list $input]
  $net setDoNotTouch $held
  global_connect
  set_dont_touch [get_cells $name]
  return $pad
}

set pad_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}

proc set_clock_cell_master {inst master} {
  unset_dont_touch [get_cells [$inst getName]]
  replace_cell [get_cells [$inst getName]] $master
  set_dont_touch [get_cells [$inst getName]]
}

# Sizes that a pad or a register gate may take. A gate keeps its flavour and
# takes a plain gate, so a DC gate that the builder chose can only shrink.
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}

proc clock_cell_sizes {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG[^_]*)_(ASAP7_75t_.*)$} $master -> size suffix]} {
    return [lsort -unique [concat [list $master] [lmap size $::gate_sizes {string cat $size _ $suffix}]]]
  }
  return $::pad_sizes
}

# Sizes on a branch's pads, gate and first tree buffers, and places of its
# pads along the band, one change a round, each kept only where it brings the
# mean arrival at the branch's registers nearer the target
proc move_clock_cell {inst dx} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  set x [expr {$x + [ord::microns_to_dbu $dx]}]
  if {$x < [$core xMin] || $x + [[$inst getMaster] getWidth] > [$core xMax]} {
    return 0
  }
  $inst setLocation $x $y
  return 1
}

proc trim_branch {chain cells target {parasitics -placement}} {
  estimate_parasitics $parasitics
  set error [expr {abs($target - [branch_arrival $chain])}]
  for {set round 0} {$round < 12 && $error > 2.0} {incr round} {
    set best ""
    foreach cell $cells {
      set master [[$cell getMaster] getName]
      foreach size [clock_cell_sizes $cell] {
        if {$size eq $master} continue
        set_clock_cell_master $cell $size
        estimate_parasitics $parasitics
        set trial [expr {abs($target - [branch_arrival $chain])}]
        if {$trial < $error - 0.5} {
          set error $trial
          set best [list set_clock_cell_master $cell $size]
        }
      }
      set_clock_cell_master $cell $master
      # A pad may also move along the band, which lengthens its wires, while
      # the wires are estimated from the placement.
      if {$parasitics eq "-placement" && [string match *_pad_* [$cell getName]]} {
        foreach dx {-20 20} {
          if {![move_clock_cell $cell $dx]} continue
          estimate_parasitics -placement
          set trial [expr {abs($target - [branch_arrival $chain])}]
          if {$trial < $error - 0.5} {
            set error $trial
            set best [list move_clock_cell $cell $dx]
          }
          move_clock_cell $cell [expr {-$dx}]
        }
      }
    }
    if {$best eq ""} break
    {*}$best
  }
  estimate_parasitics $parasitics
  branch_arrival $chain
}

# Every branch gets as many pads as its deepest register lacks of the deepest
# branch, so that all have the same count of levels: behind a tap, which keeps
# its size for the tree, or in front of a gate. The pads start at a fast
# size, the slowest branch then sets the target, and the pads of the others
# are trimmed towards it.
# What the trim may resize: pads, the gate and the first buffers of the tree
proc trim_cells {chain} {
  set cells [lmap cell $chain {
    expr {[string match *_pad_* [$cell getName]] || [string match ICG* [[$cell getMaster] getName]] ? $cell : [continue]}
  }]
  foreach iterm [[[output_iterm [lindex $chain end]] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
      lappend cells $load
    }
  }
  return $cells
}

proc balance_branches {taps gates} {
  estimate_parasitics -placement
  set chains {}
  foreach cell [concat $taps $gates] {
    lappend chains [list $cell]
  }
  set depths [lmap chain $chains {branch_depth $chain}]
  set deepest [tcl::mathfunc::max {*}$depths]
  set balanced {}
  set all_pads {}
  foreach chain $chains depth $depths {
    set cell [lindex $chain 0]
    puts [format "Branch %s before balance: local insertion %.1f ps, depth %d" [$cell getName] \
      [branch_insertion $chain] $depth]
    set pads {}
    for {set index 1} {$index <= $deepest - $depth} {incr index} {
      if {$cell in $taps} {
        set pad [insert_pad [lindex $chain end] [$cell getName]_pad_$index]
        lappend chain $pad
      } else {
        set pad [insert_pad_before $cell clock_gate_pad_[llength $all_pads]]
        set chain [linsert $chain end-1 $pad]
      }
      lappend pads $pad
      lappend all_pads $pad
    }
    # Behind a tap the last pad drives the tree and starts at the tap's size.
    # A gate may be resized like the pads. The taps keep their sizes, so that
    # they load the distribution alike.
    foreach pad $pads {
      set_clock_cell_master $pad BUFx16f_ASAP7_75t_L
    }
    if {$cell in $taps && [llength $pads]} {
      set_clock_cell_master [lindex $pads end] [[$cell getMaster] getName]
    }
    lappend balanced [list $chain [trim_cells $chain]]
  }
  estimate_parasitics -placement
  set target [tcl::mathfunc::max {*}[lmap entry $balanced {branch_arrival [lindex $entry 0]}]]
  foreach entry $balanced {
    lassign $entry chain pads
    set arrival [trim_branch $chain $pads $target]
    puts [format "Branch %s: register mean %.1f ps with %d pads, target %.1f ps, depth %d of %d" \
      [[lindex $chain [expr {[lindex $chain 0] in $taps ? 0 : "end"}]] getName] $arrival \
      [expr {[llength $chain] - 1}] $target [branch_depth $chain] $deepest]
  }
  return $all_pads
}

# Balance again on the global route
# The placement's wire estimate misses the clock wires that reach up the
# macro channels, so each branch's register mean is measured again on the
# global route's estimate and trimmed by size towards the median of all.
proc distribution_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_\d+$} [$inst getName]]} {
      lappend branches [branch_chain $inst]
    }
    if {[string match clock_gate_feeder_* [$inst getName]]} {
      foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        while {[string match clock_gate_pad_* [$cell getName]]} {
          set cell [[lindex [lmap load [[[output_iterm $cell] getNet] getITerms] {
            expr {[$load isOutputSignal] ? [continue] : $load}}] 0] getInst]
        }
        lappend branches [branch_chain $cell]
      }
    }
  }
  return $branches
}

proc rebalance_branches {parasitics} {
  estimate_parasitics $parasitics
  set branches [distribution_branches]
  set arrivals [lsort -real [lmap chain $branches {branch_arrival $chain}]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "Branches on %s: register means %.1f to %.1f ps, median %.1f ps" $parasitics \
    [lindex $arrivals 0] [lindex $arrivals end] $target]
  foreach chain $branches {
    set arrival [trim_branch $chain [trim_cells $chain] $target $parasitics]
    puts [format "Branch %s: register mean %.1f ps, target %.1f ps" [[lindex $chain 0] getName] $arrival $target]
  }
}

proc register_mean {clock_net} {
  mean [lmap leaf [clock_leaves $clock_net] {pin_arrival [get_pins [lindex $leaf 0]]}]
}

proc macro_pin_of {branch} {
  set net [[output_iterm $branch] getNet]
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
      set net [[output_iterm $inst] getNet]
    }
  }
}

proc balance_macro_branches {clock_net branches lead {stage 20.0}} {
  estimate_parasitics -placement
  set mean_arrival [register_mean $clock_net]
  set pads {}
  foreach branch $branches {
    set driver $branch
    set count 0
    set pin [macro_pin_of $branch]
    while {$mean_arrival - [pin_arrival $pin] - $lead > $stage / 2} {
      incr count
      set driver [insert_pad $driver [$branch getName]_pad_$count]
      lappend pads $driver
      estimate_parasitics -placement
    }
    puts [format "Macro branch %s: %s leads the register mean by %.1f ps with %d pad buffers" [$branch getName] \
      [get_full_name $pin] [expr {$mean_arrival - [pin_arrival $pin]}] $count]
  }
  return $pads
}

# Distribution report
# Every hand-placed cell with its input arrival at SS, each branch's local
# insertion and register levels, and each macro pin's lead on the register
# mean.
proc branch_chain {cell} {
  set chain [list $cell]
  if {[string match ICG* [[$cell getMaster] getName]]} {
    while 1 {
      set driver ""
      foreach iterm [[[clock_input [lindex $chain 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clock_gate_pad_* [$driver getName]]} break
      set chain [linsert $chain 0 $driver]
    }
  } else {
    while 1 {
      set loads [lmap iterm [[[output_iterm [lindex $chain end]] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
      }]
      if {[llength $loads] != 1 || ![string match [$cell getName]_pad_* [[lindex $loads 0] getName]]} break
      lappend chain [lindex $loads 0]
    }
  }
  return $chain
}

proc report_distribution {file distribution} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report [format "%-34s %-22s %18s %11s" cell master "place (um)" "input (ps)"]
  foreach name [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[string match clock_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set inst [$block findInst $name]
    lassign [inst_centre $inst] x y
    puts $report [format "%-34s %-22s %8.1f, %7.1f %11.1f" [$inst getName] [[$inst getMaster] getName] $x $y \
      [pin_arrival [get_pins [$inst getName]/A]]]
  }
  puts $report ""
  puts $report [format "%-52s %9s %8s %10s %10s  %s" branch "input" registers "local (ps)" "mean (ps)" "levels"]
  set arrivals {}
  foreach cell [concat [dict get $distribution taps] [dict get $distribution gates]] {
    set chain [branch_chain $cell]
    set first [lindex $chain 0]
    set leaves [branch_leaves $chain]
    set levels [lsort -integer -unique [lmap leaf $leaves {lindex $leaf 1}]]
    set arrival [pin_arrival [get_pins [$first getName]/[[[clock_input $first] getMTerm] getName]]]
    if {$cell in [dict get $distribution taps]} {
      lappend arrivals $arrival
    }
    set mean_arrival [mean [lmap leaf $leaves {pin_arrival [get_pins [lindex $leaf 0]]}]]
    puts $report [format "%-52s %9.1f %8d %10.1f %10.1f  %s" [$cell getName] $arrival [llength $leaves] \
      [expr {$mean_arrival - $arrival}] $mean_arrival [join $levels ,]]
  }
  puts $report [format "tap arrival spread %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  set mean_arrival [register_mean [[$block findBTerm clk] getNet]]
  puts $report [format "register mean %.1f ps" $mean_arrival]
  puts $report ""
  foreach branch [dict get $distribution branches] {
    set pin [macro_pin_of $branch]
    puts $report [format "%-16s %-58s lead %6.1f ps" [$branch getName] [get_full_name $pin] \
      [expr {$mean_arrival - [pin_arrival $pin]}]]
  }
  close $report
  puts [exec cat $file]
}

# Scan crossings between taps
# Each core chain runs west to east. Every step of a chain from a flop under
# one tap to a flop under another is a crossing, reported with the hold slack
# at FF of the shift path into the second flop.
proc report_scan_crossings {file chains_file taps} {
  set tap_of_flop [dict create]
  foreach tap $taps {
    foreach leaf [clock_leaves [[output_iterm $tap] getNet]] {
      dict set tap_of_flop [string map {\\ ""} [file dirname [lindex $leaf 0]]] [$tap getName]
    }
  }
  set chains [open $chains_file]
  set report [open $file w]
  puts $report [format "%-6s %-12s %-12s %10s  %s" chain from to "hold (ps)" "flop"]
  set chain ""
  set previous ""
  set summary {}
  while {[gets $chains line] >= 0} {
    if {[regexp {^chain (\d+) (\S+)} $line -> number clock]} {
      if {$chain ne ""} {
        lappend summary [list $chain $crossings $visited]
      }
      set chain [expr {$clock eq "clk" ? $number : ""}]
      set previous ""
      set crossings 0
      set visited {}
      continue
    }
    set flop [string map {\\ ""} [string trim $line]]
    if {$chain eq "" || $flop eq "" || [string match #* $flop]} continue
    set tap [expr {[dict exists $tap_of_flop $flop] ? [dict get $tap_of_flop $flop] : "none"}]
    if {$previous ne "" && $tap ne $previous} {
      incr crossings
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $flop]/SI]
      set paths [expr {[llength $pin] ? [find_timing_paths -to $pin -path_delay min -scene FF -group_path_count 1] : {}}]
      set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      puts $report [format "%-6s %-12s %-12s %10s  %s" $chain $previous $tap $slack $flop]
    }
    if {$tap ni $visited} {
      lappend visited $tap
    }
    set previous $tap
  }
  if {$chain ne ""} {
    lappend summary [list $chain $crossings $visited]
  }
  close $chains
  puts $report ""
  foreach entry $summary {
    lassign $entry chain crossings visited
    puts $report [format "chain %s: %d crossings over %d taps (%s)" $chain $crossings [llength $visited] \
      [expr {$crossings == [llength $visited] - 1 ? "each boundary once" : "steps back"}]]
  }
  close $report
}
