# ============================================================================
# route.tcl   incremental route of the nets that the patch touched
# ============================================================================

source flow/trial/common.tcl

read_kit
read_db [file join $trial_dir map.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $trial_layers -clock $clock_layers
foreach {layer adjustment} $rt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block      [ord::get_db_block]
set drc_report [file join $trial_dir reports route_drc.rpt]
file mkdir [file dirname $drc_report]

set touched {}
set in [open [file join $trial_dir map touched.txt]]
foreach name [split [string trim [read $in]] \n] { lappend touched [find_net $name] }
close $in

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The map stage changed the pins in another session. Taking each pin off
# and putting it back within the incremental window marks the net as
# changed for the global router, which then routes it alone.
proc route_nets {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach iterm [$net getITerms] { move_pin $iterm $net }
    }
    global_route -end_incremental
    # Antennas are cured by metal bridges alone here: the route's own cure
    # put a new diode cell in place of a filler, which a metal-only change
    # may not do. Spare diodes take what bridges leave.
    detailed_route -output_drc $::drc_report -verbose 0 -bridge_antennas
}

proc route_drc_count {file} {
    if {![file exists $file]} { return 0 }
    set count 0
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string match "violation type*" [string trim $line]]} { incr count }
    }
    close $in
    return $count
}

# Nets named in the antenna report
proc antenna_nets {file} {
    set nets {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    close $in
    return [lsort -unique $nets]
}

# Nearest free spare diode to the net's first input pin; diodes are only
# taken from the spares, since a metal-only change adds no cell.
proc spare_diode {net taken} {
    set sink {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set sink [$iterm getBBox]; break }
    }
    if {$sink eq ""} { return NULL }
    set best NULL
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lindex [spare_kind [$inst getName]] 1] ne $::trial_diode_kind} continue
        if {[dict exists $taken [$inst getName]]} continue
        set iterm [lindex [$inst getITerms] 0]
        foreach candidate [$inst getITerms] {
            if {[$candidate getSigType] ni {POWER GROUND}} { set iterm $candidate }
        }
        if {[$iterm getNet] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$sink xMin]) + abs($y - [$sink yMin])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

route_nets $touched
utl::report "trial: [llength $touched] nets routed again,\
    [route_drc_count $drc_report] routing violations"

# ----------------------------------------------------------------------------
# Antennas from spare diodes
# ----------------------------------------------------------------------------

set antenna_report [file join $trial_dir reports route_antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
set round 0
set diodes [dict create]
while {$antennas > 0 && $round < $trial_antenna_rounds} {
    incr round
    set nets {}
    foreach name [antenna_nets $antenna_report] {
        set net [find_net $name]
        if {$net eq "NULL"} continue
        set diode [spare_diode $net $diodes]
        if {$diode eq "NULL"} {
            utl::warn FLW 320 "trial: no free spare diode for net $name"
            continue
        }
        foreach iterm [$diode getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { move_pin $iterm $net }
        }
        dict set diodes [$diode getName] [plain $name]
        lappend nets $net
    }
    if {![llength $nets]} break
    route_nets $nets
    set antennas [check_antennas -report_file $antenna_report]
}
dict for {diode net} $diodes { utl::report "trial: spare diode $diode on net $net" }

set drc_count [route_drc_count $drc_report]
utl::report "trial: $drc_count routing violations, $antennas antenna violations,\
    [dict size $diodes] spare diodes in $round antenna rounds"
if {$drc_count > 0 || $antennas > 0} {
    utl::warn FLW 321 "trial: routing or antenna violations remain, see [file dirname $drc_report]"
}

global_connect
write_db [file join $trial_dir route.odb]
