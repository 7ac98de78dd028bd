# ============================================================================
# timing.tcl   slack of the patch's paths at every corner
# ============================================================================

source flow/trial/common.tcl

read_kit
read_db [file join $trial_dir flow final.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
    read_spef -corner $corner [file join $trial_dir flow spef $corner.spef]
}

# ----------------------------------------------------------------------------
# Path groups of the patch
# ----------------------------------------------------------------------------

# Counter flops and the moved answer registers, from the mapping plan
set counter_d {}
set counter_q {}
set answer_d  {}
set in [open [file join $trial_dir map plan.tsv]]
foreach line [split [read $in] \n] {
    lassign [split $line \t] action inst_name pin net_name
    if {$action ne "connect"} continue
    set pin_name [get_full_name [sta::find_pin [string map {[ \\[ ] \\]} $inst_name]/$pin]]
    if {[string match spare_c*_dff* $inst_name] && $pin eq "D"} { lappend counter_d $pin_name }
    if {[string match spare_c*_dff* $inst_name] && $pin eq "Q"} { lappend counter_q $pin_name }
    if {![string match spare_c* $inst_name] && $pin eq "D"} { lappend answer_d $pin_name }
}
close $in

set report [file join $trial_dir reports timing.rpt]
set out [open $report w]
puts $out "Slack of the patch's paths on extracted wires, functional mode, ns\n"
puts $out [format "%-28s %-6s %9s %9s" group corner setup hold]

proc worst {corner side args} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return "unconstrained" }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

foreach {group option pins} [list \
        "to the counter flops"   -to   $counter_d \
        "from the counter flops" -from $counter_q \
        "to the answer registers" -to  $answer_d] {
    set objects [get_pins $pins]
    foreach corner {ss tt ff} {
        puts $out [format "%-28s %-6s %9s %9s" $group $corner \
            [worst $corner max $option $objects] [worst $corner min $option $objects]]
    }
}
puts $out ""
close $out

# Worst path of each group at ss, in full
foreach {option pins} [list -to $counter_d -from $counter_q -to $answer_d] {
    report_checks -path_delay max -corner ss $option [get_pins $pins] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
}
report_checks -path_delay min -corner ff -to [get_pins [concat $counter_d $answer_d]] \
    -format full_clock_expanded -digits 3 >> $report
