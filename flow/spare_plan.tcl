# Spare cell plan, read by the placement stage and by the floorplan check

# One cluster
# Each cluster holds every type, so that a small fix finds all it needs in one
# place. The 2:1 mux is built from AO22x1 and a spare inverter, since the
# library has no mux cell.
set spare_cluster {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}

# The cluster's own tie cell holds every spare input low and is the source of
# a low constant for a fix.
set spare_tie_master TIELOx1_ASAP7_75t_R

# Clusters of the 1.2 GHz grade
# x1 RVT spares 40 to 80 um from the accept path cost its release 1.2 patch
# about 300 ps. A late fix on the grade's tightest paths needs cells as fast
# as those that repair put there, so these gates are SLVT at x2 and x4, with
# the three-input gates and the wide AND and OR that the patch needed. The
# flip-flops are those of the other revisions' clusters.
set grade_spare_cluster {
  INVx2_ASAP7_75t_SL 2
  BUFx4_ASAP7_75t_SL 2
  NAND2x2_ASAP7_75t_SL 2
  NOR2x2_ASAP7_75t_SL 2
  NAND3x2_ASAP7_75t_SL 1
  NOR3x2_ASAP7_75t_SL 1
  AND2x4_ASAP7_75t_SL 1
  OR2x4_ASAP7_75t_SL 1
  AOI21x1_ASAP7_75t_SL 1
  OAI21x1_ASAP7_75t_SL 1
  AOI22x1_ASAP7_75t_SL 1
  OAI22x1_ASAP7_75t_SL 1
  XOR2x2_ASAP7_75t_SL 1
  XNOR2x2_ASAP7_75t_SL 1
  AO22x2_ASAP7_75t_SL 1
  TIEHIx1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}

# Clusters of the one-lane derivative
# The reach sets the lattice, and the derivative's strip is only 15% shorter
# than the two-lane one while it has 38% fewer cells. Its clusters drop the
# second buffer, the second flop and the XNOR2 (an XOR2 and a spare inverter)
# to stay near 2% of the cells, and keep every type that the release 1.2
# patch took.
set derivative_spare_cluster {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}

# Rows of clusters in each region
# The columns follow the region's length, one for each reach of its longest
# box, and spare_regions fills spare_lattice with columns and rows when it
# finds the boxes.
set spare_rows {
  west 2
  library_band 1
  library_channels 1
  gather_band 1
  gather_channels 1
  east 2
}

# Extra clusters where a late fix is likeliest, spread over the unit's
# registers from west to east
set spare_units {
  lanes {g_lane* 3}
  output_buffer {u_output_buffer.* 3}
  unpacker {u_unpacker.* 2}
  page_sequencer {u_page_sequencer.* 2}
  outlier_path {g_outlier_path* 2}
}

# The grade's code stream also gets a cluster at the input FIFO.
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "final_1g2"} {
  set spare_cluster $grade_spare_cluster
  dict set spare_units input_fifo {u_input_fifo.* 1}
}
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "final_1l"} {
  set spare_cluster $derivative_spare_cluster
}

# Any point of the standard-cell area lies within this Manhattan distance of
# a whole cluster
set spare_reach_um 55.0

# Logic regions of the strip, from the macro row
# Returns a dict of region name to a list of boxes {x0 y0 x1 y1} in database
# units, and sets spare_lattice to each region's columns and rows. The library
# row is the fakeram7_256x256 macros, the gather row the rest.
proc spare_regions {block} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
  set first [[lindex $macros 0] getBBox]
  set last [[lindex $macros end] getBBox]
  set row_bottom [$core yMax]
  set library_east [$first xMax]
  foreach inst $macros {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      set library_east [expr {max($library_east, [$box xMax])}]
    }
  }

  set regions [dict create]
  dict set regions west [list [list [$core xMin] [$core yMin] [$first xMin] [$core yMax]]]
  dict set regions library_band [list [list [$first xMin] [$core yMin] $library_east $row_bottom]]
  dict set regions gather_band [list [list $library_east [$core yMin] [$last xMax] $row_bottom]]
  dict set regions east [list [list [$last xMax] [$core yMin] [$core xMax] [$core yMax]]]
  dict set regions library_channels {}
  dict set regions gather_channels {}
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set west_edge [[[lindex $macros $index-1] getBBox] xMax]
    set east_edge [[[lindex $macros $index] getBBox] xMin]
    if {$east_edge <= $west_edge} continue
    set region [expr {$east_edge < $library_east ? "library_channels" : "gather_channels"}]
    dict lappend regions $region [list $west_edge $row_bottom $east_edge [$core yMax]]
  }

  set reach [expr {round($::spare_reach_um * [$block getDbUnitsPerMicron])}]
  set ::spare_lattice [dict create]
  dict for {region rows} $::spare_rows {
    set length 0
    foreach box [dict get $regions $region] {
      lassign $box x0 y0 x1 y1
      set length [expr {max($length, $x1 - $x0)}]
    }
    dict set ::spare_lattice $region [list [expr {($length + $reach - 1) / $reach}] $rows]
  }
  return $regions
}

# Region that holds a point, or an empty string
proc spare_region_of {regions x y} {
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $name
      }
    }
  }
  return ""
}
