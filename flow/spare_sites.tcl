# ============================================================================
# spare_sites.tcl   spare sites beside the planned change's registers
# ============================================================================

# Cells whose name, without escapes, matches one of the expressions, and
# for port:NAME the cells that the port drives.
proc site_registers {expressions} {
    set block [ord::get_db_block]
    set found {}
    foreach expression $expressions {
        if {![regexp {^port:(.+)$} $expression -> port]} continue
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend found [$iterm getInst] }
        }
    }
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach expression $expressions {
            if {[string match port:* $expression]} continue
            if {[regexp $expression $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Boxes of the spare clusters in place, widened by the gap, DBU.
proc site_spare_boxes {gap} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            set now [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $cluster $now
    }
    set widened {}
    dict for {cluster box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend widened [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    }
    return $widened
}

# Clock, scan enable and reset nets of the grid's spare flops.
proc site_flop_nets {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_c*_dff* [$inst getName]]} continue
        return [lmap pin {CLK SCE RESET_B} { [$inst findITerm $pin] getNet }]
    }
    utl::error FLW 60 "Spare sites: no spare flop to take the clock, scan enable and reset from"
}

# Rows of cells {cluster kind master index} for the clusters {index mix
# ...}, each cluster starting a row of its own with its tie pair.
proc site_rows {clusters width} {
    set db [ord::get_db]
    set room [expr {[spare_um $width] * $::site_row_fill}]
    set rows {}
    foreach {cluster mix} $clusters {
        set row {}
        set used 0
        set counts [dict create]
        foreach {kind master count} [concat [list tie $::site_tie_master 2] $mix] {
            set cell_width [[$db findMaster $master] getWidth]
            for {set n 0} {$n < $count} {incr n} {
                if {$used + $cell_width > $room && [llength $row]} {
                    lappend rows $row
                    set row {}
                    set used 0
                }
                dict incr counts $kind
                lappend row [list $cluster $kind $master [expr {[dict get $counts $kind] - 1}]]
                incr used $cell_width
            }
        }
        lappend rows $row
    }
    return $rows
}

# Creates the cells of the rows at the corner, spread along each row.
# Inputs go to the cluster's tie nets, alternately low and high by index;
# flops take D low and the given clock, scan enable and reset. Gates, ties
# and tie nets are held at once, flops after the clock tree as in the grid.
proc site_build {rows x0 y0 width {flop_nets {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set orients [dict create]
    foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }
    set width [spare_um $width]
    set site_w [spare_um 0.46]
    lassign $flop_nets clock scan_en reset
    set ties [dict create]
    set cells {}
    set y $y0
    foreach row $rows {
        set total 0
        foreach cell $row { incr total [[$db findMaster [lindex $cell 2]] getWidth] }
        set gap [expr {($width - $total) / [llength $row] / $site_w * $site_w}]
        set x $x0
        foreach cell $row {
            lassign $cell cluster kind master_name index
            if {![dict exists $ties $cluster]} {
                dict set ties $cluster [list [odb::dbNet_create $block [format "spare_c%02d_lo" $cluster]] \
                                             [odb::dbNet_create $block [format "spare_c%02d_hi" $cluster]]]
            }
            lassign [dict get $ties $cluster] lo hi
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master [spare_name $cluster $kind $index]]
            switch $kind {
                tie {
                    if {$index == 0} { [$inst findITerm LO] connect $lo } else { [$inst findITerm HI] connect $hi }
                }
                dff {
                    [$inst findITerm D] connect $lo
                    [$inst findITerm SCE] connect $scan_en
                    [$inst findITerm RESET_B] connect $reset
                    [$inst findITerm CLK] connect $clock
                }
                default {
                    set tie [expr {$index % 2 ? $hi : $lo}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie }
                    }
                }
            }
            if {[dict exists $orients $y]} { $inst setOrient [dict get $orients $y] }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$kind ne "dff"} { $inst setDoNotTouch 1 }
            lappend cells $inst
            incr x [expr {[$master getWidth] + $gap}]
        }
        incr y [spare_um 2.72]
    }
    dict for {cluster nets} $ties {
        foreach net $nets { $net setDoNotTouch 1 }
    }
    return $cells
}

proc site_um {value} {
    expr {$value / double([spare_um 1.0])}
}

# ----------------------------------------------------------------------------
# Counter site
# ----------------------------------------------------------------------------

# After the grid clusters and before the scan stitch, which takes the
# site's flops into chains by place. Returns the site's cells, which the
# caller holds with the grid's after legalization.
proc place_counter_site {} {
    if {!$::site_plan_active} { return {} }
    set start [site_registers $::site_counter_anchor]
    if {[llength $start] != 1} { utl::error FLW 61 "Spare sites: [llength $start] cells match $::site_counter_anchor" }
    lassign [inst_centre [lindex $start 0]] sx sy
    lassign [unit_middle $::site_counter_toward] ux uy
    set distance [expr {abs($ux - $sx) + abs($uy - $sy)}]
    set lean [expr {min(1.0, [spare_um $::site_counter_lean] / double(max(1, $distance)))}]
    set tx [expr {round($sx + $lean * ($ux - $sx))}]
    set ty [expr {round($sy + $lean * ($uy - $sy))}]

    set first [spare_clusters]
    set parts $::site_counter_parts
    set clusters {}
    for {set part 0} {$part < $parts} {incr part} {
        set mix {}
        foreach {kind master count} $::site_counter_mix {
            if {[dict exists $::site_counter_blocks $kind]} {
                set block [dict get $::site_counter_blocks $kind]
                set share [expr {max(0, min($block, $count - $part * $block))}]
            } else {
                set share [expr {$count / $parts + ($part < $count % $parts)}]
            }
            if {$share} { lappend mix $kind $master $share }
        }
        lappend clusters [expr {$first + $part}] $mix
    }
    set rows [site_rows $clusters $::site_counter_width]
    set size [list [spare_um $::site_counter_width] [expr {[llength $rows] * [spare_um 2.72]}]]
    lassign $size width height

    set blocked [concat [spare_keepouts] [site_spare_boxes [spare_um $::site_counter_clear]]]
    set window [spare_um $::site_counter_window]
    set corner [spare_site [list [expr {$tx - $window}] [expr {$ty - $window}] [expr {$tx + $window}] [expr {$ty + $window}]] \
        [list $tx $ty] $size $blocked 10 1]
    if {$corner eq ""} { utl::error FLW 62 "Spare sites: no room for the counter site" }
    lassign $corner x y
    set cells [site_build $rows $x $y $::site_counter_width [site_flop_nets]]

    set mx [expr {$x + $width / 2}]
    set my [expr {$y + $height / 2}]
    utl::report [format "Spare sites: counter site c%02d to c%02d, %d cells in %.1f x %.1f um at (%.1f, %.1f) um,\
        %.1f um from START, %.1f um from its target" $first [expr {$first + $parts - 1}] [llength $cells] \
        [site_um $width] [site_um $height] [site_um $mx] [site_um $my] \
        [site_um [expr {abs($mx - $sx) + abs($my - $sy)}]] [site_um [expr {abs($mx - $tx) + abs($my - $ty)}]]]
    return $cells
}

# ----------------------------------------------------------------------------
# Read sites
# ----------------------------------------------------------------------------

# Groups of cells, each of those within the radius of its first cell,
# taken west to east.
proc site_groups {insts radius} {
    set keyed [lmap inst $insts { list {*}[inst_centre $inst] $inst }]
    set groups {}
    set seeds {}
    foreach item [lsort -integer -index 0 $keyed] {
        lassign $item x y inst
        set joined 0
        for {set index 0} {$index < [llength $seeds]} {incr index} {
            lassign [lindex $seeds $index] gx gy
            if {abs($x - $gx) + abs($y - $gy) <= $radius} {
                lset groups $index [concat [lindex $groups $index] [list $inst]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend seeds [list $x $y]
            lappend groups [list $inst]
        }
    }
    return $groups
}

# After the timing-driven placement and its repair: a site for each group
# of the read path's registers, legalized with the design and then held.
# Returns the sites' cells.
proc place_read_sites {} {
    if {!$::site_plan_active} { return {} }
    set gap [spare_um $::site_read_clear]
    set blocked [concat [spare_keepouts] [site_spare_boxes $gap]]
    set window [spare_um $::site_read_window]
    set cluster [spare_clusters]
    set cells {}
    foreach {name spec} $::site_read_groups {
        set registers [site_registers [dict get $spec anchors]]
        if {[llength $registers] != [dict get $spec registers]} {
            utl::error FLW 63 "Spare sites: [llength $registers] $name registers, [dict get $spec registers] expected"
        }
        set groups [site_groups $registers [spare_um $::site_read_radius]]
        foreach group $groups {
            set mix [dict get $spec per_group]
            foreach {kind master count} [dict get $spec per_register] {
                lappend mix $kind $master [expr {$count * [llength $group]}]
            }
            set rows [site_rows [list $cluster $mix] $::site_read_width]
            set size [list [spare_um $::site_read_width] [expr {[llength $rows] * [spare_um 2.72]}]]
            lassign $size width height
            set sum_x 0
            set sum_y 0
            foreach inst $group {
                lassign [inst_centre $inst] x y
                incr sum_x $x
                incr sum_y $y
            }
            set tx [expr {$sum_x / [llength $group]}]
            set ty [expr {$sum_y / [llength $group]}]
            set corner [spare_site [list [expr {$tx - $window}] [expr {$ty - $window}] \
                [expr {$tx + $window}] [expr {$ty + $window}]] [list $tx $ty] $size $blocked 2 1]
            if {$corner eq ""} { utl::error FLW 64 "Spare sites: no room for the $name site of cluster $cluster" }
            lassign $corner x y
            lappend cells {*}[site_build $rows $x $y $::site_read_width]
            lappend blocked [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $width + $gap}] [expr {$y + $height + $gap}]]
            utl::report [format "Spare sites: %s site c%02d for %d registers at (%.1f, %.1f) um, %.1f um from their middle" \
                $name $cluster [llength $group] [site_um [expr {$x + $width / 2}]] [site_um [expr {$y + $height / 2}]] \
                [site_um [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]]]
            incr cluster
        }
    }

    detailed_placement
    foreach inst $cells { $inst setPlacementStatus FIRM }
    utl::report "Spare sites: [llength $cells] read site cells held"
    return $cells
}
