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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# A macro's clock pins lie on its edges, hundreds of um apart: take the
# pin itself there, and the cell's middle elsewhere.
proc iterm_centre {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] }
    }
    set box [$inst getBBox]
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

# Middle of a list of clock pins, um.
proc sinks_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Longer side of the box around the pins, um
proc sinks_extent {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Clock pins cut at the middle of the longer side of their box until each
# part holds at most limit pins and spans at most span um. A cut at the
# median instead gave the outlying registers of a gate one wide part.
proc split_sinks {iterms limit span} {
    set points [lmap iterm $iterms { list $iterm {*}[iterm_centre $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
    if {[llength $iterms] <= $limit && max($width, $height) <= $span} { return [list $iterms] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set cut [expr {$axis == 1 ? $x0 + $width / 2.0 : $y0 + $height / 2.0}]
    set half 0
    while {$half < [llength $points] - 1 && [lindex $points $half $axis] <= $cut} { incr half }
    if {$half == 0 || max($width, $height) < 1.0} { set half [expr {[llength $points] / 2}] }
    set lower [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
    set upper [lmap point [lrange $points $half end] { lindex $point 0 }]
    concat [split_sinks $lower $limit $span] [split_sinks $upper $limit $span]
}

# Copy of a clock gate on the same enable and test enable, with its output
# left open.
proc clone_gate {gate name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || [$net getSigType] in {POWER GROUND}} continue
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Tree under a clock net: a buffer at the middle of each cluster of at most
# leaf_sinks pins, then levels of buffers over at most fanout children, so
# that a group of a thousand registers is two levels deep. A buffered net
# gets the leaf level however few its pins. Pins of cells of the master
# skip stay on the net itself.
proc build_leaf_tree {net leaf_sinks leaf_span fanout span master {buffered 0} {skip ""} {direct_span 0}} {
    set block [ord::get_db_block]
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $skip} { lappend children $iterm }
    }
    set size $leaf_sinks
    set reach $leaf_span

    # A few sinks spread wide are buffered too: a band tap that drove ten
    # registers over 900 um of its own net gave the far ones 152 ps at tt.
    if {$direct_span > 0 && [llength $children] > 0 && [sinks_extent $children] > $direct_span} { set buffered 1 }
    while {[llength $children] > $size || $buffered} {
        set clusters [split_sinks $children $size $reach]
        # Buffers farther apart than the reach would each get a buffer of
        # their own, level after level: widen the reach instead.
        if {!$buffered && [llength $clusters] == [llength $children]} {
            set reach [expr {$reach * 2.0}]
            continue
        }
        set buffered 0
        set next {}
        foreach cluster $clusters {
            set name "clk_leaf_[incr ::clock_leaf_count]"
            lassign [sinks_centre $cluster] x y
            set buffer [trunk_buffer $name $net $x $y $master]
            foreach iterm $cluster { move_sink $iterm [output_net $buffer] }
            lappend next [$buffer findITerm A]
        }
        set children $next
        set size $fanout
        set reach $span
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

# Whether an instance is a clock gate or a chain of delay cells in front
# of one.
proc leads_to_gate {inst} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[[$inst getMaster] getName] eq $::clock_gate_master} { return 1 }
        if {![string match clk_*balance_* [$inst getName]]} { return 0 }
        set loads [lmap iterm [[output_net $inst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { return 0 }
        set inst [[lindex $loads 0] getInst]
    }
    return 0
}

# Planned lateness of a group behind a clock gate, ns: the gates named in
# clock_late_gates are balanced to the latest group plus
# clock_late_offset.
proc group_offset {driver} {
    if {$driver in {"" NULL} || ![info exists ::clock_late_gates]} { return 0.0 }
    foreach pattern $::clock_late_gates {
        if {[string match $pattern [$driver getName]]} { return $::clock_late_offset }
    }
    return 0.0
}

# One round of balance: a delay cell in front of the tap or clock gate of
# each group that lies more than tolerance before the latest, or before the
# latest plus its planned lateness. In front of
# a tap's clkinv_16 no cell of drive 1 serves: a clkbuf_1 there gave a
# 0.78 ns edge at ss. The cell is
# the longest whose delay fits inside the deficit, or with closest set,
# the one whose delay comes nearest to it. Returns the latest mean and
# the cells put in, each as {net master mean}.
proc insert_group_delays {groups scene tolerance delays prefix {closest 0}} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach object [$block getNets] { dict set nets [$object getName] $object }
    set means [dict create]
    set targets [dict create]
    dict for {net pins} $groups {
        set mean [group_mean $pins $scene]
        if {$mean eq ""} continue
        dict set means $net $mean
        dict set targets $net [expr {$mean - [group_offset [net_driver [dict get $nets $net]]]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $targets]]
    set inserted {}
    dict for {net mean} $means {
        set deficit [expr {$latest - [dict get $targets $net]}]
        if {$deficit <= $tolerance} continue
        set driver [net_driver [dict get $nets $net]]
        set at_gate [expr {[[$driver getMaster] getName] eq $::clock_gate_master}]
        set master ""
        dict for {cell delay} $delays {
            if {!$at_gate && $cell ni $::clock_tap_delay_masters} continue
            if {$closest} {
                set miss [expr {abs($deficit - $delay)}]
                if {$miss < $deficit && ($master eq "" || $miss < abs($deficit - [dict get $delays $master]))} {
                    set master $cell
                }
            } elseif {$delay <= $deficit && ($master eq "" || $delay > [dict get $delays $master])} {
                set master $cell
            }
        }
        if {$master eq ""} continue
        set name "${prefix}_[llength $inserted]"

        set input [expr {[[$driver getMaster] getName] eq $::clock_gate_master ? "CLK" : "A"}]
        set input_net [[$driver findITerm $input] getNet]
        set held [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        insert_buffer -buffer_cell $master -load_pins [get_pins "[$driver getName]/$input"] \
            -buffer_name $name -net_name ${name}_net
        # The new cell goes beside the pin it drives, so that the long wire
        # stays on the trunk's driver: left where it was put, a clkbuf_2
        # drove 300 um and added twice its own delay.
        set delay_cell [net_driver [[$driver findITerm $input] getNet]]
        $delay_cell setLocation {*}[$driver getLocation]
        $delay_cell setPlacementStatus PLACED
        if {$held} {
            $input_net setDoNotTouch 1
            [[$driver findITerm $input] getNet] setDoNotTouch 1
        }
        lappend inserted [list $net $master $mean]
    }
    list $latest $inserted
}

# Groups of the core clock on a built tree: each tap and clock gate with
# the clock pins below it, through the leaf buffers.
proc clock_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set tap [expr {[regexp {^clk_tap_[a-z0-9_]+$} $name] && ![regexp {_r[0-9]+$} $name]}]
        if {!$tap && [[$inst getMaster] getName] ne $::clock_gate_master} continue
        set net [output_net $inst]
        dict set groups [$net getName] [tree_sinks $net]
    }
    return $groups
}

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[leads_to_gate $inst]} continue
        if {[string match clk_leaf_* [$inst getName]] || [string match clk_*balance_* [$inst getName]]} {
            lappend sinks {*}[tree_sinks [output_net $inst]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Delays the early groups to the latest one, in rounds on estimated wires.
# The cells' delays are measured as they go in and replace the starting
# guess.
proc balance_groups {groups scene tolerance delay_masters rounds} {
    set delays [dict create {*}$delay_masters]
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [insert_group_delays $groups $scene $tolerance $delays clk_balance_$round] latest inserted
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
