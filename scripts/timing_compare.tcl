# ============================================================================
# timing_compare.tcl   worst endpoints in the flow's or sign-off's setup
# ============================================================================

# Environment: COMPARE_VIEW (flow, route or signoff), COMPARE_DB (layout),
# COMPARE_OUT (folder), COMPARE_CORNER (signoff view: ss, tt or ff),
# COMPARE_SPEF (signoff view: read this file in place of an extraction),
# COMPARE_LIST (endpoints reported in full beside the worst), COMPARE_COUNT,
# COMPARE_ROUTER_EXTRACTION (flow view).

source flow/common.tcl

set view   $::env(COMPARE_VIEW)
set out    $::env(COMPARE_OUT)
set count  [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 100}]
file mkdir $out

set corner_libs  [dict create ss $::env(LIB_SS) tt $::env(LIB_TT) ff $::env(LIB_FF)]
set corner_rules [dict create ss $::env(RCX_MAX) tt $::env(RCX_NOM) ff $::env(RCX_MIN)]

# ----------------------------------------------------------------------------
# Flow view, as the ECO stage reads it
# ----------------------------------------------------------------------------

source flow/level.tcl
source_settings eco

proc load_flow {} {
    read_kit
    read_db $::env(COMPARE_DB)
    read_constraints
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_false_path -setup -from [get_ports $::eco_held_inputs]
    # COMPARE_ROUTER_EXTRACTION=1 times the router's own extraction, as
    # the ECO stage of release 1.1 did; the route view times the route
    # stage's estimates from the global routes.
    set router [expr {[info exists ::env(COMPARE_ROUTER_EXTRACTION)] && $::env(COMPARE_ROUTER_EXTRACTION)}]
    if {$::view eq "route"} {
        estimate_parasitics -global_routing
    } elseif {!$router && [llength [info procs extract_corners]]} {
        extract_corners [file join $::out spef]
    } else {
        file mkdir [file join $::out spef]
        foreach corner {ss tt ff} {
            extract_parasitics -ext_model_file [dict get $::corner_rules $corner]
            write_spef [file join $::out spef $corner.spef]
            read_spef -corner $corner [file join $::out spef $corner.spef]
        }
    }
    return {ss tt ff}
}

# ----------------------------------------------------------------------------
# Sign-off view: one corner a session, SDC read between two reads of the
# parasitics, clocks propagated, on-chip variation
# ----------------------------------------------------------------------------

proc load_signoff {corner} {
    define_corners $corner
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty [dict get $::corner_libs $corner]
    read_liberty $::env(SRAM_LIB)
    read_db $::env(COMPARE_DB)

    if {[info exists ::env(COMPARE_SPEF)] && $::env(COMPARE_SPEF) ne ""} {
        set spef $::env(COMPARE_SPEF)
    } else {
        set def [file join $::out layout.def]
        set spef [file join $::out $corner.spef]
        write_def $def
        exec env EXTRACT_DEF=$def EXTRACT_RULES=[dict get $::corner_rules $corner] EXTRACT_SPEF=$spef \
            openroad -no_splash -no_init -exit -threads 1 flow/extract.tcl > [file join $::out extract.log] 2>@1
        file delete $def
    }
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $spef
    return [list $corner]
}

if {$view in {flow route}} {
    set corners [load_flow]
} else {
    set corners [load_signoff $::env(COMPARE_CORNER)]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Numbers of one path end, in ns: slack, capture latency, reconvergence
# credit, uncertainty and check margin. Launch latency and the cell and
# wire delays come from the path's points in the JSON report.
proc end_row {corner side end} {
    set capture [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
    set crpr    [$end check_crpr]
    set margin  [$end margin]
    set target  [$end target_clk_arrival]
    set required [$end data_required_time]
    if {$side eq "max"} {
        set uncertainty [expr {$target + $crpr - $margin - $required}]
    } else {
        set uncertainty [expr {$required - $target + $crpr - $margin}]
    }
    list $corner $side [sta::get_full_name [$end pin]] [sta::get_full_name [get_property $end startpoint]] \
        [ns [$end slack]] [ns $capture] [ns $crpr] [ns $uncertainty] [ns $margin] \
        [ns [$end data_arrival_time]] [ns $required]
}

proc end_json {corner side pin} {
    with_output_to_variable text {
        report_checks -to $pin -path_delay $side -scenes $corner -format json -digits 8 \
            -group_path_count 1 -endpoint_path_count 1
    }
    string trim $text
}

set listed {}
if {[info exists ::env(COMPARE_LIST)] && [file exists $::env(COMPARE_LIST)]} {
    set in [open $::env(COMPARE_LIST)]
    foreach line [split [read $in] \n] {
        if {[llength $line] == 3} { dict set listed [lindex $line 0],[lindex $line 1] [lindex $line 2] 1 }
    }
    close $in
}

set rows [open [file join $out ends.tsv] w]
puts $rows [join {corner side endpoint startpoint slack capture crpr uncertainty margin arrival required} \t]
set slacks [open [file join $out slacks.tsv] w]
foreach corner $corners {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
            -endpoint_path_count 1 -sort_by_slack]
        set wanted [expr {[dict exists $listed $corner,$side] ? [dict get $listed $corner,$side] : {}}]
        set index 0
        set seen {}
        set paths {}
        foreach end $ends {
            set pin [sta::get_full_name [$end pin]]
            if {[dict exists $seen $pin]} continue
            dict set seen $pin 1
            puts $slacks "$corner\t$side\t$pin\t[ns [$end slack]]"
            if {$index < $count || [dict exists $wanted $pin]} {
                puts $rows [join [end_row $corner $side $end] \t]
                lappend paths [end_json $corner $side [$end pin]]
            }
            incr index
        }
        set json [open [file join $out paths_${corner}_$side.json] w]
        puts $json "\[[join $paths ,\n]\]"
        close $json
        report_checks -path_delay $side -scenes $corner -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 > [file join $out paths_${corner}_$side.rpt]
    }
}
close $rows
close $slacks
write_sdc -no_timestamp -digits 4 [file join $out read.sdc]
utl::report "Compare: $view view of $::env(COMPARE_DB) written to $out"
