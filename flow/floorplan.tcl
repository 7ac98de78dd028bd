# ============================================================================
# floorplan.tcl   outline, macros, scan flops, pins, taps and grid
# ============================================================================

source flow/common.tcl
source flow/settings/floorplan.tcl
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

# Die at 4:1 first, core inside it at the starting utilization:
# (4h - 2m)(h - 2m) = core area.
set core_area [expr {($cell_area + $macro_area) / $fp_utilization}]
set m $fp_core_margin
set die_height [expr {(10.0 * $m + sqrt(100.0 * $m * $m - 16.0 * (4.0 * $m * $m - $core_area))) / 8.0}]
set die_height [expr {ceil($die_height / 0.01) * 0.01}]
set die_width  [expr {$fp_die_aspect * $die_height}]

# Core edges on the site and row grid, as far in from each edge.
set site_w 0.46
set row_h  2.72
set core_x0 [expr {ceil($m / $site_w) * $site_w}]
set core_y0 [expr {ceil($m / $row_h) * $row_h}]
set core_w  [expr {floor(($die_width  - 2 * $core_x0) / $site_w) * $site_w}]
set core_h  [expr {floor(($die_height - 2 * $core_y0) / $row_h)  * $row_h}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]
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
# channel past the inner banks.
foreach {left right} {0 1 2 3} {
    set x0 [expr {round(([lindex $column_x $left] + $macro_w + $fp_macro_halo) * $dbu)}]
    set x1 [expr {round(([lindex $column_x $right] - $fp_macro_halo) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]]
    $blockage setSoft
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

# The core clock pin sits at the centre of the south edge, beside the
# sample link; the compression link faces it on the north edge.
place_pin -pin_name clk -layer $fp_pin_ver_layer -location [list $centre_x 0] \
    -pin_size {0.28 2.0} -force_to_die_boundary

proc edge_range {edge from to} { format "%s:%.2f-%.2f" $edge $from $to }
set half 390.0     ;# inside the 400 um that the floorplan check allows
set_io_pin_constraint -pin_names [concat rst_n [get_ports {samp_*}]] \
    -region [edge_range bottom [expr {$centre_x - $half}] [expr {$centre_x + $half}]]
set_io_pin_constraint -pin_names [get_ports {cmp_*}] \
    -region [edge_range top [expr {$centre_x - $half}] [expr {$centre_x + $half}]]
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in_* scan_in* scan_en test_mode}] \
    -region [edge_range left [expr {$core_y0 + 20}] [expr {$core_y1 - 20}]]
set_io_pin_constraint -pin_names [get_ports {ring_clk_out ring_out_* scan_out*}] \
    -region [edge_range right [expr {$core_y0 + 20}] [expr {$core_y1 - 20}]]

place_pins -hor_layers $fp_pin_hor_layer -ver_layers $fp_pin_ver_layer -min_distance 2 -min_distance_in_tracks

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
