# Scan stitch: eight chains by location after the first global placement

set block [ord::get_db_block]
set core_chains 7
set ring_chain $core_chains

proc is_sequential {master} {
    expr {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Clock domain of a clock pin
# The clock is followed back through buffers, inverters and clock gates to
# its port.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc clock_pin {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# Registers and macros reached from a net, forwards or backwards through logic
proc sequential_cone {start direction} {
    set found {}
    set seen [dict create]
    set nets [list $start]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        if {$direction eq "backward"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set iterms [list $driver]
        } else {
            set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[is_sequential [$inst getMaster]]} {
                lappend found $inst
                continue
            }
            foreach next [$inst getITerms] {
                set wanted [expr {$direction eq "backward" ? [$next isInputSignal] : [$next isOutputSignal]}]
                if {$wanted} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Scan flops by clock
# SI still carries the flop's own QN from the swap, and is freed first.
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_domain [$inst findITerm CLK]]
    if {$clock ni {clk ring_clk}} {
        error "scan stitch: [$inst getName] is clocked by '$clock', neither clk nor ring_clk"
    }
    dict set domain $inst $clock
    lappend flops $inst
    [$inst findITerm SI] disconnect
}

proc domain_of {inst} {
    if {[dict exists $::domain $inst]} {
        return [dict get $::domain $inst]
    }
    set clock [clock_domain [clock_pin $inst]]
    dict set ::domain $inst $clock
    return $clock
}

# Synchronizer pairs
# A flop whose data comes from the other clock is the first stage of a
# synchronizer when it feeds exactly one flop of its own clock. That second
# stage is stitched right behind it, so the first stage drives nothing else
# and never ends a chain.
set ring_flops [lmap inst $flops {expr {[dict get $domain $inst] eq "ring_clk" ? $inst : [continue]}}]
set crossing_ends {}
foreach inst $ring_flops {
    foreach source [sequential_cone [[$inst findITerm D] getNet] backward] {
        if {[domain_of $source] eq "clk"} {
            lappend crossing_ends $inst
        }
    }
    foreach sink [sequential_cone [[$inst findITerm QN] getNet] forward] {
        if {[is_scan_flop $sink] && [domain_of $sink] eq "clk"} {
            lappend crossing_ends $sink
        }
    }
}
set crossing_ends [lsort -unique $crossing_ends]

set follower [dict create]
foreach first $crossing_ends {
    set sinks [sequential_cone [[$first findITerm QN] getNet] forward]
    if {[llength $sinks] == 1 && [is_scan_flop [lindex $sinks 0]]
            && [dict get $domain [lindex $sinks 0]] eq [dict get $domain $first]} {
        dict set follower $first [lindex $sinks 0]
    }
}
set second_stages [dict values $follower]

# Stitching units
# A unit is a lone flop or a synchronizer pair, placed where its first flop is.
proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set units {clk {} ring_clk {}}
foreach inst $flops {
    if {$inst in $second_stages} continue
    set members [list $inst]
    if {[dict exists $follower $inst]} {
        lappend members [dict get $follower $inst]
    }
    dict lappend units [dict get $domain $inst] [list {*}[location $inst] $members]
}

# Chains
# The clk flops are cut into seven bands of equal count from south to north,
# and every chain runs west to east along its band, from its scan_in pin on the
# west edge to its scan_out pin on the east edge. The ring_clk flops sit in the
# input region and form the eighth chain, ordered along its longer side.
proc flatten {units} {
    set flat {}
    foreach unit $units {
        lappend flat {*}[lindex $unit 2]
    }
    return $flat
}

proc order_along {units} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width >= $height} {
        return [lsort -real -index 0 [lsort -real -index 1 $units]]
    }
    return [lsort -real -index 1 [lsort -real -index 0 $units]]
}

set core_units [lsort -real -index 1 [lsort -real -index 0 [dict get $units clk]]]
set core_total [llength [flatten $core_units]]
set chains [dict create]
set band 0
set band_units {}
set taken 0
foreach unit $core_units {
    lappend band_units $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round(double($core_total) * ($band + 1) / $core_chains) && $band < $core_chains - 1} {
        dict set chains $band [order_along $band_units]
        set band_units {}
        incr band
    }
}
dict set chains $band [order_along $band_units]
dict set chains $ring_chain [order_along [dict get $units ring_clk]]

# A crossing end other than a synchronizer's first stage may not end a chain
# either, so it trades places with the unit before it.
dict for {index ordered} $chains {
    set last [lindex $ordered end 2 end]
    if {$last in $crossing_ends && [llength $ordered] > 1} {
        dict set chains $index [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
}

# Wiring
# SDFH flops have QN only, so every flop passes on the complement of what it
# shifts in and a chain of odd length inverts. The RTL ties scan_out low, and
# that tie cell is removed.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
dict for {index ordered} $chains {
    set members [flatten $ordered]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied [port_net "scan_out\[$index\]"]
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "scan stitch: scan_out\[$index\] is driven by [$inst getName], not by a tie cell"
        }
        $iterm disconnect
        set connected 0
        foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                incr connected
            }
        }
        if {$connected == 0} {
            odb::dbInst_destroy $inst
        }
    }
    $out_port disconnect
    if {[$tied getTermCount] == 0} {
        odb::dbNet_destroy $tied
    }
    $out_port connect $previous

    set clock [dict get $domain [lindex $members 0]]
    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $members]"
    foreach inst $members {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts [format "Scan chain %d on %s: %d flops" $index $clock [llength $members]]
}
close $report

# Every scan flop on exactly one chain
set stitched 0
dict for {index ordered} $chains {
    incr stitched [llength [flatten $ordered]]
}
if {$stitched != [llength $flops]} {
    error "scan stitch: $stitched flops stitched of [llength $flops]"
}
puts [format "Scan stitch: %d flops in %d chains, %d synchronizer pairs kept together" \
    [llength $flops] [dict size $chains] [dict size $follower]]
