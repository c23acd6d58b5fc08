# Clock insertion, skew and port register spread at one corner, run by scripts/clock_skew.sh

set corner $::env(SKEW_CORNER)
set def $::env(SKEW_DEF)
set spef $::env(SKEW_SPEF)
set tree [expr {[info exists ::env(SKEW_TREE)] ? $::env(SKEW_TREE) : "builder"}]
set limit_ps 30.0
set failed 0

# Targets of a designed distribution
set tap_spread_ps 5.0
set macro_lead_ps 50.0
set macro_lead_band_ps 10.0
set macro_lead_least_ps 30.0

proc verdict {pass} {
    if {!$pass} { incr ::failed }
    expr {$pass ? "PASS" : "FAIL"}
}

proc mid_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers below a tap, with their levels counted in buffers and gates from
# the tap's output
proc tap_leaves {iterm {level 1}} {
    set leaves {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output $pin }
        }
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && $output ne ""} {
            lappend leaves {*}[tap_leaves $output [expr {$level + 1}]]
        } else {
            lappend leaves [list [$inst getName]/[[$load getMTerm] getName] $level]
        }
    }
    return $leaves
}

proc clock_buffers {net} {
    set count 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
        if {![string match ICG* [[$inst getMaster] getName]]} { incr count }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr count [clock_buffers [$pin getNet]] }
        }
    }
    return $count
}

if {[catch {
    foreach path [list $def $spef] {
        if {$path ne "estimate" && ![file readable $path]} { error "cannot read $path" }
    }

    # Technology, cells and macros
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    set macro_masters {fakeram7_256x256 fakeram_256x128}
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }

    # Routed design
    read_def $def
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/utrera_cbd_func.sdc"}]
    if {$spef eq "estimate"} {
        # Clock tree stage: wires estimated from the placement as the flow does
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "no annotation report" }
    set unannotated 0
    foreach {match name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
    }
    if {$unannotated > 0} { error "$unannotated loaded nets have no parasitics in $spef" }

    # Port paths of the functional interfaces
    set inputs [get_ports {code_tdata[*] code_tvalid code_tlast fill_data[*] fill_addr[*] fill_valid wt_ready
                           ring_in_valid ring_in_flit[*]}]
    set outputs [get_ports {code_tready fill_ready wt_data[*] wt_valid wt_last ring_out_valid ring_out_flit[*]}]
    set port_cells {}
    foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [sta::get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }

    foreach clock {clk ring_clk} {
        set flops {}
        set macros {}
        set ports {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $macro_masters} continue
            set time [mid_arrival $pin]
            lappend flops $time
            if {[dict exists $port_cells [get_full_name $cell]]} {
                lappend ports [list $time [get_full_name $pin]]
            }
        }
        if {![llength $flops]} { error "no register is clocked by $clock" }

        # Registers
        set average [mean $flops]
        set early [tcl::mathfunc::min {*}$flops]
        set late [tcl::mathfunc::max {*}$flops]
        puts [format "%s %s: %d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
            $corner $clock [llength $flops] $average $early $late [expr {$late - $early}]]

        # Macro clock pins
        if {$clock eq "clk"} {
            set library [llength [get_cells -quiet -filter "ref_name == fakeram7_256x256" *]]
            set gather [llength [get_cells -quiet -filter "ref_name == fakeram_256x128" *]]
            set macro_lanes [expr {$gather / 4}]
            if {$library != 4 || $macro_lanes == 0 || $gather != 4 * $macro_lanes} {
                error "found $library library and $gather gather macros, not 4 and 4 a lane"
            }
            set macro_names {}
            set macro_slews {}
            foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
                set pin [get_pins -of_objects $cell -filter "name == clk"]
                lappend macros [mid_arrival $pin]
                lappend macro_names [get_full_name $cell]
                lappend macro_slews [get_property $pin slew_max_rise]
            }
            if {[llength $macros] != $library + $gather} {
                error "found [llength $macros] macro clock pins, not [expr {$library + $gather}]"
            }
            set leads [lmap time $macros { expr {$average - $time} }]
            puts [format "%s %s: %d macro clock pins, %.1f to %.1f ps ahead of the register mean" \
                $corner $clock [llength $macros] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
            foreach name $macro_names lead $leads slew $macro_slews {
                puts [format "%s %s: macro %s %.1f ps ahead, edge %.1f ps" $corner $clock $name $lead $slew]
            }
        }

        # Designed distribution
        # The taps are the band buffers clock_tap_N. A branch is a tap with its
        # tree, or a register gate fed from a gate feeder with its pads and
        # tree. The checks hold the tap arrivals together, the same count of
        # levels below every branch, gates counted like buffers, and the macro
        # leads on the register mean. The shell script compares the insertion
        # and the clock buffers with release 1.6.
        if {$clock eq "clk"} {
            set block [ord::get_db_block]
            set taps [lsort -dictionary [lmap inst [$block getInsts] {
                expr {[regexp {^clock_tap_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
            }]]
            if {$tree eq "designed" && ![llength $taps]} { error "no tap of a designed distribution" }
            if {[llength $taps]} {
                set tap_times [lmap name $taps { mid_arrival [get_pins $name/A] }]
                set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
                puts [format "%s  %s %s: %d taps, arrivals %.1f to %.1f ps, spread %.1f ps, limit %.0f ps" \
                    [verdict [expr {$spread <= $tap_spread_ps}]] $corner $clock [llength $taps] \
                    [tcl::mathfunc::min {*}$tap_times] [tcl::mathfunc::max {*}$tap_times] $spread $tap_spread_ps]
                set heads $taps
                foreach inst [$block getInsts] {
                    if {![string match clock_gate_feeder_* [$inst getName]]} continue
                    foreach load [[[$inst findITerm Y] getNet] getITerms] {
                        if {![$load isOutputSignal]} { lappend heads [[$load getInst] getName] }
                    }
                }
                set depths {}
                foreach name $heads {
                    set head [$block findInst $name]
                    set output ""
                    foreach pin [$head getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output $pin }
                    }
                    set leaves [tap_leaves $output]
                    set levels [lsort -integer -unique [lmap leaf $leaves {lindex $leaf 1}]]
                    set times [lmap leaf $leaves { mid_arrival [get_pins [lindex $leaf 0]] }]
                    lappend depths [lindex $levels end]
                    set input [expr {[string match ICG* [get_property [get_cells $name] ref_name]] ? "CLK" : "A"}]
                    puts [format "%s %s: branch %s at %.1f ps, %d registers, mean %.1f ps, levels %s" $corner $clock \
                        $name [mid_arrival [get_pins $name/$input]] [llength $leaves] [mean $times] [join $levels ,]]
                }
                if {$corner eq "SS"} {
                    set same [expr {[llength [lsort -unique $depths]] == 1}]
                    puts [format "%s  %s %s: deepest register level below each of %d branches %s" [verdict $same] \
                        $corner $clock [llength $depths] [join [lsort -unique $depths] ,]]
                    set least [tcl::mathfunc::min {*}$leads]
                    set lead_mean [mean $leads]
                    set about [expr {abs($lead_mean - $macro_lead_ps) <= $macro_lead_band_ps && $least >= $macro_lead_least_ps}]
                    puts [format "%s  %s %s: macro leads %.1f to %.1f ps, mean %.1f ps, aim %.0f ps, least %.0f ps" \
                        [verdict $about] $corner $clock $least [tcl::mathfunc::max {*}$leads] $lead_mean \
                        $macro_lead_ps $macro_lead_least_ps]
                }
            }
            set buffers [clock_buffers [[$block findBTerm clk] getNet]]
            puts [format "%s %s: %d clock buffers and inverters" $corner $clock $buffers]
        }

        # Lane stages
        # Each stage is launched by the registers of the stage before it, and a
        # capture group clocked later than its launch group gains setup time.
        if {$clock eq "clk"} {
            set lanes [llength [get_cells -quiet {g_lane?*?.u_lane.g_datapath?0?.u_datapath.weight?0?*}]]
            if {$lanes == 0} { error "no lane round stage register found" }
            if {$lanes != $macro_lanes} { error "$lanes lanes of round stage registers, but gather macros for $macro_lanes" }
            for {set lane 0} {$lane < $lanes} {incr lane} {
                set path "g_lane?$lane?.u_lane.g_datapath?*?.u_datapath"
                set groups [list capture {u_gather_buffer.capture_*} scale "$path.*_scaled*" \
                    add "$path.*_added*" normalize "$path.*_normalized*" round "$path.weight*"]
                set launch ""
                foreach {stage pattern} $groups {
                    set times [lmap cell [get_cells -quiet $pattern] {
                        mid_arrival [get_pins -of_objects $cell -filter "is_clock"]
                    }]
                    if {![llength $times]} { error "no register of lane $lane stage $stage" }
                    if {$launch ne ""} {
                        puts [format "%s %s: lane %d %s stage, capture %.1f ps after launch (launch %.1f to %.1f, capture %.1f to %.1f ps)" \
                            $corner $clock $lane $stage [expr {[mean $times] - [mean $launch]}] \
                            [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] \
                            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
                    }
                    set launch $times
                }
            }
        }

        # Port registers
        if {![llength $ports]} { error "no port register is clocked by $clock" }
        set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $ports {
            list [expr {abs([lindex $entry 0] - $average)}] [lindex $entry 1]
        }]] 0]
        set verdict [expr {[lindex $worst 0] <= $limit_ps ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failed }
        puts [format "%s  %s %s: %d port registers, furthest %.1f ps from the mean (%s), limit %.0f ps" \
            $verdict $corner $clock [llength $ports] {*}$worst $limit_ps]
    }
} message]} {
    puts "FAIL  $corner: the measurement could not run: $message"
    exit 1
}

exit [expr {$failed ? 1 : 0}]
