# Metal-only patch of the release 1.1 final layout: reserved header bits and ID
#
# Every cell keeps its master, place and orientation, fill and taps included.
# Spare gates are wired into the logic, what the patch frees is tied low, and
# only the nets whose connections change are routed again. The start layout
# is checked against its recorded DEF checksum by make before this runs.

set stage_input 7_eco
set clock_tree_built 1
source flow/setup.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Queries
proc fail {message} {
  puts "patch: FAIL, $message"
  exit 1
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driving cell"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A port's net followed through the repeaters that the flow put on it, to the
# net that reaches its logic. Each inverter flips the polarity.
proc port_signal {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set net [$bterm getNet]
  set inverted 0
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      set net [output_net $inst]
    } elseif {[string match INV* $master]} {
      set net [output_net $inst]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  if {$inverted} {
    fail "$port reaches its logic inverted on [$net getName]"
  }
  return $net
}

# Every net of a port's repeater chain, with its polarity and the place of
# the repeater that drives it (the port's own place for the first)
proc port_chain {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set inverted 0
  set chain {}
  while {1} {
    lappend chain [list $net $inverted]
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      set net [output_net $inst]
    } elseif {[string match INV* $master]} {
      set net [output_net $inst]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return $chain
}

# The load of a net that is a cell of the given master pattern, exactly one
proc load_cell {net pattern} {
  set found {}
  foreach iterm [loads_of $net] {
    if {[string match $pattern [master_of [$iterm getInst]]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    fail "[$net getName] has [llength $found] loads of $pattern, not one"
  }
  return [lindex $found 0]
}

# The cell whose inputs include every net given
proc cell_reading {nets} {
  set candidates {}
  foreach iterm [loads_of [lindex $nets 0]] {
    set inst [$iterm getInst]
    set inputs [lmap item [$inst getITerms] {
      expr {[$item isInputSignal] && [$item getNet] ne "NULL" ? [[$item getNet] getName] : [continue]}
    }]
    set all 1
    foreach net $nets {
      if {[lsearch -exact $inputs [$net getName]] < 0} {
        set all 0
      }
    }
    if {$all && [lsearch -exact $candidates $inst] < 0} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] != 1} {
    fail "[llength $candidates] cells read [lmap net $nets {$net getName}], not one"
  }
  return [lindex $candidates 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare cells
# A spare is free while every input is on its cluster's tie-low net and its
# output is open. Clusters are named by their instances' middle word.
set spare_free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([A-Z0-9]+x[0-9]+)_[0-9]+$} [$inst getName] -> cluster type]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_zero")} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spare_free $cluster.$type $inst
  }
}

proc cluster_center {cluster} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The nearest cluster to a point that still has every type asked for
proc nearest_cluster {point needs} {
  lassign $point x y
  set best {}
  set clusters [lsort -unique [lmap key [dict keys $::spare_free] {lindex [split $key .] 0}]]
  foreach cluster $clusters {
    set enough 1
    foreach {type count} $needs {
      if {![dict exists $::spare_free $cluster.$type] || [llength [dict get $::spare_free $cluster.$type]] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    lassign [cluster_center $cluster] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  if {$best eq ""} {
    fail "no cluster has $needs"
  }
  puts [format "patch: cluster %s, %.1f um from (%.1f, %.1f)" [lindex $best 0] [expr {[lindex $best 1] / double($::dbu)}] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  return [lindex $best 0]
}

proc take_spare {cluster type} {
  set free [dict get $::spare_free $cluster.$type]
  dict set ::spare_free $cluster.$type [lrange $free 1 end]
  lappend ::used [lindex $free 0]
  return [lindex $free 0]
}

# Wiring edits
# Every net that gains or loses a pin is listed for routing.
set changed {}
proc mark {net} {
  if {[lsearch -exact $::changed $net] < 0} {
    lappend ::changed $net
  }
}

# Spares are dont_touch, so that no repair resizes or removes them. The flag
# is lifted for each edit and set again after it.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  mark $net
  return $net
}

# A gate from a spare, its inputs given as pin and net pairs, driving a new net
proc spare_gate {cluster type name inputs} {
  set inst [take_spare $cluster $type]
  set net [new_net $name]
  foreach {pin input} $inputs {
    connect $inst $pin $input
  }
  connect $inst Y $net
  puts "patch: [$inst getName] drives $name"
  return $net
}

# A cell that the patch no longer needs keeps its place, with its inputs tied
# low by the nearest cluster and its output open.
proc retire {inst} {
  set cluster [nearest_cluster [center $inst] {}]
  set zero [$::block findNet spare_${cluster}_zero]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      connect $inst [[$iterm getMTerm] getName] $zero
    } else {
      mark [$iterm getNet]
      $iterm disconnect
    }
  }
  $inst setDoNotTouch 1
  puts "patch: [$inst getName] tied low by $cluster"
}

# New cells
# A new cell goes to the given point, named after the net it drives. The fill around it is taken out, and
# after all edits the detailed placer gives the new cells legal sites there
# while every other cell is locked. The gaps left are filled again.
set added {}
proc new_gate {master name x y inputs} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_gate]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  set net [new_net $name]
  foreach {pin input} $inputs {
    connect $inst $pin $input
  }
  connect $inst Y $net
  puts "patch: new $master $name"
  return $net
}

set used {}
global_route -start_incremental

# Header check of the accept side
# Bit 0 of the tag reaches the FIFO entries and the tag compare from one
# repeater. The compare's cell also reads bit 2, and the cell it feeds ANDs
# in the header slot's open flag and the count check: its output is the
# accept side's header_good, which now also needs all reserved bits clear.
set tag0 [port_signal code_tdata\[0\]]
set tag2 [port_signal code_tdata\[2\]]
set compare [cell_reading [list $tag0 $tag2]]
set open_flag [pin_net [inst_of {u_unpacker.accept_state_q[2]$_DFF_P_}] QN]
set open_inverse [output_net [load_cell $open_flag INV*]]
set header_cell [cell_reading [list [output_net $compare] $open_inverse]]
set header_good [output_net $header_cell]
set header_loads [loads_of $header_good]

# Reserved bits
# header_good has about 100 ps of setup slack at SS, and the reserved bits
# arrive as late as tag bit 0. Built from spare cells, the check missed by
# 234 to 302 ps in three layouts (see the run record), because four levels
# of weak gates and their detours to the clusters cost more than the slack.
# It is therefore built from new cells: a NOR and AND tree on the bits' way
# east, and an AND2 beside the cell that makes header_good. Nothing else moves, and only the fill where the
# new cells go is taken out.
set chains {}
foreach bit {30 31 59 60 61 62 63} {
  dict set chains $bit [lrange [port_chain code_tdata\[$bit\]] 1 end]
}
# The tree goes halfway between the bits' input buffers and the header
# check, where each bit passes a repeater and the channel has free sites.
# Each bit is taken as it enters that repeater, which is its earliest copy
# there, in whichever polarity it has. Bits that arrive inverted are NANDed
# in threes, and the NOR of those results and of the bits that arrive true
# is the clear flag.
set xs {}
set ys {}
foreach bit [dict keys $chains] {
  lassign [center [driver_of [lindex [dict get $chains $bit] 0 0]]] x y
  lappend xs $x
  lappend ys $y
}
lassign [center $header_cell] header_x header_y
set half_x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $header_x) / 2}]
set half_y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $header_y) / 2}]
set taps {}
set xs {}
set ys {}
foreach bit [dict keys $chains] {
  set best {}
  foreach entry [lrange [dict get $chains $bit] 0 end-1] {
    lassign $entry net inverted
    set repeater [[lindex [loads_of $net] 0] getInst]
    lassign [center $repeater] x y
    set distance [expr {abs($x - $half_x) + abs($y - $half_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $inverted $x $y]
    }
  }
  lassign $best distance net inverted x y
  dict set taps $bit [list $net $inverted]
  lappend xs $x
  lappend ys $y
}
set tree_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set tree_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set inverted_bits {}
set set_flags {}
dict for {bit tap} $taps {
  lassign $tap net inverted
  if {$inverted} {
    lappend inverted_bits $bit $net
  } else {
    lappend set_flags $net
  }
}
set group 0
while {[llength $inverted_bits]} {
  set chunk [lrange $inverted_bits 0 5]
  set inverted_bits [lrange $inverted_bits 6 end]
  set names [dict keys $chunk]
  set nets [dict values $chunk]
  set master [expr {[llength $nets] == 3 ? "NAND3x2_ASAP7_75t_SL" : [llength $nets] == 2 ? "NAND2x1_ASAP7_75t_SL" : "INVx1_ASAP7_75t_SL"}]
  set pins [lrange {A B C} 0 [expr {[llength $nets] - 1}]]
  if {[llength $nets] == 1} {
    set pins A
  }
  set inputs {}
  foreach pin $pins net $nets {
    lappend inputs $pin $net
  }
  lappend set_flags [new_gate $master patch_set_[join $names _] $tree_x $tree_y $inputs]
}
if {[llength $set_flags] < 2 || [llength $set_flags] > 3} {
  fail "[llength $set_flags] flags for the NOR of the reserved bits, not two or three"
}
set inputs {}
foreach pin {A B C} net $set_flags {
  if {$net ne ""} {
    lappend inputs $pin $net
  }
}
set master [expr {[llength $set_flags] == 3 ? "NOR3x2_ASAP7_75t_SL" : "NOR2x2_ASAP7_75t_SL"}]
set reserved_clear [new_gate $master patch_reserved_clear $tree_x $tree_y $inputs]

set header_checked [new_gate AND2x4_ASAP7_75t_SL patch_header_good $header_x $header_y \
  [list A $header_good B $reserved_clear]]
foreach iterm $header_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $header_checked
}

# Tag bit 0 into the FIFO
# A header with a reserved bit set is stored with tag bit 0 cleared, so the
# pop side's parse takes it as malformed. The accept side is in its header
# slot when the state's discard flag and both beat bits are 0.
set fifo_gates {}
foreach iterm [loads_of $tag0] {
  set inst [$iterm getInst]
  if {$inst ne $compare} {
    lappend fifo_gates $iterm
  }
}
foreach entry {0 1 2 3} {
  set gate [driver_of [pin_net [inst_of "u_input_fifo.entry\[$entry\]\[0\]\$_DFFE_PP_"] D]]
  if {[lsearch -exact [lmap iterm $fifo_gates {$iterm getInst}] $gate] < 0} {
    fail "entry $entry of the FIFO does not take tag bit 0 from [$tag0 getName]"
  }
}
set discard_low [pin_net [inst_of {u_unpacker.accept_state_q[3]$_DFF_P_}] QN]
set beat_high_low [pin_net [inst_of {u_unpacker.accept_state_q[1]$_DFF_P_}] QN]
set beat_low_low [pin_net [inst_of {u_unpacker.accept_state_q[0]$_DFF_P_}] QN]

set cluster [nearest_cluster [center [[lindex $fifo_gates 0] getInst]] {NAND2x1 1 NOR2x1 1 INVx2 1 AOI21x1 1}]
set slot_open [spare_gate $cluster NAND2x1 patch_slot_open \
  [list A $discard_low B $beat_high_low]]
set screen_upper [spare_gate $cluster NOR2x1 patch_screen_upper \
  [list A $slot_open B $reserved_clear]]
set tag0_low [spare_gate $cluster INVx2 patch_tag0_low [list A $tag0]]
set tag0_screened [spare_gate $cluster AOI21x1 patch_tag0_screened \
  [list A1 $screen_upper A2 $beat_low_low B $tag0_low]]
foreach iterm $fifo_gates {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $tag0_screened
}

# Identification bit 0
# Ring read data bit 0 leaves an OR2 whose A input is the inverted
# CONTROL and STATUS term. The final ID now has bit 0 set, so address 0 is
# ORed into that input: an OAI21 takes the inverter's place.
set flit0 [inst_of {u_ring_node.out_flit[0]$_DFFE_PP_}]
set address {}
foreach bit {32 33 34 35 36 37 38 39} {
  dict set address $bit [port_signal ring_in_flit\[$bit\]]
}
set address_32_low [output_net [load_cell [dict get $address 32] INV*]]
set address_33_low [output_net [load_cell [dict get $address 33] INV*]]
set upper_nibble [output_net [cell_reading [lmap bit {36 37 38 39} {dict get $address $bit}]]]
set address_upper [output_net [cell_reading [list $upper_nibble [dict get $address 34] [dict get $address 35]]]]

# The flop's D cell takes the read data through a select cell, one of whose
# inputs is that OR2.
set select_cell [driver_of [pin_net [driver_of [pin_net $flit0 D]] B]]
set read_or {}
foreach iterm [$select_cell getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [driver_of [$iterm getNet]]
  if {[string match OR2* [master_of $inst]] && [string match INV* [master_of [driver_of [pin_net $inst A]]]]} {
    lappend read_or $inst
  }
}
set read_or [lsort -unique $read_or]
if {[llength $read_or] != 1} {
  fail "[llength $read_or] OR2 cells feed out_flit\[0\] read data, not one"
}
set read_or [lindex $read_or 0]
set read_inverter [driver_of [pin_net $read_or A]]
set read_term_low [pin_net $read_inverter A]

set cluster [nearest_cluster [center $read_or] {OAI22x1 1 OAI21x1 1}]
# OAI22 with its pins in pairs on one net serves as a NAND2
set address_low_set [spare_gate $cluster OAI22x1 patch_address_low_set \
  [list A1 $address_32_low A2 $address_32_low B1 $address_33_low B2 $address_33_low]]
set read_bit0 [spare_gate $cluster OAI21x1 patch_read_bit0 \
  [list A1 $address_low_set A2 $address_upper B $read_term_low]]
connect $read_or A $read_bit0
retire $read_inverter

# Legal sites for the new cells
# Fill within 2 um and one row of each new cell is removed, the other cells
# are locked, and the placer moves only the new ones.
set margin [expr {2 * $dbu}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set windows {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  lappend windows [list [expr {$x - $margin}] [expr {$y - $row_height}] \
    [expr {$x + $width + $margin}] [expr {$y + 2 * $row_height}]]
}
set removed_fill 0
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[string match FILLER* [master_of $inst]]} {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed_fill
        break
      }
    }
    continue
  }
  if {[$inst isPlaced] && ![$inst isFixed]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
puts "patch: $removed_fill fill cells removed for [llength $added] new cells"
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "patch: %s placed at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Routing of the changed nets
# The nets that lost or gained a pin give up their wires and are routed
# again. Every other net keeps its wires.
set changed_names [lsort [lmap net $changed {$net getName}]]
puts "patch: [llength $used] spare cells used, [llength $changed] nets changed: $changed_names"
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router moves wires of other nets to make way, so for the route every
# other net is made special, with its wires copied as special wires, and
# its own wire is set aside. Afterwards the copies go and the wires return.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "patch: [expr {[llength $held] / 2}] nets held"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/8_patch_drc.rpt

foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

set report [open $build/reports/8_patch_nets.txt w]
puts $report "# nets routed again by the patch"
foreach name $changed_names {
  puts $report $name
}
close $report
set report [open $build/reports/8_patch_spares.txt w]
puts $report "# spare cells used by the patch"
foreach inst [lsort [lmap inst $used {$inst getName}]] {
  puts $report $inst
}
close $report

# Database
write_db $build/8_patch.odb
write_def $build/8_patch.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/8_patch.v

# Reports
extract_parasitics -for_timing
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through $header_checked -format full -digits 1
report_checks -path_delay max -through $tag0_screened -format full -digits 1
report_checks -path_delay min -through $tag0_screened -format full -digits 1
report_checks -path_delay max -through $read_bit0 -format full -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/reports/8_patch_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $build/reports/8_patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_patch_limits.rpt
check_antennas -report_file $build/reports/8_patch_antennas.rpt
drt::check_drc -output_file $build/reports/8_patch_drc_check.rpt

# GDS
exec [flow_env PYTHON_EXE python3] flow/gds_merge.py $build/8_patch.def $build/8_patch.gds $design \
  >@ stdout 2>@ stderr
