# CI checks of the placed design in laypnr: constraints, endpoints, macros, supplies

set stage_input 2_place
source flow/setup.tcl
set block [ord::get_db_block]
set reports $build/reports
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "placed check failed: $text"
}

# Lines of a report that start with one of the patterns
proc report_lines {file patterns} {
    set stream [open $file]
    set found {}
    foreach line [split [read $stream] \n] {
        foreach pattern $patterns {
            if {[regexp $pattern $line]} {
                lappend found $line
                break
            }
        }
    }
    close $stream
    return $found
}

# Constraints and endpoints in each mode
# Each mode's SDC is read again with the timer's messages caught, and every
# warning or error of that read fails, since it names an object or clock that
# is missing. check_setup then lists unclocked registers, outputs without a
# delay and endpoints that nothing times.
foreach mode {func shift} {
    set file constraints/utrera_cbd_$mode.sdc
    if {$mode eq "func" && [info exists ::env(FLOW_SDC)]} {
        set file $::env(FLOW_SDC)
    }
    if {$mode ne "func"} {
        set_mode $mode
    }
    log_begin $reports/placed_sdc_$mode.log
    read_sdc $file
    log_end
    foreach line [report_lines $reports/placed_sdc_$mode.log {{^\[(WARNING|ERROR) STA-} {^Error}}] {
        fail "$mode constraints: $line"
    }

    check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -generated_clocks \
        > $reports/placed_setup_$mode.rpt
    foreach line [report_lines $reports/placed_setup_$mode.rpt {{^Warning:}}] {
        fail "$mode endpoints: $line"
    }
}

# Standard cell placement
if {[catch {check_placement -verbose -report_file_name $reports/placed_placement.rpt} message]} {
    fail "placement: $message"
}

# Macros
# Each macro must be placed inside the core, unrotated, on the manufacturing
# grid and clear of every other macro. Abutting macros do not overlap.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name is rotated ([$inst getOrient])"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
# Four library macros serve every configuration, and the gather row has a
# facing pair for each codebook of each lane.
set library 0
set gather 0
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { incr library }
        fakeram_256x128 { incr gather }
    }
}
if {$library != 4 || $gather == 0 || $gather % 4 || $library + $gather != [llength $macros]} {
    fail "expected 4 library macros and 4 gather macros a lane, found $library and $gather of [llength $macros] macros"
}

# Supplies
# Every supply pin of every cell and macro must be on a supply net, and each
# supply net must be one connected grid.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_pins]} {
    fail "[llength $open_pins] supply pins are unconnected, first [lrange $open_pins 0 9]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/placed_grid_$net.rpt} message]} {
        fail "supply grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "Placed checks: [llength $failures] failed"
    exit 1
}
puts "Placed checks: constraints, endpoints, placement, macros and supplies passed"
