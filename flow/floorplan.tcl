# ============================================================================
# floorplan.tcl   outline, macros, scan flops, pins, taps and grid
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings floorplan
source_settings outline
source flow/scan.tcl
hook floorplan_start

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $top_module
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap scan_en

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macros {}
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die and core are release 1.1's hand-off figures, whatever the netlist.
lassign $outline_die - - die_width die_height
set site_w 0.46
initialize_floorplan -site $site_name -die_area $outline_die -core_area $outline_core
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
utl::report [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Bank b's real macro (0) in the north row, R0, port 0 facing south onto
# the centre channel; its imaginary macro (1) below it in the south row,
# MX, port 0 facing north. Banks 0 and 1 lie west of the centre region,
# 2 and 3 east of it; banks 0 and 3 are flush with the core's short edges.
set sram [[ord::get_db] findMaster $sram_master]
set macro_w [expr {[$sram getWidth]  / double($dbu)}]
set macro_h [expr {[$sram getHeight] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
# The inner columns snap away from the centre, so that the centre region
# is never narrower than asked: rounding left it 0.4 um short once.
proc on_site {x direction} {
    expr {$::core_x0 + [tcl::mathfunc::$direction [expr {($x - $::core_x0) / $::site_w}]] * $::site_w}
}
set centre_half [expr {$fp_centre_width / 2.0}]

set column_x [list \
    $core_x0 \
    [on_site [expr {$centre_x - $centre_half - $macro_w}] floor] \
    [on_site [expr {$centre_x + $centre_half}] ceil] \
    [expr {$core_x1 - $macro_w}]]

proc on_grid {value} { expr {round($value / 0.005) * 0.005} }

# Top edges on the track grid, inside the bands.
set north_top [expr {floor(($core_y1 - $fp_band - $fp_track_offset) / $fp_track_grid) * $fp_track_grid + $fp_track_offset}]
set south_top [expr {ceil(($core_y0 + $fp_band + $macro_h - $fp_track_offset) / $fp_track_grid) * $fp_track_grid + $fp_track_offset}]
set row_y [list [on_grid [expr {$north_top - $macro_h}]] [on_grid [expr {$south_top - $macro_h}]]]
set row_orient {R0 MX}

set channel [expr {[lindex $row_y 0] - ([lindex $row_y 1] + $macro_h)}]
set gap_west [expr {[lindex $column_x 1] - [lindex $column_x 0] - $macro_w}]
if {$channel < $fp_min_channel || $gap_west < $fp_min_channel} {
    utl::error FLW 1 "Floorplan: channel $channel um or macro gap $gap_west um below $fp_min_channel um"
}
utl::report [format "Floorplan: centre channel %.2f um, gap between banks 0 and 1 %.2f um" $channel $gap_west]

set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {![regexp $fp_macro_name_re [string map {\\ ""} $name] -> bank row]} {
        utl::error FLW 2 "Floorplan: macro $name has no bank and macro index"
    }
    place_macro -macro_name $name \
        -location [list [on_grid [lindex $column_x $bank]] [lindex $row_y $row]] \
        -orientation [lindex $row_orient $row] -exact
    incr placed
}
if {$placed != 8} { utl::error FLW 3 "Floorplan: $placed macros placed, 8 expected" }

# The gaps between the two banks of a half get soft blockages: left open,
# the placer fills them with centre logic, whose wires then crowd the
# channel past the inner banks. A wide gap (fp_gap_blockage rows) is
# blocked beside the macro rows only, and its part of the channel is free.
foreach {left right} {0 1 2 3} {
    set x0 [expr {round(([lindex $column_x $left] + $macro_w + $fp_macro_halo) * $dbu)}]
    set x1 [expr {round(([lindex $column_x $right] - $fp_macro_halo) * $dbu)}]
    if {$fp_gap_blockage eq "rows"} {
        set spans [list [list [$core yMin] [expr {round(([lindex $row_y 1] + $macro_h + $fp_macro_halo) * $dbu)}]] \
                        [list [expr {round(([lindex $row_y 0] - $fp_macro_halo) * $dbu)}] [$core yMax]]]
    } else {
        set spans [list [list [$core yMin] [$core yMax]]]
    }
    foreach span $spans {
        set blockage [odb::dbBlockage_create $block $x0 [lindex $span 0] $x1 [lindex $span 1]]
        $blockage setSoft
    }
}

# The ring node sits at the west end of the centre channel, next to the
# ring clock pin, so that its clock tree stays inside it.
set ring_flops {}
foreach inst [$block getInsts] {
    set clock_pin [clock_iterm $inst]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[clock_root [$clock_pin getNet]] eq "ring_clk"} { lappend ring_flops $inst }
}
set north_row_y [lindex $row_y 0]
set south_row_top [expr {[lindex $row_y 1] + $macro_h}]
set channel_depth [expr {round(($fp_capture_depth + $fp_macro_halo) * $dbu)}]
set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {round($south_row_top * $dbu) + $channel_depth}] \
    [expr {[$core xMin] + round($fp_ring_width * $dbu)}] [expr {round($north_row_y * $dbu) - $channel_depth}]
set group [odb::dbGroup_create $region ring_node]
foreach inst $ring_flops { $group addInst $inst }
utl::report "Floorplan: [llength $ring_flops] ring clock registers fenced at the west end of the channel"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port gets exactly its rectangle of the outline table. A port that
# the table lacks, or a table entry with no port, stops the floorplan: the
# pins belong to the integrator and change only with a new table.
set tech [ord::get_db_tech]
set table_names {}
set not_ports {}
foreach entry $outline_pins {
    lassign $entry name layer x0 y0 x1 y1
    lappend table_names $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend not_ports $name
        continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
}
set not_listed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $table_names} { lappend not_listed [$bterm getName] }
}
if {[llength $not_ports] || [llength $not_listed]} {
    utl::error FLW 4 "Floorplan: outline table and netlist differ: no port for {$not_ports}, no table entry for {$not_listed}"
}
utl::report "Floorplan: [llength $table_names] pins placed from the outline table"

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

# Rows stop a halo short of every macro, for pin access and its supply ring.
tapcell -distance $fp_tap_distance -tapcell_master $fp_tap_master \
    -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo
source flow/power_grid.tcl

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $sram_master} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::report [format "Floorplan: utilization %.2f%% with taps" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]

hook floorplan_end
save_stage floorplan
