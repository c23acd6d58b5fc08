# Synthesis of utrera_cbd with gatesyn, run from the repository root by tools/tools.mk

set top utrera_cbd
set out_dir $env(SYNTH_DIR)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir
set_thread_count $env(THREADS)

# Libraries at the slow corner
# The first library sets the units, and LVT comes first because it is the
# flavour of the flip-flops and clock gates. SLVT and RVT only add logic cells.
foreach flavour {LVT SLVT RVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach cells {L SL R} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${cells}_1x_220121a.lef
}
read_lef -library $lef_dir/fakeram7_256x256.lef
read_lef -library $lef_dir/fakeram_256x128.lef

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops go in at the floorplan. Flip-flops
# and clock gates other than LVT are barred, as are the platform's small
# cells that crowd the routing.
set_dont_use {
    DFFHQx4_* DFFLQ* SDF* DHL* DLL*
    *DFF*_SL *DFF*_R ICG*_SL ICG*_R
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Sources
# The revision comes from macros (NAME=VALUE words in SYNTH_DEFINES), since
# the testbench and sign-off read the RTL without parameter overrides.
set rtl_files [lsort [glob rtl/*.sv]]
set rtl_options [list -top $top]
if {[info exists env(SYNTH_LANES)] && $env(SYNTH_LANES) ne ""} {
    lappend rtl_options -parameter LANES=$env(SYNTH_LANES)
}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach define $env(SYNTH_DEFINES) {
        lappend rtl_options -define $define
    }
}
read_rtl {*}$rtl_options $rtl_files

# Registers as written
# Sign-off pairs the netlist's registers with the RTL's by name, so none may be
# dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The clock gates are instantiated in the RTL and must survive as cells.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

set cells [get_cells *]
set total [llength $cells]
set slvt [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_SL]]
set buffers 0
set ties 0
set area 0.0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match HB* $master]} { incr buffers }
    if {[string match TIE* $master]} { incr ties }
    if {![get_property $cell is_macro]} { set area [expr {$area + [get_property $cell area]}] }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "cells_without_buffers_and_ties [expr {$total - $buffers - $ties}]"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / $total}]]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "worst_slack_ps [format %.1f [worst_slack]]"
close $summary
