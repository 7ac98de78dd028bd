# ============================================================================
# picture.tcl   layout picture from the DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

# Spares that an ECO used, from a list, in a colour of their own
set used [dict create]
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
    set in [open $::env(PICTURE_USED)]
    foreach name [split [string trim [read $in]] \n] { dict set used $name 1 }
    close $in
}

# Spare clusters: their cells highlighted and a label at each middle
set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c([0-9]+)_} [$inst getName] -> index]} continue
    gui::highlight_inst [$inst getName] [expr {[dict exists $used [$inst getName]] ? 3 : 1}]
    set box [$inst getBBox]
    if {[dict exists $clusters $index]} {
        lassign [dict get $clusters $index] x0 y0 x1 y1
        dict set clusters $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set clusters $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {index box} $clusters {
    lassign $box x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -anchor center -color white -size 16 "c$index"
}

# The picture covers the die; without an area the offscreen view is empty.
set die [[ord::get_db_block] getDieArea]
save_image -width $::env(PICTURE_WIDTH) \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(PICTURE_PNG)
