# ============================================================================
# route.tcl   route of the changed nets with the clock nets held
# ============================================================================

source flow/metal/common.tcl

# The router moves regular nets near its work to make way, clock nets
# included, and FIXED wires do not stop it. The clock nets are therefore
# turned into special nets, their shapes special wires, for the time of
# the route, and every other net keeps its wires unless the router moves
# it. The DEF splice then takes the clock nets from the patched DEF, so
# their wiring stays byte for byte.
#
# Three other ways were tried on this change. Holding every unchanged net
# as a special net left the new nets too few tracks over the used spares:
# they detoured (46.8 mm against the trial's 37.1 mm) and broke the slew
# limit on 38 pins. Letting go the signal nets over the used spares moved
# 1,356 base nets, some to twice their length, with as many slew misses. A
# session read from DEF, with a full global route, sent the counter's nets
# round the held clock wires (eco_r1v3_count_next_12 287 um against
# 115 um) and missed setup by 0.36 ns; the incremental global route below
# keeps the base's routes as they are and leads the new nets straight.
read_kit
read_db [file join $metal_dir map.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set_routing_layers -signal $metal_layers -clock $metal_layers
foreach {layer adjustment} $rt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set drc_report [file join $metal_dir route_drc.rpt]
set antenna_report [file join $metal_dir route_antenna.rpt]

set changed [dict create]
set in [open [file join $metal_dir map touched.txt]]
foreach name [split [string trim [read $in]] \n] { dict set changed $name touched }
close $in

set clock_nets [dict create]
set in [open [file join $metal_dir map clock_nets.txt]]
foreach name [split [string trim [read $in]] \n] { dict set clock_nets $name 1 }
close $in
if {[dict size $clock_nets] == 0} { utl::error FLW 333 "metal: no clock nets listed" }

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [plain [$net getName]]]} continue
    if {![dict exists $clock_nets [plain [$net getName]]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
utl::report "metal: [llength $held] clock nets held, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc marker_count {file} {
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

# Nearest free spare diode to any input pin of the net, within reach. A
# metal-only change adds no cell, so antennas take diodes from the spares
# alone; the diode's tie net changes with it. A diode far from the gates
# only adds wire to the net.
proc spare_diode {net taken reach} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [$iterm getBBox] }
    }
    set best NULL
    set best_distance $reach
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lindex [spare_kind [$inst getName]] 1] ne $::metal_diode_kind} continue
        if {[dict exists $taken [$inst getName]]} continue
        set iterm [$inst findITerm DIODE]
        set tie [$iterm getNet]
        if {$tie ne "NULL" && ![regexp {^spare_c\d+_(lo|hi)$} [plain [$tie getName]]]} continue
        lassign [$inst getLocation] x y
        foreach sink $sinks {
            set distance [expr {abs($x - [$sink xMin]) + abs($y - [$sink yMin])}]
            if {$distance <= $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    return $best
}

# The tie net that gave up the diode is routed again
proc release_tie {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set ::changed [plain [$net getName]] "diode taken"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A round routes the changed nets and the spare diodes' nets. Where a
# clock wire walls in a pin, the router stops before it starts (DRT-0073);
# antennas are cured by bridges, then by spare diodes.
set diodes [dict create]
set markers -1
set antennas -1
set dbu [$tech getDbUnitsPerMicron]
proc route_changed {} {
    if {[catch {detailed_route -output_drc $::drc_report -verbose 0 -bridge_antennas} message]} {
        utl::error FLW 330 "metal: the route stopped, such as on a pin that a clock wire walls in: $message"
    }
}

# The map stage changed the pins in another session. Taking each pin off
# and putting it back within the incremental window marks the net as
# changed for the global router, which then routes it alone.
proc global_route_nets {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach iterm [$net getITerms] { move_pin $iterm $net }
    }
    global_route -end_incremental
}

set pending {}
foreach name [dict keys $changed] { lappend pending [find_net $name] }
for {set round 1} {$round <= $metal_route_rounds} {incr round} {
    global_route_nets $pending
    set pending {}
    route_changed

    # Bridges come first, as they add no cell
    set antennas [check_antennas -report_file $antenna_report]
    if {$antennas > 0} {
        repair_antennas $rt_diode_master -jumper_only
        route_changed
        set antennas [check_antennas -report_file $antenna_report]
    }
    set markers [marker_count $drc_report]
    utl::report "metal: round $round, [dict size $changed] nets routed, $markers markers, $antennas antenna nets"
    if {$markers == 0 && $antennas == 0} break

    if {$markers > 0} break
    set count 0
    foreach name [expr {$antennas > 0 ? [antenna_nets $antenna_report] : {}}] {
        set net [find_net $name]
        if {$net eq "NULL"} continue
        set diode [spare_diode $net $diodes [expr {round($metal_diode_reach * $dbu)}]]
        if {$diode eq "NULL"} {
            utl::warn FLW 331 "metal: no free spare diode within $metal_diode_reach um of net $name"
            continue
        }
        set iterm [$diode findITerm DIODE]
        if {[$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
            release_tie [$iterm getNet]
        }
        move_pin $iterm $net
        lappend pending $net
        dict set diodes [$diode getName] [plain $name]
        incr count
    }
    utl::report "metal: round $round took [dict size $diodes] spare diodes"
    if {$count == 0} break
}
set out [open [file join $metal_dir diodes.txt] w]
dict for {diode net} $diodes {
    utl::report "metal: spare diode $diode on net $net"
    puts $out "[plain $diode]\t$net"
}
close $out

# ----------------------------------------------------------------------------
# Routed nets out
# ----------------------------------------------------------------------------

# The held nets' special wires go, so that their entries in the DEF below
# are empty; the splice takes them from map.def.
foreach net $held {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def [file join $metal_dir routed_nets.def]

set out [open [file join $metal_dir held.txt] w]
foreach net $held { puts $out [plain [$net getName]] }
close $out
set out [open [file join $metal_dir changed.txt] w]
dict for {name reason} $changed { puts $out "$name\t$reason" }
close $out
utl::report "metal: [dict size $changed] nets changed or let go ([dict size [dict filter $changed value touched]] changed by the ECO),\
    [llength $held] clock nets held, $markers markers, $antennas antenna nets, [dict size $diodes] spare diodes"
if {$markers != 0 || $antennas != 0} {
    utl::error FLW 332 "metal: $markers routing markers and $antennas antenna nets remain, see $drc_report"
}
