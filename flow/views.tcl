# Hand-off views of the final layout, one timing corner a session

set setup_procedures_only 1
source flow/setup.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# One corner only
# With several corners loaded, a timing model takes the slow clock-to-output
# into the fast view and hides hold at the top.
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
    }
}
foreach master {fakeram7_256x256 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$master.lib
}
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "7_eco"}]
read_db $build/$layout.odb

# Constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the views are timed from a copy of the functional constraints
# without set_driving_cell. The integrating level gives its own drivers.
set constraints $build/view_constraints/$corner
file mkdir $constraints
foreach file [glob constraints/*.sdc] {
    set source [open $file]
    set copy [open $constraints/[file tail $file] w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" [string trimleft $line]]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
}
set ::clock_tree_built 1
read_sdc $constraints/[file tail $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# Extracted wires
# The extraction rules have one process corner, so one SPEF serves all.
if {$corner eq "SS"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$design.spef
    read_spef $views/$design.spef
} else {
    extract_timing_parasitics $platform/rcx_patterns.rules
}

# Timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Constraints as read, for the integrating level
# write_sdc leaves out the setting that times the reset pins through the
# synchronizers' clear arcs to the outputs, so it is added again.
proc write_mode_sdc {file} {
    write_sdc $file
    set constraints [open $file a]
    puts $constraints "set ::sta_preset_clear_arcs_enabled 1"
    close $constraints
}

# Layout views and both modes' constraints, written once from the slow session
# Taps, end caps and fillers have no signal pins and stay out of the netlist.
if {$corner eq "SS"} {
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
        set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
    write_abstract_lef $views/$design.lef
    write_verilog -remove_cells $physical $views/$design.v
    write_mode_sdc $views/${design}_func.sdc
    file copy -force $build/$layout.gds $views/$design.gds

    # Shift mode constraints
    # The first set_mode drops the functional constraints, so it comes after
    # every view that is timed in functional mode.
    set_mode shift
    read_sdc $constraints/${design}_shift.sdc
    set_propagated_clock [all_clocks]
    write_mode_sdc $views/${design}_shift.sdc
}
