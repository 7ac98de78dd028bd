# ============================================================================
# paths.tcl   slack and wire length of the ECO's new paths
# ============================================================================

source flow/reports/load.tcl

set layout [report_setting REPORT_LAYOUT]
set plan   [report_setting REPORT_PLAN]
set corner [report_setting REPORT_CORNER]
set mode   [report_setting REPORT_MODE]
set out    [report_setting REPORT_OUT]
set count  [report_setting REPORT_WORST 5]

load_layout $layout $corner $mode
file mkdir $out
set stem [file join $out paths_${mode}_$corner]

# ----------------------------------------------------------------------------
# Pins of the plan
# ----------------------------------------------------------------------------

# Spare flops given a D input are the counter; base registers given a new
# D input are the answer registers.
set patch_pins   {}
set counter      {}
set answer       {}
set in [open [need_file $plan]]
foreach line [split [read $in] \n] {
    lassign [split $line \t] action inst pin net
    if {$action ne "connect"} continue
    lappend patch_pins [plan_pin $inst $pin]
    if {$pin ne "D"} continue
    if {[regexp {^spare_c\d+_dff\d+$} $inst]} {
        lappend counter $inst
    } elseif {![string match spare_* $inst]} {
        lappend answer $inst
    }
}
close $in
if {![llength $patch_pins]} { utl::error FLW 410 "reports: no pin changes in $plan" }

set counter_d   [lmap inst $counter { plan_pin $inst D }]
set counter_clk [lmap inst $counter { plan_pin $inst CLK }]
set answer_d    [lmap inst $answer  { plan_pin $inst D }]
set counter_ends [lmap pin $counter_d { get_full_name $pin }]
set answer_ends  [lmap pin $answer_d  { get_full_name $pin }]

# ----------------------------------------------------------------------------
# Path helpers
# ----------------------------------------------------------------------------

# Routed length of every net that the data path drives, clock nets aside
proc path_nets {path} {
    set nets {}
    set length 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_driver] || [sta::is_clock $pin]} continue
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        set name [$db_net getName]
        if {[dict exists $nets $name]} continue
        set net_um [net_length $db_net]
        dict set nets $name $net_um
        set length [expr {$length + $net_um}]
    }
    return [list $length $nets]
}

proc path_row {channel group side path} {
    if {$path eq ""} {
        tsv $channel path $group $side - - - - - -
        return
    }
    lassign [path_nets $path] length nets
    set listed [lmap {name net_um} $nets { format %s:%.1f $name $net_um }]
    tsv $channel path $group $side [format %.4f [get_property $path slack]] [$path check_role] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.1f $length] [join $listed ,]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return - }
    return [get_name $clock]
}

proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    return [lindex $paths 0]
}

proc note {file line} {
    set channel [open $file a]
    puts $channel $line
    close $channel
}

set rows [open $stem.tsv w]
close [open $stem.rpt w]
tsv $rows layout [file normalize $layout] $mode $corner

# ----------------------------------------------------------------------------
# Groups of the patch
# ----------------------------------------------------------------------------

set groups [list \
    to_counter   [list -to $counter_d] \
    from_counter [list -from $counter_clk] \
    to_answer    [list -to $answer_d] \
    patch        [list -through $patch_pins]]

foreach {group options} $groups {
    foreach side {max min} {
        set path [worst_path $side {*}$options]
        path_row $rows $group $side $path
        if {$path ne ""} {
            note $stem.rpt "Worst $side path, $group, $mode mode at $corner\n"
            report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options \
                -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $stem.rpt
        }
    }
}

# Every endpoint behind the patch, with its worst path. Endpoints other
# than the counter and the answer registers are the patch's other new ends.
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $patch_pins \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set other {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {$end in $counter_ends} {
            set kind counter
        } elseif {$end in $answer_ends} {
            set kind answer
        } else {
            set kind other
            if {$other eq ""} { set other $path }
        }
        tsv $rows endpoint $kind $side [format %.4f [get_property $path slack]] [$path check_role] \
            [get_full_name [get_property $path startpoint]] $end
    }
    path_row $rows other $side $other
}

# ----------------------------------------------------------------------------
# Design's worst paths
# ----------------------------------------------------------------------------

foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        tsv $rows worst $side [format %.4f [get_property $path slack]] [$path check_role] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [clock_name [get_property $path endpoint_clock]]
    }
}

# ----------------------------------------------------------------------------
# Placement of the patched registers
# ----------------------------------------------------------------------------

# Distance from the D input's driver and to the farthest load of Q, both
# pin to pin in Manhattan measure
foreach {kind names} [list counter $counter answer $answer] {
    foreach name $names {
        set inst  [db_inst $name]
        set d_net [[$inst findITerm D] getNet]
        lassign [iterm_center [$inst findITerm D]] x y
        set driver -
        set driver_um 0.0
        foreach iterm [$d_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [iterm_center $iterm] dx dy
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set driver_um [expr {abs($dx - $x) + abs($dy - $y)}]
        }
        set q_net [[$inst findITerm Q] getNet]
        lassign [iterm_center [$inst findITerm Q]] qx qy
        set load_um 0.0
        foreach iterm [$q_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [iterm_center $iterm] lx ly
            set load_um [expr {max($load_um, abs($lx - $qx) + abs($ly - $qy))}]
        }
        tsv $rows register $kind $name $driver [format %.1f $driver_um] [format %.1f [net_length $d_net]] \
            [format %.1f $load_um] [format %.1f [net_length $q_net]]
    }
}

close $rows
