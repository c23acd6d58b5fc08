# Spare cells for metal-only fixes, placed after global placement

source flow/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set regions [spare_regions $block]
set clock_net [[$block findBTerm clk] getNet]

# Cluster sites
# A lattice cluster sits at the centre of its cell of the region's lattice.
set sites {}
dict for {region shape} $spare_lattice {
  lassign $shape columns rows
  set index 0
  foreach box [dict get $regions $region] {
    lassign $box x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
        set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
        lappend sites [list ${region}_$index $x $y]
        incr index
      }
    }
  }
}

# A unit's clusters sit at the middle register of equal shares of its
# registers, taken from west to east. A unit that this revision does not
# have gets none.
proc is_register {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

dict for {unit entry} $spare_units {
  lassign $entry pattern count
  set places {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register $inst]} {
      lappend places [$inst getLocation]
    }
  }
  if {![llength $places]} {
    puts "spares: no registers match $pattern, so $unit gets no clusters"
    continue
  }
  set places [lsort -integer -index 0 $places]
  set total [llength $places]
  for {set share 0} {$share < $count} {incr share} {
    set group [lrange $places [expr {$total * $share / $count}] [expr {$total * ($share + 1) / $count - 1}]]
    set x [lindex [lindex $group [expr {[llength $group] / 2}]] 0]
    set y [lindex [lsort -integer [lmap place $group { lindex $place 1 }]] [expr {[llength $group] / 2}]]
    lappend sites [list ${unit}_$share $x $y]
  }
}

# A site inside a macro moves to the nearest side of it that faces logic.
set clearance [expr {2 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc clear_of_macros {x y boxes clearance} {
  foreach box $boxes {
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
        $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      set moves [list \
        [list [expr {$x - [$box xMin] + $clearance}] [expr {[$box xMin] - $clearance}] $y] \
        [list [expr {[$box xMax] + $clearance - $x}] [expr {[$box xMax] + $clearance}] $y] \
        [list [expr {$y - [$box yMin] + $clearance}] $x [expr {[$box yMin] - $clearance}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Cells of a cluster
# The cells go in four short rows around the site and the detailed placer
# legalizes them. Spare gates are dont_touch, so repair neither sizes nor
# removes them. Spare flops stay free, because a dont_touch flop stops the
# tree builder, and hang on the clock root so that they get a balanced leaf.
set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
set created 0
foreach site $sites {
  lassign $site cluster x y
  lassign [clear_of_macros $x $y $macro_boxes $clearance] x y
  set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]

  set tie_net [odb::dbNet_create $block spare_${cluster}_zero]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${cluster}_tie_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  dict for {master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set type [lindex [split $master_name _] 0]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${type}_$number]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set offsets {0 0 0 0}
  foreach inst $cells {
    set row [expr {[lsearch -exact $cells $inst] % 4}]
    set offset [lindex $offsets $row]
    $inst setLocation [expr {$x + $offset}] [expr {$y + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {$offset + [[$inst getMaster] getWidth]}]
    if {![is_register $inst]} {
      $inst setDoNotTouch 1
    }
    incr created
  }
  $tie_net setDoNotTouch 1
}
global_connect
puts "spares: [llength $sites] clusters, $created cells"
