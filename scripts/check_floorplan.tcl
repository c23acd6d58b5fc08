# Floorplan and scan targets of the placed or routed design, run by openroad from the repository root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set placed_def [setting CHECK_DEF build/flow/2_place.def]
set base_def [setting CHECK_BASE_DEF build/flow/1_floorplan.def]
set report_file [setting CHECK_REPORT build/flow/check_floorplan.rpt]

set passed 0
set failed 0
set lines {}

proc result {ok item text} {
    global passed failed lines
    if {$ok} {
        incr passed
        lappend lines "PASS  $item: $text"
    } else {
        incr failed
        lappend lines "FAIL  $item: $text"
    }
}

proc finish {} {
    global passed failed lines report_file
    lappend lines "$passed passed, $failed failed"
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {$failed > 0 ? 1 : 0}]
}

proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }

# Cell classes
proc master_info {master} {
    global master_cache
    set name [$master getName]
    if {[info exists master_cache($name)]} { return $master_cache($name) }
    set inputs {}
    set outputs {}
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        lappend pins [$mterm getName]
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set kind logic
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ICG* $name]} {
        set kind clock_gate
    } elseif {"CLK" in $pins} {
        set kind flop
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set kind through
    }
    set master_cache($name) [dict create kind $kind inputs $inputs outputs $outputs pins $pins \
        inverting [regexp {^(INV|CKINV)} $name]]
    return $master_cache($name)
}

proc kind_of {inst} { dict get [master_info [$inst getMaster]] kind }

# Port or cell that drives a net, through buffers, inverters and clock gates
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "unconnected" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "undriven" }
        set inst [$driver getInst]
        set info [master_info [$inst getMaster]]
        switch [dict get $info kind] {
            clock_gate { set net [[$inst findITerm CLK] getNet] }
            through { set net [[$inst findITerm [lindex [dict get $info inputs] 0]] getNet] }
            default { return "[$inst getName] ([[$inst getMaster] getName])" }
        }
    }
    return "too deep"
}

# Scan inputs and scan output ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set inversions 0
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set info [master_info [$inst getMaster]]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [dict get $info kind] eq "flop"} {
                lappend found [list flop $inst $parity]
            } elseif {[dict get $info kind] eq "through"} {
                set next [[$inst findITerm [lindex [dict get $info outputs] 0]] getNet]
                lappend queue [list $next [expr {($parity + [dict get $info inverting]) % 2}]]
            }
        }
    }
    return $found
}

if {[catch {
    # Design
    set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef} {
        read_lef $lef_folder/$lef
    }
    foreach path [list $placed_def $base_def] {
        if {![file readable $path]} { error "cannot read $path" }
    }
    read_def $placed_def
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    lappend lines "design $placed_def, die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"

    # Macro counts
    # Every configuration has four library macros and one facing pair of
    # gather macros for each codebook of each lane.
    set library_count 0
    set gather_count 0
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeram7_256x256 { incr library_count }
            fakeram_256x128 { incr gather_count }
        }
    }
    set lanes [expr {$gather_count / 4}]
    set lane_text [expr {$lanes == 1 ? "1 lane" : "$lanes lanes"}]
    set counts_ok [expr {$library_count == 4 && $lanes > 0 && $gather_count == 4 * $lanes}]

    # Outline
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result [expr {$aspect >= 3.6 && $aspect <= 4.4}] aspect "die width over height [format %.2f $aspect] (3.6 to 4.4)"

    # Utilization of the base scan-inserted netlist
    set channel [open $base_def]
    set base_outline ""
    set base_area 0.0
    set base_count 0
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^DIEAREA ([^;]*);} $line -> outline]} { set base_outline [string trim $outline] }
        if {[regexp {^COMPONENTS } $line]} { set section components }
        if {[regexp {^END COMPONENTS} $line]} { set section "" }
        if {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "$base_def uses $master_name, which no LEF defines" }
            set base_area [expr {$base_area + double([$master getWidth]) * [$master getHeight]}]
            incr base_count
        }
    }
    close $channel
    set placed_outline "( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] )"
    result [expr {$base_outline eq $placed_outline}] outline "base and placed designs share the die ($placed_outline)"

    # Frozen outline of the lane count
    source flow/outlines.tcl
    if {[dict exists $frozen_cores $lanes]} {
        lassign [dict get $frozen_cores $lanes] frozen_width frozen_height
        set offset [expr {round($margin * $dbu)}]
        set width [expr {round($frozen_width * $dbu)}]
        set height [expr {round($frozen_height * $dbu)}]
        set wanted [list 0 0 [expr {$width + 2 * $offset}] [expr {$height + 2 * $offset}] \
            $offset $offset [expr {$offset + $width}] [expr {$offset + $height}]]
        set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
        set outline_text [format "die %.3f x %.3f um and core %.3f x %.3f um at %.3f %.3f um" \
            [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
            [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
            [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
        set frozen_text [format "die %.3f x %.3f um and core %.3f x %.3f um at %.3f %.3f um" \
            [expr {$frozen_width + 2 * $margin}] [expr {$frozen_height + 2 * $margin}] $frozen_width $frozen_height $margin $margin]
        if {$found eq $wanted} {
            result 1 frozen_core "$outline_text, as frozen for $lane_text"
        } else {
            result 0 frozen_core "$outline_text, but frozen for $lane_text as $frozen_text"
        }
    } else {
        result 0 frozen_core "no frozen outline is recorded for $lane_text ($library_count library and $gather_count gather macros)"
    }
    if {$base_count == 0} { error "$base_def has no components" }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $base_area / $core_area}]
    set frozen_def [setting CHECK_FROZEN_DEF ""]
    if {$frozen_def eq ""} {
        result [expr {abs($utilization - 51.0) <= 1.0}] utilization \
            "[format %.2f $utilization]% of the core for $base_count cells and macros of [file tail $base_def] (51 +-1)"
    } else {
        # The final revision keeps the base revision's outline, so its netlist
        # only has to fit: same die, and every instance inside the core. A
        # frozen floorplan of another lane count has another outline, and the
        # record above holds the die instead.
        set channel [open $frozen_def]
        set frozen_outline ""
        set frozen_gather 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^DIEAREA ([^;]*);} $line -> outline]} { set frozen_outline [string trim $outline] }
            if {[regexp {^\s*-\s+\S+\s+fakeram_256x128\s} $line]} { incr frozen_gather }
            if {[regexp {^END COMPONENTS} $line]} break
        }
        close $channel
        if {$frozen_outline eq ""} { error "$frozen_def has no DIEAREA" }
        if {$frozen_gather == $gather_count} {
            result [expr {$frozen_outline eq $placed_outline}] frozen_outline \
                "the die of the base revision's floorplan [file tail $frozen_def] is $frozen_outline, this design's $placed_outline"
        } else {
            lappend lines "note  frozen_outline: [file tail $frozen_def] has $frozen_gather gather macros and this design $gather_count, so only frozen_core holds the die"
        }
        set outside 0
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} {
                incr outside
                continue
            }
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                incr outside
            }
        }
        result [expr {$utilization < 100.0 && $outside == 0}] utilization \
            "[format %.2f $utilization]% of the frozen core for $base_count cells and macros of [file tail $base_def], $outside instances unplaced or outside the core"
    }

    set placed_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
        if {[$master getType] eq "CORE" || [string match CORE_TIE* [$master getType]]} {
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    lappend lines "note  utilization of this design without fill [format %.2f [expr {100.0 * $placed_area / $core_area}]]%"

    # Threshold voltage mix
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    result [expr {$cells > 0 && $share <= 35.0}] slvt "$slvt of $cells logic cells are SLVT, [format %.1f $share]% (at most 35)"

    # The final revision, the grade and the derivative keep SLVT off
    # registers, clock gates and clock buffers.
    if {[setting FLOW_REVISION base] in {final final_1g2 final_1l}} {
        set barred {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_SL $name]} continue
            set clock_cell [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
            }
            if {$clock_cell} { lappend barred "[$inst getName] ($name)" }
        }
        result [expr {[llength $barred] == 0}] slvt_placement \
            "[llength $barred] registers, clock gates or clock buffers are SLVT[expr {[llength $barred] ? ": [lrange $barred 0 4]" : ""}]"
    }

    # Macro row
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
    }
    set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
    set masters [lmap inst $macros { [$inst getMaster] getName }]
    set expected [concat [lrepeat $library_count fakeram7_256x256] [lrepeat $gather_count fakeram_256x128]]
    set count_text [expr {$counts_ok ? "" : ", not 4 library macros and 4 gather macros a lane"}]
    result [expr {$counts_ok && $masters eq $expected}] macro_order "west to east: [join $masters {, }]$count_text"

    set pairs [expr {[llength $macros] / 2}]
    set orientations [lmap inst $macros { $inst getOrient }]
    result [expr {[llength $macros] == 2 * $pairs && $orientations eq [concat {*}[lrepeat $pairs {MY R0}]]}] macro_orientation \
        "upright, mirrored and plain in turn from the west: [join $orientations {, }]"

    set gaps {}
    set gaps_ok 1
    for {set index 1} {$index < [llength $macros]} {incr index} {
        set gap [expr {[[[lindex $macros $index] getBBox] xMin] - [[[lindex $macros $index-1] getBBox] xMax]}]
        lappend gaps [microns $gap]
        if {$index % 2} {
            if {$gap < 14 * $dbu} { set gaps_ok 0 }
        } elseif {$gap != 0} {
            set gaps_ok 0
        }
    }
    result $gaps_ok macro_channels "gaps [join $gaps {, }] um (pin channels 14 or more, backs abutting)"

    set flush 1
    foreach inst $macros {
        if {[[$inst getBBox] yMax] != [$core yMax]} { set flush 0 }
    }
    result $flush macro_row "every macro top at the core's north edge ([microns [$core yMax]] um)"

    # Input region of the 1.2 GHz grade
    # The input FIFO, the unpacker's accept side and the ring node lie west of
    # the macro row. The placement region ends at the first macro, and later
    # steps may push a cell a few microns past it into the band below. The
    # unpacker's issue and outlier registers feed the lanes and are free. The
    # one-lane derivative's region only steers its global placement, away from
    # the macro channels, and holds no budget, so it has no item here.
    if {[setting FLOW_REVISION base] eq "final_1g2"} {
        set macro_west [expr {[[[lindex $macros 0] getBBox] xMin] + 5 * $dbu}]
        set members 0
        set outside {}
        foreach inst [$block getInsts] {
            if {![regexp {^(u_input_fifo|u_unpacker|u_ring_node)\.} [$inst getName]]} continue
            if {[regexp {^u_unpacker\.(issue_|held_|g_outliers\.)} [$inst getName]]} continue
            incr members
            set box [$inst getBBox]
            if {([$box xMin] + [$box xMax]) / 2 > $macro_west} { lappend outside [$inst getName] }
        }
        result [expr {$members > 0 && [llength $outside] == 0}] input_region \
            "[expr {$members - [llength $outside]}] of $members cells of the input FIFO, the unpacker's accept side and the ring node west of x = [microns $macro_west] um[expr {[llength $outside] ? ", outside: [lrange $outside 0 4]" : ""}]"
    }

    # Keep-outs
    set zones {}
    set halos 0
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend zones [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            incr halos
            lappend zones [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend zones [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone owner x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend intruders "[$inst getName] in $owner"
            }
        }
    }
    result [expr {[llength $intruders] == 0}] keep_outs \
        "[llength $intruders] cells inside [llength $zones] macro halos and hard blockages ($halos macros declare a halo)[expr {[llength $intruders] ? ", such as [join [lrange $intruders 0 4] {; }]" : ""}]"

    # Macro supply
    set unfed {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set count 0
            if {$net ne "NULL"} {
                foreach swire [$net getSWires] {
                    foreach shape [$swire getWires] {
                        if {![$shape isVia]} continue
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} { set via [$shape getBlockVia] }
                        if {[[$via getBottomLayer] getName] ne "M4"} continue
                        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} { incr count }
                    }
                }
            }
            if {$count == 0} { lappend unfed "[$inst getName] $net_name" }
        }
    }
    result [expr {[llength $unfed] == 0}] macro_supply "vias onto the M4 supply strips of every macro, missing on [llength $unfed]: [join $unfed {, }]"

    # Pins
    set groups {
        west {{ring_in_*} {code_*} {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in*} {fill_*}}
        east {{ring_out_*} {wt_*} {scan_out*}}
    }
    set misplaced {}
    set bad_layers {}
    set spans {}
    set placed_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
        if {![llength $boxes]} {
            lappend misplaced "$name (no pin shape)"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend bad_layers "$name on $layer" }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "none"}]
        lappend placed_pins [list $side $y $name [string tolower [$bterm getIoType]] $layer]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } else {
            lappend misplaced "$name at [microns $x] [microns $y]"
            continue
        }
        set group ""
        dict for {side patterns} $groups {
            for {set index 0} {$index < [llength $patterns]} {incr index} {
                foreach pattern [lindex $patterns $index] {
                    if {$group eq "" && [string match $pattern $name]} { set group [list $side $index] }
                }
            }
        }
        if {$group eq "" || [lindex $group 0] ne $edge} {
            lappend misplaced "$name on the $edge edge"
            continue
        }
        dict lappend spans $group $y
    }
    result [expr {[llength $misplaced] == 0}] pin_edges \
        "[llength $misplaced] signal pins off their west or east edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 7] {, }]" : ""}]"
    result [expr {[llength $bad_layers] == 0}] pin_layers "[llength $bad_layers] signal pins above M7 [join [lrange $bad_layers 0 7] {, }]"
    set order_ok 1
    set order_text {}
    dict for {side patterns} $groups {
        set previous ""
        for {set index 0} {$index < [llength $patterns]} {incr index} {
            if {![dict exists $spans [list $side $index]]} {
                set order_ok 0
                lappend order_text "no [lindex $patterns $index] pins"
                continue
            }
            set ys [dict get $spans [list $side $index]]
            set top [tcl::mathfunc::max {*}$ys]
            set bottom [tcl::mathfunc::min {*}$ys]
            lappend order_text "[lindex [lindex $patterns $index] 0] [microns $top]-[microns $bottom]"
            if {$previous ne "" && $top >= $previous} { set order_ok 0 }
            set previous $bottom
        }
    }
    result $order_ok pin_order "north to south: [join $order_text {, }] um"

    # Pin record
    # The pins of a lane count are fixed at its freeze, and its record lists
    # them edge by edge from north to south with direction, layer and place.
    set pin_records {2 doc/pin_order.csv 1 doc/pin_order_1l.csv}
    if {![dict exists $pin_records $lanes]} {
        result 0 pin_record "no pin record for $lane_text"
    } elseif {![file readable [dict get $pin_records $lanes]]} {
        result 0 pin_record "cannot read [dict get $pin_records $lanes]"
    } else {
        set record_file [dict get $pin_records $lanes]
        set channel [open $record_file]
        set recorded {}
        foreach line [split [read $channel] \n] {
            if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
            lappend recorded [split $line ,]
        }
        close $channel
        set placed_pins [lsort -integer -decreasing -index 1 $placed_pins]
        set rows {}
        set order [dict create]
        foreach pin [concat {*}[lmap side {west east none} { lsearch -all -inline -exact -index 0 $placed_pins $side }]] {
            lassign $pin side y name direction layer
            dict incr order $side
            lappend rows [list $side [dict get $order $side] $name $direction $layer [format %.3f [expr {$y / double($dbu)}]]]
        }
        set differences {}
        for {set index 0} {$index < max([llength $rows], [llength $recorded])} {incr index} {
            set mine [lindex $rows $index]
            set theirs [lindex $recorded $index]
            if {$mine ne $theirs} { lappend differences "[join $mine ,] where the record has [join $theirs ,]" }
        }
        result [expr {[llength $differences] == 0}] pin_record \
            "[llength $rows] signal pins against [llength $recorded] in $record_file for $lane_text, [llength $differences] rows differ in edge, order, direction, layer or place[expr {[llength $differences] ? ": [join [lrange $differences 0 3] {; }]" : ""}]"
    }

    # Supply layers
    # Straps below M8 may only stand over a macro, where they stack the grid
    # down to the macro's own M4 supply strips. They may reach 0.3 um past it
    # to meet the rail along the core's edge.
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
    }
    proc over_macro {shape boxes} {
        foreach box $boxes {
            set reach 300
            if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
                && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
                return 1
            }
        }
        return 0
    }
    set wrong_supply {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                set type [$shape getWireShapeType]
                set low_strap [expr {$type in {STRIPE RING} && $layer ni {M8 M9}}]
                if {$low_strap && $layer in {M5 M6 M7} && [over_macro $shape $macro_boxes]} continue
                if {($type eq "FOLLOWPIN" && $layer ni {M1 M2}) || $low_strap} {
                    dict incr wrong_supply "[$net getName] $type $layer"
                }
            }
        }
    }
    result [expr {[dict size $wrong_supply] == 0}] supply_layers "rails on M1 and M2, straps on M8 and M9, lower straps only over macros[expr {[dict size $wrong_supply] ? ", found $wrong_supply" : ""}]"

    # Signal routing layers
    set routed 0
    set high {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
                if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { dict incr high $layer }
            }
        }
    }
    if {$routed} {
        result [expr {[dict size $high] == 0}] signal_layers "$routed routed nets on M1 to M7[expr {[dict size $high] ? ", paths above: $high" : ""}]"
    } else {
        lappend lines "note  signal_layers: no signal net is routed yet, so only pin layers were held to M1 to M7"
    }


    # Spare cells
    # Counted by cluster, type and region against the plan. Each cluster must
    # be whole and compact, its inputs tied low by its own tie cell, its
    # outputs open and its flops on clk. Lattice clusters must lie in their
    # region, unit clusters among their unit's registers. A spare that a
    # change has used, named in the file of CHECK_SPARES_USED, is counted
    # but not held to the ties, and must no longer be free.
    set spares_used {}
    set used_file [setting CHECK_SPARES_USED ""]
    if {$used_file ne ""} {
        set file [open $used_file]
        foreach line [split [read $file] "\n"] {
            set line [string trim $line]
            if {$line ne "" && ![string match "#*" $line]} { lappend spares_used $line }
        }
        close $file
    }
    set used_found {}
    source flow/spare_plan.tcl
    set regions [spare_regions $block]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(.+)_tie_low$} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tie_low $name]} continue
        set owner ""
        dict for {cluster members} $clusters {
            if {[string first spare_${cluster}_ $name] == 0} { set owner $cluster }
        }
        if {$owner eq ""} { set owner "(no tie cell)" }
        dict lappend clusters $owner $inst
    }

    set expected_clusters {}
    dict for {region shape} $spare_lattice {
        lassign $shape columns rows
        set count [expr {$columns * $rows * [llength [dict get $regions $region]]}]
        for {set index 0} {$index < $count} {incr index} { lappend expected_clusters ${region}_$index }
    }
    set unit_registers [dict create]
    dict for {unit entry} $spare_units {
        lassign $entry pattern count
        set registers [lmap inst [$block getInsts] {
            expr {[string match $pattern [$inst getName]] && [kind_of $inst] eq "flop" && ![string match spare_* [$inst getName]] ? $inst : [continue]}
        }]
        if {![llength $registers]} continue
        dict set unit_registers $unit $registers
        for {set index 0} {$index < $count} {incr index} { lappend expected_clusters ${unit}_$index }
    }

    set problems {}
    set by_region [dict create]
    set centres {}
    set spare_flops {}
    foreach cluster [lsort [dict keys $clusters]] {
        set members [dict get $clusters $cluster]
        if {$cluster ni $expected_clusters} { lappend problems "cluster $cluster is not in the plan" }
        set types [dict create]
        set xs {}
        set ys {}
        set tie_net NULL
        foreach inst $members {
            set master [[$inst getMaster] getName]
            if {[string match *_tie_low [$inst getName]]} {
                set tie_net [[$inst findITerm L] getNet]
            } else {
                dict incr types $master
            }
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            set region [spare_region_of $regions [lindex $xs end] [lindex $ys end]]
            if {$region eq ""} { set region outside }
            dict set by_region $region $master [expr {[dict exists $by_region $region $master] ? [dict get $by_region $region $master] + 1 : 1}]
        }
        foreach {master count} $spare_cluster {
            set found [expr {[dict exists $types $master] ? [dict get $types $master] : 0}]
            if {$found != $count} { lappend problems "cluster $cluster has $found $master, plan $count" }
        }
        foreach master [dict keys $types] {
            if {![dict exists $spare_cluster $master]} { lappend problems "cluster $cluster has [dict get $types $master] $master, which the plan does not list" }
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width > 10 * $dbu || $height > 10 * $dbu} {
            lappend problems "cluster $cluster spreads over [microns $width] x [microns $height] um"
        }
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        lappend centres [list $x $y]

        set lattice_region [regsub {_[0-9]+$} $cluster ""]
        if {[dict exists $spare_lattice $lattice_region]} {
            if {[spare_region_of $regions $x $y] ne $lattice_region} {
                lappend problems "cluster $cluster lies at [microns $x] [microns $y] um, outside $lattice_region"
            }
        } elseif {[dict exists $unit_registers $lattice_region]} {
            set registers [dict get $unit_registers $lattice_region]
            set rxs [lmap inst $registers { [$inst getBBox] xMin }]
            set rys [lmap inst $registers { [$inst getBBox] yMin }]
            set margin [expr {5 * $dbu}]
            if {$x < [tcl::mathfunc::min {*}$rxs] - $margin || $x > [tcl::mathfunc::max {*}$rxs] + $margin ||
                $y < [tcl::mathfunc::min {*}$rys] - $margin || $y > [tcl::mathfunc::max {*}$rys] + $margin} {
                lappend problems "cluster $cluster lies at [microns $x] [microns $y] um, away from the registers of $lattice_region"
            }
        }

        foreach inst $members {
            if {[string match *_tie_low [$inst getName]]} continue
            if {[$inst getName] in $spares_used} {
                lappend used_found [$inst getName]
                set free 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
                    set net [$iterm getNet]
                    if {[$iterm isInputSignal] && ($tie_net eq "NULL" || $net ne $tie_net)} { set free 0 }
                    if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
                }
                if {$free} { lappend problems "[$inst getName] is listed as used but is still free" }
                if {[kind_of $inst] eq "flop"} { lappend spare_flops $inst }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$pin eq "CLK"} {
                        set source [source_of $net]
                        if {$source ne "clk"} { lappend problems "[$inst getName] CLK comes from $source, not clk" }
                    } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
                        lappend problems "[$inst getName] $pin is not on the cluster's tie net"
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend problems "[$inst getName] $pin drives [$net getName]"
                }
            }
            if {[kind_of $inst] eq "flop"} { lappend spare_flops $inst }
        }
    }
    foreach cluster $expected_clusters {
        if {![dict exists $clusters $cluster]} { lappend problems "planned cluster $cluster is missing" }
    }
    foreach name $spares_used {
        if {$name ni $used_found} { lappend problems "$name is listed as used but is no spare of this design" }
    }

    set region_text {}
    foreach region {west library_band library_channels gather_band gather_channels east outside} {
        if {![dict exists $by_region $region]} continue
        set cells 0
        set parts {}
        dict for {master count} [dict get $by_region $region] {
            incr cells $count
            lappend parts "$count [lindex [split $master _] 0]"
        }
        lappend region_text "$region $cells ([join $parts {, }])"
    }
    set spare_cells [tcl::mathop::+ 0 {*}[lmap cluster [dict keys $clusters] { llength [dict get $clusters $cluster] }]]
    result [expr {[llength $problems] == 0 && [dict size $clusters] > 0}] spares \
        "[dict size $clusters] clusters of [llength $expected_clusters] planned, $spare_cells cells with their tie cells, [llength $used_found] used by a change; by region: [join $region_text {; }][expr {[llength $problems] ? "; [llength $problems] problems: [join [lrange $problems 0 7] {; }]" : ""}]"

    # Reach from any point of the standard-cell area to a whole cluster
    set step [expr {2 * $dbu}]
    set worst 0
    set worst_place ""
    dict for {region boxes} $regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            for {set x $x0} {$x <= $x1} {incr x $step} {
                for {set y $y0} {$y <= $y1} {incr y $step} {
                    set nearest ""
                    foreach centre $centres {
                        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                    }
                    if {$nearest eq ""} { set nearest [expr {1 << 40}] }
                    if {$nearest > $worst} {
                        set worst $nearest
                        set worst_place "[microns $x] [microns $y]"
                    }
                }
            }
        }
    }
    result [expr {[llength $centres] > 0 && $worst <= $spare_reach_um * $dbu}] spare_reach \
        "every point of the standard-cell area within [microns $worst] um of a whole cluster (worst at $worst_place um; plan [format %.0f $spare_reach_um])"

    # Scan chains
    set flops {}
    foreach inst [$block getInsts] {
        if {[kind_of $inst] eq "flop"} { lappend flops $inst }
    }
    set on_chain [dict create]
    set chain_text {}
    set chains_ok 1
    set chain_count [llength [lmap bterm [$block getBTerms] { expr {[string match {scan_in\[*\]} [$bterm getName]] ? 1 : [continue]} }]]
    if {$chain_count == 0} {
        set chains_ok 0
        lappend chain_text "no scan_in ports"
    }
    # The last chain is the ring clock's.
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set expected_clock [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
        if {$port eq "NULL"} {
            set chains_ok 0
            lappend chain_text "chain $chain: no scan_in port"
            continue
        }
        set net [$port getNet]
        set length 0
        set inversions 0
        set clocks {}
        set last ""
        set problem ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set problem "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            lassign [lindex $loads 0] type target parity
            set inversions [expr {$inversions + $parity}]
            if {$type eq "port"} {
                if {$target ne "scan_out\[$chain\]"} { set problem "ends on $target" }
                break
            }
            if {[dict exists $on_chain $target]} {
                set problem "[$target getName] is on chain [dict get $on_chain $target] too"
                break
            }
            if {$last ne "" && [regexp {^(.*)first_stage} [$last getName] -> prefix] && [string first $prefix [$target getName]] != 0} {
                set problem "synchronizer stage [$last getName] feeds [$target getName]"
                break
            }
            dict set on_chain $target $chain
            incr length
            dict incr clocks [source_of [[$target findITerm CLK] getNet]]
            set enable [source_of [[$target findITerm SE] getNet]]
            if {$enable ne "scan_en"} {
                set problem "[$target getName] takes its scan enable from $enable"
                break
            }
            set info [master_info [$target getMaster]]
            if {"Q" ni [dict get $info outputs]} { incr inversions }
            set output [expr {"Q" in [dict get $info outputs] ? "Q" : [lindex [dict get $info outputs] 0]}]
            set net [[$target findITerm $output] getNet]
            set last $target
        }
        if {$problem eq "" && $last ne "" && [string match *first_stage* [$last getName]]} {
            set problem "ends on synchronizer stage [$last getName]"
        }
        if {$problem eq "" && [dict keys $clocks] ne [list $expected_clock]} {
            set problem "clocked by [dict keys $clocks], not $expected_clock alone"
        }
        if {$problem eq "" && $length == 0} { set problem "holds no flop" }
        if {$problem ne ""} { set chains_ok 0 }
        lappend chain_text "chain $chain: $length flops on $expected_clock, [expr {$inversions % 2 ? "inverting" : "non-inverting"}][expr {$problem ne "" ? ", $problem" : ""}]"
    }
    result $chains_ok scan_chains [join $chain_text {; }]

    set off_chain {}
    foreach inst $flops {
        if {![dict exists $on_chain $inst]} { lappend off_chain $inst }
    }
    set synchronizers [lmap inst $off_chain {
        expr {"SETN" in [dict get [master_info [$inst getMaster]] pins] || "RESETN" in [dict get [master_info [$inst getMaster]] pins] ? $inst : [continue]}
    }]
    # Spare flops stay off the chains, so that a fix which takes one does
    # not break a chain.
    set off_spares [lmap inst $off_chain { expr {$inst in $spare_flops ? $inst : [continue]} }]
    set off_other [lmap inst $off_chain { expr {$inst in $spare_flops ? [continue] : $inst} }]
    set spares_on [lmap inst $spare_flops { expr {[dict exists $on_chain $inst] ? [$inst getName] : [continue]} }]
    set names [lmap inst [lrange $off_other 0 7] { $inst getName }]
    result [expr {[llength $off_other] == 4 && [llength $synchronizers] == 4 && [llength $spares_on] == 0}] scan_coverage \
        "[dict size $on_chain] of [llength $flops] flops on chains, [llength $off_chain] off them: [llength $off_spares] spare flops (spare_*_SDFHx1_*)[expr {[llength $spares_on] ? " with [llength $spares_on] more on chains ([join [lrange $spares_on 0 3] {, }])" : ""}] and [llength $off_other] others ([join $names {, }]), which must be exactly the four reset synchronizer flops"
} message]} {
    result 0 run "the check could not run: $message"
}

finish
