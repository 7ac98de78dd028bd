# ============================================================================
# spares.tcl   spare cell clusters, their ties and their check
# ============================================================================

proc spare_name {cluster kind index} {
    format "spare_c%02d_%s%d" $cluster $kind $index
}

proc spare_um {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Every spare instance as {name kind master}, in cluster order.
proc spare_expected {clusters} {
    set cells {}
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        foreach {kind master count} $::spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [list [spare_name $cluster $kind $index] $kind $master]
            }
        }
    }
    return $cells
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
# width, each row filled to the given share.
proc spare_footprint {} {
    set db [ord::get_db]
    set width [spare_um $::spare_width]
    set room [expr {$width * $::spare_row_fill}]
    set rows 1
    set used 0
    foreach {kind master count} $::spare_mix {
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
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "${unit}.*" [$inst getName]]} continue
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { utl::error FLW 50 "Spares: no cells of $unit" }
    set half [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $half] [lindex [lsort -integer $ys] $half]
}

# Cluster corners: one at the free footprint nearest the middle of each
# cell of the pitch grid, then more near each unit of the planned change
# until spare_near_count lie within reach of its middle.
proc spare_sites {} {
    set core [[ord::get_db_block] getCoreArea]
    set keepouts [spare_keepouts]
    set size [spare_footprint]
    lassign $size width height
    set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double([spare_um $::spare_pitch_x])))}]
    set rows    [expr {max(1, round(([$core yMax] - [$core yMin]) / double([spare_um $::spare_pitch_y])))}]
    set cell_w [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set cell_h [expr {([$core yMax] - [$core yMin]) / double($rows)}]

    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x0 [expr {round([$core xMin] + $column * $cell_w)}]
            set y0 [expr {round([$core yMin] + $row * $cell_h)}]
            set x1 [expr {round([$core xMin] + ($column + 1) * $cell_w)}]
            set y1 [expr {round([$core yMin] + ($row + 1) * $cell_h)}]
            set site [spare_site [list $x0 $y0 $x1 $y1] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                $size $keepouts]
            if {$site ne ""} { lappend sites $site }
        }
    }
    utl::report [format "Spares: %d x %d grid, pitch %.1f x %.1f um, %d clusters on free sites" $columns $rows \
        [expr {$cell_w / [spare_um 1.0]}] [expr {$cell_h / [spare_um 1.0]}] [llength $sites]]

    # Added clusters keep the spacing from each other and the footprint
    # from every cluster.
    set reach [spare_um [expr {$::spare_reach - $::spare_near_margin}]]
    set spacing [spare_um $::spare_near_spacing]
    foreach unit $::spare_near_units {
        lassign [unit_middle $unit] ux uy
        set near 0
        foreach site $sites {
            lassign $site x y
            if {abs($x + $width / 2 - $ux) + abs($y + $height / 2 - $uy) <= $reach} { incr near }
        }
        set added 0
        while {$near < $::spare_near_count} {
            set blocked $keepouts
            foreach site $sites {
                lassign $site x y
                lappend blocked [list [expr {$x - $spacing}] [expr {$y - $spacing}] \
                                      [expr {$x + $width + $spacing}] [expr {$y + $height + $spacing}]]
            }
            set window [list [expr {$ux - $reach}] [expr {$uy - $reach}] [expr {$ux + $reach}] [expr {$uy + $reach}]]
            set site [spare_site $window [list $ux $uy] $size $blocked 20 2]
            if {$site eq ""} break
            lassign $site x y
            if {abs($x + $width / 2 - $ux) + abs($y + $height / 2 - $uy) > $reach} break
            lappend sites $site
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
# The flops hang on the root clock as free registers: the register block's
# gated branch sets the worst insertion today, and the tree gives each
# cluster a free leaf of its nearest tap, which has room.
# Gates, ties and tie nets are held at once. The flops are held only after
# the clock tree is built, since the tree builder moves their clock pins.
proc place_spares {clock_port scan_en_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set scan_en [$block findNet $scan_en_port]
    set reset_net [spare_reset_net $::spare_reset_unit]
    set row_h [spare_um 2.72]
    set site_w [spare_um 0.46]
    set width [spare_um $::spare_width]
    set room [expr {$width * $::spare_row_fill}]

    set orients [dict create]
    foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }
    set orient R0

    set spares {}
    set sites [spare_sites]
    set cluster 0
    foreach site $sites {
        lassign $site x0 y0
        set lo [odb::dbNet_create $block [format "spare_c%02d_lo" $cluster]]
        set hi [odb::dbNet_create $block [format "spare_c%02d_hi" $cluster]]
        set row_cells {}
        set rows {}
        set used 0
        foreach {kind master_name count} $::spare_mix {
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
        incr cluster
    }
    foreach inst $spares {
        if {![string match *_dff* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    utl::report "Spares: [llength $spares] cells in $cluster clusters, reset on [$reset_net getName]"
    hold_revision_ties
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
proc check_spare_ties {} {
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
# orientation, held, and the count by kind is the mix's for every cluster.
proc check_spares {record} {
    set block [ord::get_db_block]
    set in [open $record]
    set lines [split [string trim [read $in]] \n]
    close $in
    set clusters [spare_clusters]
    set errors {}
    if {[llength $lines] != [llength [spare_expected $clusters]]} {
        lappend errors "[llength $lines] spares recorded, [llength [spare_expected $clusters]] expected"
    }
    set expected [dict create]
    foreach cell [spare_expected $clusters] { dict set expected [lindex $cell 0] [lindex $cell 2] }
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_c* [$inst getName]]} { incr found }
    }
    if {$found != [dict size $expected]} { lappend errors "$found spare cells, [dict size $expected] expected" }
    set kinds [dict create]
    foreach line $lines {
        lassign $line name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend errors "$name removed"; continue }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne [list $master $x $y $orient]} { lappend errors "$name now $now, was $master $x $y $orient" }
        if {![dict exists $expected $name] || [dict get $expected $name] ne [lindex $now 0]} {
            lappend errors "$name is [lindex $now 0]"
        }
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
    check_spare_ties
    utl::report "Spares: all [llength $lines] spares unchanged in $clusters clusters: $kinds"
    utl::report "Spares: $revision revision tie cells held"
}
