# Scan swap: every flip-flop becomes a scan flop of like drive

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flip-flops and their scan twins
# The asynchronous-clear flops of the two reset synchronizers have no scan twin
# and stay as they are.
set swaps {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        lappend swaps [list $inst $twin]
    } elseif {[string match DFFASRHQN* $master]} {
        lappend unscanned [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan swap: [$inst getName] is a $master, which has no scan twin"
    }
}
if {[llength $unscanned] != 4} {
    error "scan swap: expected the four reset synchronizer flops, found [llength $unscanned]: $unscanned"
}

# Swap
# The masters differ in their pins, so each flop is rebuilt under its own name
# and takes over the old flop's nets, supplies included.
# SI is tied to the flop's own QN until the chains are stitched after placement.
foreach swap $swaps {
    lassign $swap old master_name
    set name [$old getName]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan swap: no master $master_name"
    }
    $old rename "${name}_swapped"
    set new [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN VDD VSS} {
        set net [[$old findITerm $pin] getNet]
        if {$net eq "NULL" && $pin eq "QN"} {
            set net [odb::dbNet_create $block "${name}_QN"]
        }
        if {$net eq "NULL"} {
            error "scan swap: $name has no net on $pin"
        }
        [$old findITerm $pin] disconnect
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $scan_enable
    [$new findITerm SI] connect [[$new findITerm QN] getNet]
    odb::dbInst_destroy $old
}

puts [format "Scan swap: %d flip-flops swapped, %d reset synchronizer flops left: %s" \
    [llength $swaps] [llength $unscanned] [join [lsort $unscanned] ", "]]
