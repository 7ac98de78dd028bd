# ============================================================================
# common.tcl   kit, corners and checkpoints shared by every stage
# ============================================================================

source flow/level.tcl
source_settings common

set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set file [file join $::env(FLOW_HOOKS) $name.tcl]
        if {[file exists $file]} { uplevel #0 [list source $file] }
    }
}

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)

    define_corners ss tt ff
    read_liberty -corner ss $::env(LIB_SS)
    read_liberty -corner tt $::env(LIB_TT)
    read_liberty -corner ff $::env(LIB_FF)
    foreach corner {ss tt ff} { read_liberty -corner $corner $::env(SRAM_LIB) }
}

proc read_constraints {} {
    set ::cce_test_free 1
    read_sdc $::env(FLOW_SDC)

    # Both sign-off modes hold scan_en constant, and the flow leaves it free
    # only for hold repair of the shift paths. Its setup paths to the scan
    # outputs (-15 ns to the ring chain's, about -1 ns to the others) were
    # the worst ends of every setup repair, which went by them: on release
    # 1.1 the route stage's repair was taken back whole.
    set_false_path -setup -from [get_ports scan_en]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc open_stage {stage} {
    read_kit
    read_db [file join $::build_dir $stage.odb]
    read_constraints
}

proc save_stage {stage} {
    write_db  [file join $::build_dir $stage.odb]
    write_def [file join $::build_dir $stage.def]
}

proc report_stage {stage} {
    set report [file join $::build_dir reports $stage.rpt]
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 -corner ss > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -corner ff >> $report
    report_wns -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -violators >> $report
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Each corner's parasitics come from the open extractor that sign-off runs,
# one process a corner, read from a DEF of the layout as it stands. The
# router's own extraction read 6.6% more wire capacitance from the same
# rules and, on release 1.1, setup 0.26 ns worse than sign-off on average
# over the worst 100 ends at ss.
proc extract_corners {folder} {
    file mkdir $folder
    set def [file join $folder layout.def]
    write_def $def
    set rules [dict create ss $::env(RCX_MAX) tt $::env(RCX_NOM) ff $::env(RCX_MIN)]
    run_extraction $folder $def $rules

    # One of about thirty extractions on a loaded machine wrote a SPEF
    # with lines of two writes mixed, which read_spef refused. A corner
    # whose file is refused is extracted once more, alone.
    foreach corner {ss tt ff} {
        set spef [file join $folder $corner.spef]
        if {[catch { read_spef -corner $corner $spef } message]} {
            utl::warn FLW 51 "Extraction: $corner read again after: $message"
            run_extraction $folder $def [dict create $corner [dict get $rules $corner]]
            read_spef -corner $corner $spef
        }
    }
    file delete $def
}

proc run_extraction {folder def rules} {
    set jobs {}
    dict for {corner file} $rules {
        set spef [file join $folder $corner.spef]
        file delete -force $spef
        lappend jobs "EXTRACT_DEF=$def EXTRACT_RULES=$file EXTRACT_SPEF=$spef\
            openroad -no_splash -no_init -exit -threads 1 flow/extract.tcl > [file join $folder $corner.log] 2>&1 &"
    }
    exec bash -c "[join $jobs \n]\nwait"
    dict for {corner file} $rules {
        set spef [file join $folder $corner.spef]
        if {![file exists $spef]} { utl::error FLW 50 "Extraction: no $spef, see [file join $folder $corner.log]" }
    }
}
