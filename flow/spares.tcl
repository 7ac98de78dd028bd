# ============================================================================
# spares.tcl   spare cell clusters, their ties and their check
# ============================================================================

proc spare_name {cluster kind index} {
    format "spare_c%02d_%s%d" $cluster $kind $index
}

proc spare_um {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Boxes {x0 y0 x1 y1} in DBU that no footprint may touch: macros with
# their halo and the capture row, fences and blockages.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    set macro_margin [spare_um [expr {$::pl_macro_halo + $::spare_macro_clear}]]
    set margin [spare_um $::spare_edge_clear]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
                            [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
    set others {}
    foreach region [$block getRegions] { lappend others {*}[$region getBoundaries] }
    foreach blockage [$block getBlockages] { lappend others [$blockage getBBox] }
    foreach box $others {
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc spare_site_free {x0 y0 x1 y1 keepouts} {
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Lower left corner of the free footprint inside the window whose middle
# lies nearest to the target, or "" if none is free. Corners lie on the
# site and row grid.
proc spare_site {window target size keepouts {step_sites 10} {step_rows 1}} {
    lassign $window wx0 wy0 wx1 wy1
    lassign $target tx ty
    lassign $size width height
    set core [[ord::get_db_block] getCoreArea]
    set margin [spare_um $::spare_edge_clear]
    set site_w [spare_um 0.46]
    set row_h  [spare_um 2.72]
    set wx0 [expr {max($wx0, [$core xMin] + $margin)}]
    set wy0 [expr {max($wy0, [$core yMin])}]
    set wx1 [expr {min($wx1, [$core xMax] - $margin)}]
    set wy1 [expr {min($wy1, [$core yMax])}]
    set x_first [expr {[$core xMin] + int(ceil(double($wx0 - [$core xMin]) / $site_w)) * $site_w}]
    set y_first [expr {[$core yMin] + int(ceil(double($wy0 - [$core yMin]) / $row_h)) * $row_h}]
    set best ""
    set best_d 1e18
    for {set y $y_first} {$y + $height <= $wy1} {incr y [expr {$row_h * $step_rows}]} {
        for {set x $x_first} {$x + $width <= $wx1} {incr x [expr {$site_w * $step_sites}]} {
            set d [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]
            if {$d >= $best_d} continue
            if {![spare_site_free $x $y [expr {$x + $width}] [expr {$y + $height}] $keepouts]} continue
            set best [list $x $y]
            set best_d $d
        }
    }
    return $best
}

# Footprint {width height} in DBU: the mix's cells in rows of the given
# width (um), each row filled to spare_row_fill.
proc spare_footprint {mix width} {
    set db [ord::get_db]
    set width [spare_um $width]
    set room [expr {$width * $::spare_row_fill}]
    set rows 1
    set used 0
    foreach {kind master count} $mix {
        set cell [[$db findMaster $master] getWidth]
        for {set index 0} {$index < $count} {incr index} {
            if {$used + $cell > $room} { incr rows; set used 0 }
            incr used $cell
        }
    }
    list $width [expr {$rows * [spare_um 2.72]}]
}

# Middle of a unit's placed cells, DBU: the median in x and in y, which a
# few outlying cells do not pull.
proc unit_middle {unit} {
    set insts [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match "${unit}.*" [$inst getName]] ? $inst : [continue]}
    }]
    if {![llength $insts]} { utl::error FLW 50 "Spares: no cells of $unit" }
    median_point $insts
}

proc median_point {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set half [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $half] [lindex [lsort -integer $ys] $half]
}

# Cells whose name, without escapes, matches the expression.
proc matching_insts {expression} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp $expression [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
    }
}

# Pockets, early or late, as {name x y mix}, DBU. A pocket with anchors
# lies at the mean of their medians; one with a group distance gets a pocket for each group of
# its anchor cells, with the per-anchor mix once for each cell of the group.
proc spare_pocket_targets {{late 0}} {
    set targets {}
    foreach {name spec} $::spare_pockets {
        if {([dict exists $spec late] && [dict get $spec late]) != $late} continue
        set mix [dict get $spec mix]
        if {![dict exists $spec group]} {
            set sum_x 0
            set sum_y 0
            foreach expression [dict get $spec anchors] {
                set insts [matching_insts $expression]
                if {![llength $insts]} { utl::error FLW 55 "Spares: no cells match $expression" }
                lassign [median_point $insts] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength [dict get $spec anchors]]
            lappend targets [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $mix]
            continue
        }
        set insts [matching_insts [dict get $spec anchors]]
        if {![llength $insts]} { utl::error FLW 55 "Spares: no cells match [dict get $spec anchors]" }
        set reach [spare_um [dict get $spec group]]
        set groups {}
        foreach inst $insts {
            lassign [inst_centre $inst] x y
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                foreach member [lindex $groups $index] {
                    lassign [inst_centre $member] mx my
                    if {abs($x - $mx) + abs($y - $my) <= $reach} {
                        lset groups $index [concat [lindex $groups $index] [list $inst]]
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {!$joined} { lappend groups [list $inst] }
        }
        set part 0
        foreach group $groups {
            set group_mix $mix
            foreach {kind master count} [dict get $spec per_anchor] {
                lappend group_mix $kind $master [expr {$count * [llength $group]}]
            }
            lappend targets [list ${name}$part {*}[median_point $group] $group_mix]
            incr part
        }
    }
    return $targets
}

# Clusters as {x y mix width}, corners in DBU: the pockets nearest their
# targets first, then one cluster at the free footprint nearest the middle
# of each cell of the pitch grid, then more near each unit of the planned
# change until spare_near_count lie within reach of its middle.
proc spare_sites {} {
    set core [[ord::get_db_block] getCoreArea]
    set keepouts [spare_keepouts]
    set gap [spare_um $::spare_near_spacing]
    set sites {}

    foreach target [spare_pocket_targets] {
        lassign $target name tx ty mix
        set size [spare_footprint $mix $::spare_pocket_width]
        lassign $size width height
        set blocked $keepouts
        foreach site $sites { lappend blocked [spare_site_box $site $gap] }
        set reach [spare_um $::spare_reach]
        set site [spare_site [list [expr {$tx - $reach}] [expr {$ty - $reach}] [expr {$tx + $reach}] [expr {$ty + $reach}]] \
            [list $tx $ty] $size $blocked 10 2]
        if {$site eq ""} { utl::error FLW 56 "Spares: no site for pocket $name" }
        lappend sites [list {*}$site $mix $::spare_pocket_width]
        lassign $site x y
        utl::report [format "Spares: pocket %s at (%.1f, %.1f) um, %.1f um from its target" $name \
            [expr {($x + $width / 2) / double([spare_um 1.0])}] [expr {($y + $height / 2) / double([spare_um 1.0])}] \
            [expr {(abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)) / double([spare_um 1.0])}]]
    }
    foreach site $sites { lappend keepouts [spare_site_box $site $gap] }

    set size [spare_footprint $::spare_mix $::spare_width]
    lassign $size width height
    set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double([spare_um $::spare_pitch_x])))}]
    set rows    [expr {max(1, round(([$core yMax] - [$core yMin]) / double([spare_um $::spare_pitch_y])))}]
    set cell_w [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set cell_h [expr {([$core yMax] - [$core yMin]) / double($rows)}]
    set grid 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x0 [expr {round([$core xMin] + $column * $cell_w)}]
            set y0 [expr {round([$core yMin] + $row * $cell_h)}]
            set x1 [expr {round([$core xMin] + ($column + 1) * $cell_w)}]
            set y1 [expr {round([$core yMin] + ($row + 1) * $cell_h)}]
            set site [spare_site [list $x0 $y0 $x1 $y1] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                $size $keepouts]
            if {$site ne ""} {
                lappend sites [list {*}$site $::spare_mix $::spare_width]
                incr grid
            }
        }
    }
    utl::report [format "Spares: %d x %d grid, pitch %.1f x %.1f um, %d clusters on free sites" $columns $rows \
        [expr {$cell_w / [spare_um 1.0]}] [expr {$cell_h / [spare_um 1.0]}] $grid]

    # Timing-driven placement moves the units later, so clusters count as
    # near only within the reach less a margin.
    set reach [spare_um [expr {$::spare_reach - $::spare_near_margin}]]
    foreach unit $::spare_near_units {
        lassign [unit_middle $unit] ux uy
        set near 0
        foreach site $sites {
            lassign [spare_site_middle $site] x y
            if {abs($x - $ux) + abs($y - $uy) <= $reach} { incr near }
        }
        set added 0
        while {$near < $::spare_near_count} {
            set blocked $keepouts
            foreach site $sites { lappend blocked [spare_site_box $site $gap] }
            set window [list [expr {$ux - $reach}] [expr {$uy - $reach}] [expr {$ux + $reach}] [expr {$uy + $reach}]]
            set site [spare_site $window [list $ux $uy] $size $blocked 20 2]
            if {$site eq ""} break
            lassign $site x y
            if {abs($x + $width / 2 - $ux) + abs($y + $height / 2 - $uy) > $reach} break
            lappend sites [list {*}$site $::spare_mix $::spare_width]
            incr near
            incr added
        }
        utl::report "Spares: $unit at ([expr {$ux / [spare_um 1.0]}], [expr {$uy / [spare_um 1.0]}]) um,\
            $near clusters within [expr {$::spare_reach - $::spare_near_margin}] um, $added added"
        if {$near < $::spare_near_count} {
            utl::error FLW 51 "Spares: only $near clusters within reach of $unit"
        }
    }

    # Indices run west to east, south to north within a column.
    lsort -integer -index 0 [lsort -integer -index 1 $sites]
}

# Footprint box of a site, widened by the gap on every side.
proc spare_site_box {site gap} {
    lassign $site x y mix width
    lassign [spare_footprint $mix $width] w h
    list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $w + $gap}] [expr {$y + $h + $gap}]
}

proc spare_site_middle {site} {
    lassign $site x y mix width
    lassign [spare_footprint $mix $width] w h
    list [expr {$x + $w / 2}] [expr {$y + $h / 2}]
}

# ----------------------------------------------------------------------------
# Creation
# ----------------------------------------------------------------------------

# Most common net on the reset pins of the unit's flops.
proc spare_reset_net {unit} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "${unit}.*" [$inst getName]]} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict incr counts [[$iterm getNet] getName]
    }
    if {![dict size $counts]} { utl::error FLW 52 "Spares: no reset net on the flops of $unit" }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    [ord::get_db_block] findNet $best
}

# Creates the clusters after the first global placement and places each
# one compactly at its site. Every input is tied to the cluster's own tie
# cells, the flops excepted: D low, SCE on scan_en, RESET_B with the
# register block, CLK on the root clock. SCD waits for the scan stitch.
# The flops are free registers: the register block's gated branch sets the
# worst insertion today, and a free leaf on the nearest tap has room.
# Gates, ties and tie nets are held at once. The flops are held only after
# the clock tree is built, since the tree builder moves their clock pins.
proc place_spares {clock_port scan_en_port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock_port] getNet] [$block findNet $scan_en_port] \
                   [spare_reset_net $::spare_reset_unit]]
    set spares {}
    set cluster 0
    foreach site [spare_sites] {
        lappend spares {*}[create_spare_cluster $cluster $site {*}$nets]
        incr cluster
    }
    utl::report "Spares: [llength $spares] cells in $cluster clusters, reset on [[lindex $nets 2] getName]"
    hold_revision_ties
    return $spares
}

# Pockets marked late have no flops and go in after the timing-driven
# placement and its repair, beside their anchor cells where these end up:
# placed early, the answer pockets lay 170 to 330 um from the registers,
# which the timing-driven placement had moved. Returns the new spares.
proc place_late_pockets {} {
    set block [ord::get_db_block]
    set gap [spare_um $::spare_late_spacing]
    set keepouts [spare_keepouts]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c([0-9]+)_} [$inst getName] -> index]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $index]} {
            lassign [dict get $boxes $index] x0 y0 x1 y1
            dict set boxes $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {index box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    }
    set cluster [spare_clusters]
    set spares {}
    set reach [spare_um $::spare_reach]
    foreach target [spare_pocket_targets 1] {
        lassign $target name tx ty mix
        set size [spare_footprint $mix $::spare_pocket_width]
        lassign $size width height
        set site [spare_site [list [expr {$tx - $reach}] [expr {$ty - $reach}] [expr {$tx + $reach}] [expr {$ty + $reach}]] \
            [list $tx $ty] $size $keepouts 4 1]
        if {$site eq ""} { utl::error FLW 56 "Spares: no site for pocket $name" }
        lassign $site x y
        lappend keepouts [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $width + $gap}] [expr {$y + $height + $gap}]]
        lappend spares {*}[create_spare_cluster $cluster [list $x $y $mix $::spare_pocket_width] NULL NULL NULL]
        utl::report [format "Spares: pocket %s as cluster %02d at (%.1f, %.1f) um, %.1f um from its target" $name \
            $cluster [expr {($x + $width / 2) / double([spare_um 1.0])}] [expr {($y + $height / 2) / double([spare_um 1.0])}] \
            [expr {(abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)) / double([spare_um 1.0])}]]
        incr cluster
    }
    return $spares
}

# One cluster at its site: cells created, tied and spread along the
# footprint rows, gates and ties held. Returns its cells.
proc create_spare_cluster {cluster site clock_net scan_en reset_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row_h [spare_um 2.72]
    set site_w [spare_um 0.46]
    set orients [dict create]
    foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }
    set orient R0

    lassign $site x0 y0 mix width
    set width [spare_um $width]
    set room [expr {$width * $::spare_row_fill}]
    set lo [odb::dbNet_create $block [format "spare_c%02d_lo" $cluster]]
    set hi [odb::dbNet_create $block [format "spare_c%02d_hi" $cluster]]
    set spares {}
    set row_cells {}
    set rows {}
    set used 0
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master [spare_name $cluster $kind $index]]
            switch $kind {
                tie {
                    if {$index == 0} { [$inst findITerm LO] connect $lo } else { [$inst findITerm HI] connect $hi }
                }
                dff {
                    [$inst findITerm D] connect $lo
                    [$inst findITerm SCE] connect $scan_en
                    [$inst findITerm RESET_B] connect $reset_net
                    [$inst findITerm CLK] connect $clock_net
                }
                default {
                    set tie [expr {$index % 2 ? $hi : $lo}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie }
                    }
                }
            }
            if {$used + [$master getWidth] > $room} {
                lappend rows $row_cells
                set row_cells {}
                set used 0
            }
            lappend row_cells $inst
            incr used [$master getWidth]
            lappend spares $inst
        }
    }
    lappend rows $row_cells

    # Cells spread evenly along each footprint row
    set y $y0
    foreach row_cells $rows {
        set total 0
        foreach inst $row_cells { incr total [[$inst getMaster] getWidth] }
        set gap [expr {($width - $total) / [llength $row_cells] / $site_w * $site_w}]
        set x $x0
        foreach inst $row_cells {
            if {[dict exists $orients $y]} { set orient [dict get $orients $y] }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [expr {[[$inst getMaster] getWidth] + $gap}]
        }
        incr y $row_h
    }
    foreach net [list $lo $hi] { $net setDoNotTouch 1 }
    foreach inst $spares {
        if {![string match *_dff* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    return $spares
}

# The revision bits' tie cells and their nets are held, so that tie repair
# neither merges nor moves them and each stays a metal-only change.
proc hold_revision_ties {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_revision_pattern [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $::tie_master} continue
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        incr count
    }
    utl::report "Spares: $count revision tie cells held"
    return $count
}

proc hold_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_c*_dff* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    utl::report "Spares: $count spare flops held"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc spare_clusters {} {
    set clusters 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> index]} {
            set clusters [expr {max($clusters, [scan $index %d] + 1)}]
        }
    }
    return $clusters
}

# Each cluster keeps exactly its two tie cells, each the only driver of its
# net, and every input of its gates stays on one of them.
proc check_spare_ties {{used {}}} {
    set block [ord::get_db_block]
    set clusters [spare_clusters]
    set errors {}
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        foreach {net_suffix pin index} {lo LO 0 hi HI 1} {
            set name [format "spare_c%02d_%s" $cluster $net_suffix]
            set net [$block findNet $name]
            if {$net eq "NULL"} { lappend errors "$name missing"; continue }
            set drivers {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} { lappend drivers [$inst getName]/[[$iterm getMTerm] getName] }
                if {[$iterm isInputSignal] && ![string match [format "spare_c%02d_*" $cluster] [$inst getName]]} {
                    lappend errors "$name drives [$inst getName]"
                }
            }
            if {$drivers ne [list [spare_name $cluster tie $index]/$pin]} { lappend errors "$name driven by $drivers" }
        }
    }
    set ties 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind]} continue
        if {[dict exists $used [$inst getName]]} continue
        if {$kind eq "tie"} {
            incr ties
            continue
        }
        set tied [list spare_c${cluster}_lo spare_c${cluster}_hi]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "dff" && $pin ne "D"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $tied} { lappend errors "[$inst getName]/$pin untied" }
        }
    }
    if {$ties != 2 * $clusters} { lappend errors "$ties tie cells in $clusters clusters" }
    if {[llength $errors]} { utl::error FLW 53 "Spares: ties broken: [lrange $errors 0 9]" }
    utl::report "Spares: $clusters clusters keep their two tie cells and nets"
}

# Name, master, place and orientation of every spare, one per line.
proc write_spare_record {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_c* [$inst getName]]} continue
        puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $out
}

# Every spare of the record is there with the same master, place and
# orientation, held, and no spare is added. Counts by kind are reported.
proc check_spares {record {used {}}} {
    set block [ord::get_db_block]
    set in [open $record]
    set lines [split [string trim [read $in]] \n]
    close $in
    set clusters [spare_clusters]
    set errors {}
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_c* [$inst getName]]} { incr found }
    }
    if {$found != [llength $lines]} { lappend errors "$found spare cells, [llength $lines] recorded" }
    set kinds [dict create]
    foreach line $lines {
        lassign $line name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend errors "$name removed"; continue }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne [list $master $x $y $orient]} { lappend errors "$name now $now, was $master $x $y $orient" }
        if {![$inst isDoNotTouch]} { lappend errors "$name not held" }
        regexp {^spare_c[0-9]+_([a-z]+)[0-9]+$} $name -> kind
        dict incr kinds $kind
    }
    set revision 0
    foreach inst [$block getInsts] {
        if {![string match $::spare_revision_pattern [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $::tie_master} continue
        incr revision
        if {![$inst isDoNotTouch]} { lappend errors "[$inst getName] not held" }
    }
    if {$revision != $::spare_revision_ties} {
        lappend errors "$revision revision tie cells, $::spare_revision_ties expected"
    }
    if {[llength $errors]} { utl::error FLW 54 "Spares: [llength $errors] changes: [lrange $errors 0 9]" }
    check_spare_ties $used
    utl::report "Spares: all [llength $lines] spares in place in $clusters clusters: $kinds"
    utl::report "Spares: $revision revision tie cells held"
}
