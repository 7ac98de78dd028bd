# ============================================================================
# clock_tree.tcl   trunk buffers, sink moves and branch balance
# ============================================================================

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A trunk buffer at (x, y) um, fed from the given net, with a new net on
# its output. Net and instance names differ, since parasitics files name
# an instance's pin and a net's node alike (name:index).
proc trunk_buffer {name input x y master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [output_iterm $inst] connect [odb::dbNet_create $block ${name}_net]
    set half_w [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {round($x * $::dbu) - $half_w}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Points along the path from the parent's centre through the given points,
# split into at most trunk spacing long steps, and the number of steps.
proc route_steps {parent points} {
    set box [$parent getBBox]
    set path [list [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
    lappend path {*}$points
    set legs {}
    set length 0.0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] xa ya
        lassign [lindex $path $i] xb yb
        set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
        lappend legs [list $xa $ya $xb $yb $leg]
        set length [expr {$length + $leg}]
    }
    set steps [expr {max(1, int(ceil($length / $::cts_trunk_spacing)))}]
    list $legs $length $steps
}

# Point at the given distance along the legs.
proc route_point {legs at} {
    foreach leg $legs {
        lassign $leg xa ya xb yb leg_length
        if {$at <= $leg_length || $leg eq [lindex $legs end]} break
        set at [expr {$at - $leg_length}]
    }
    set share [expr {$leg_length > 0 ? min(1.0, $at / $leg_length) : 1.0}]
    list [expr {$xa + ($xb - $xa) * $share}] [expr {$ya + ($yb - $ya) * $share}]
}

# Inverters from the parent's output along the given points, at most the
# trunk spacing apart, so many that the clock at the last point has the
# parity asked for: even (as at the root), odd or any. The last one takes
# the name given.
proc trunk_route {name parent points parity} {
    lassign [route_steps $parent $points] legs length steps
    set start [dict get $::trunk_parity $parent]
    if {$parity ne "any" && ($start + $steps) % 2 != ($parity eq "odd")} { incr steps }

    set driver $parent
    for {set step 1} {$step <= $steps} {incr step} {
        lassign [route_point $legs [expr {$length * $step / $steps}]] x y
        set label [expr {$step == $steps ? $name : "${name}_r$step"}]
        set driver [trunk_buffer $label [output_net $driver] $x $y $::cts_trunk_master]
    }
    dict set ::trunk_parity $driver [expr {($start + $steps) % 2}]
    return $driver
}

# Buffers of the given master from the parent's output along the points,
# at most the trunk spacing apart. The last one takes the name given.
proc repeater_route {name parent points master} {
    lassign [route_steps $parent $points] legs length steps
    set driver $parent
    for {set step 1} {$step <= $steps} {incr step} {
        lassign [route_point $legs [expr {$length * $step / $steps}]] x y
        set label [expr {$step == $steps ? $name : "${name}_r$step"}]
        set driver [trunk_buffer $label [output_net $driver] $x $y $master]
    }
    return $driver
}

proc trunk_segment {name parent x y parity} {
    trunk_route $name $parent [list [list $x $y]] $parity
}

proc trunk_instances {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match clk_* [$inst getName]] && [[$inst getMaster] getName] in [list $::cts_trunk_master $::cts_root_master] ? $inst : [continue]}
    }
}

proc move_sink {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Clock pins behind a clock gate, as inst/pin names.
proc gated_sinks {gate} {
    set sinks {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return $sinks
}

# Late arrival of the rising clock edge at a pin, in the given scene.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
    foreach line [split $text \n] {
        if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} { return $late }
        if {[regexp {v\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $line -> early late]} { set fall $late }
    }
    return ""
}

proc group_mean {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set at [clock_arrival $pin $scene]
        if {$at eq ""} continue
        set sum [expr {$sum + $at}]
        incr count
    }
    if {$count == 0} { return "" }
    expr {$sum / $count}
}

proc report_groups {groups scene} {
    dict for {net pins} $groups {
        set mean [group_mean $pins $scene]
        utl::report [format "Clock tree: %-40s %6d sinks, mean latency %s ns" $net [llength $pins] $mean]
    }
}

# Delays the early groups to the latest one, by a delay cell in front of
# the group's tap or clock gate, where it drives a single trunk input. The
# cells' delays are measured as they go in and replace the starting guess.
proc balance_groups {groups scene tolerance delay_masters rounds} {
    set block [ord::get_db_block]
    set delays [dict create {*}$delay_masters]
    for {set round 0} {$round < $rounds} {incr round} {
        set means [dict create]
        dict for {net pins} $groups {
            set mean [group_mean $pins $scene]
            if {$mean ne ""} { dict set means $net $mean }
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set inserted {}
        dict for {net mean} $means {
            set deficit [expr {$latest - $mean}]
            if {$deficit <= $tolerance} continue
            set master ""
            dict for {cell delay} $delays {
                if {$delay <= $deficit && ($master eq "" || $delay > [dict get $delays $master])} {
                    set master $cell
                }
            }
            if {$master eq ""} continue
            set driver [lindex [lmap iterm [[$block findNet $net] getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            set input [expr {[[$driver getMaster] getName] eq $::clock_gate_master ? "CLK" : "A"}]
            set name "clk_balance_${round}_[llength $inserted]"
            insert_buffer -buffer_cell $master -load_pins [get_pins "[$driver getName]/$input"] \
                -buffer_name $name -net_name ${name}_net
            lappend inserted [list $net $master $mean]
        }
        utl::report [format "Clock tree: balance round %d, latest group %.3f ns, %d delays" \
            $round $latest [llength $inserted]]
        if {![llength $inserted]} break
        estimate_parasitics -placement
        foreach entry $inserted {
            lassign $entry net master before
            set after [group_mean [dict get $groups $net] $scene]
            dict set delays $master [expr {max($after - $before, [dict get $delays $master])}]
        }
    }
    utl::report "Clock tree: delay cells as measured: $delays"
}
