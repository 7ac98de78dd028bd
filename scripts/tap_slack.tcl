# ============================================================================
# tap_slack.tcl   slack where the release 1.3 change taps the base
# ============================================================================

# Environment: TAP_DB (layout database), TAP_SPEF (parasitics of the corner,
# as sign-off writes them), TAP_CORNER (ss, tt or ff), TAP_OUT (table).
# One corner a session, read as sign-off reads it.

set corner $::env(TAP_CORNER)
set libs [dict create ss $::env(LIB_SS) tt $::env(LIB_TT) ff $::env(LIB_FF)]

define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(TAP_DB)
read_spef $::env(TAP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TAP_SPEF)

# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

proc pins_of {pattern pin} {
    set found {}
    foreach cell [get_cells -quiet $pattern] { lappend found {*}[get_pins -quiet [get_full_name $cell]/$pin] }
    return $found
}

# Worst slack of each end reached, as {end {slack other}}, for paths that
# the arguments select.
proc end_slacks {side args} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -scenes $::corner -group_path_count 100000 \
            -endpoint_path_count 1 {*}$args] {
        set name [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e9}]
        if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} continue
        dict set found $name [list $slack [get_full_name [get_property $end startpoint]]]
    }
    return $found
}

set out [open $::env(TAP_OUT) w]
puts $out [join {corner item point setup_ns setup_from hold_ns hold_from} \t]
set worst [dict create]

proc format_ns {value} {
    if {$value eq ""} { return - }
    format %.3f $value
}

# Every end of the selected paths whose name matches the filter, one row
# each, and the item's worst setup and hold.
proc ends_row {item filter args} {
    set setup [end_slacks max {*}$args]
    set hold  [end_slacks min {*}$args]
    set ends [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
    # Scan shift inputs are left out: the change taps functional paths.
    set ends [lmap end $ends {
        expr {[string match $filter $end] && ![regexp {/SC[DE]$} $end] ? $end : [continue]}
    }]
    if {![llength $ends]} { utl::error TAP 1 "$item: no timed path" }
    set least {"" "" "" ""}
    foreach end $ends {
        lassign {"" "" "" ""} setup_ns setup_from hold_ns hold_from
        if {[dict exists $setup $end]} { lassign [dict get $setup $end] setup_ns setup_from }
        if {[dict exists $hold $end]}  { lassign [dict get $hold $end] hold_ns hold_from }
        puts $::out [join [list $::corner $item $end [format_ns $setup_ns] $setup_from [format_ns $hold_ns] $hold_from] \t]
        if {$setup_ns ne "" && ([lindex $least 0] eq "" || $setup_ns < [lindex $least 0])} {
            lset least 0 $setup_ns
            lset least 1 $end
        }
        if {$hold_ns ne "" && ([lindex $least 2] eq "" || $hold_ns < [lindex $least 2])} {
            lset least 2 $hold_ns
            lset least 3 $end
        }
    }
    dict set ::worst $item [list [llength $ends] {*}$least]
}

# ----------------------------------------------------------------------------
# Compression link
# ----------------------------------------------------------------------------

ends_row "cmp_valid register" * -to [pins_of {u_out.cmp_valid$*} D]
ends_row "cmp_valid port" * -to [get_ports cmp_valid]
ends_row "cmp_ready first gates" * -from [get_ports cmp_ready]

# ----------------------------------------------------------------------------
# START
# ----------------------------------------------------------------------------

ends_row "START register" * -to [pins_of {u_regs.start$*} D]
ends_row "START loads in the sequencer" u_seq.* -from [pins_of {u_regs.start$*} CLK]

# ----------------------------------------------------------------------------
# Register read path
# ----------------------------------------------------------------------------

ends_row "read data registers" * -to [pins_of {u_regs.core_rdata*$*} D]
ends_row "read status register" * -to [pins_of {u_regs.core_ok$*} D]
ends_row "ring address registers" * -to [pins_of {u_ring.ring_addr*$*} D]
ends_row "ring address loads" * -from [pins_of {u_ring.ring_addr*$*} CLK]

close $out

set summary [open [file rootname $::env(TAP_OUT)].summary.tsv w]
puts $summary [join {corner item ends setup_ns setup_end hold_ns hold_end} \t]
dict for {item least} $worst {
    lassign $least count setup_ns setup_end hold_ns hold_end
    puts $summary [join [list $corner $item $count [format_ns $setup_ns] $setup_end [format_ns $hold_ns] $hold_end] \t]
}
close $summary
utl::report "Tap slack: $corner written to $::env(TAP_OUT)"
