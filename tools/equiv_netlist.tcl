# Placed netlist for the equivalence check, written by laypnr from the placed database

read_db $env(FLOW_BUILD)/2_place.odb
set block [ord::get_db_block]

# Cells without signal pins (taps, end caps) have no function to compare
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells $physical $env(FLOW_BUILD)/2_place.v

# The reference has no scan outputs, so the copy for the check loses them too.
# Placement holds every port net, so the hold is taken off first.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $env(EQUIV_NETLIST)
