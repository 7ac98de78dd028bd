# ============================================================================
# route.tcl   route of the changed nets with every other net held
# ============================================================================

source flow/metal/common.tcl

# The router rips up and moves any regular net near its work, clock nets
# included, and FIXED wires do not stop it. Every net that the ECO does not
# change is therefore turned into a special net, its shapes special wires,
# for the time of the route. The session reads the design from DEF, since
# the conversion crashes on a database read from .odb. Only the changed
# nets' routes leave this session; the DEF splice puts them into the
# patched DEF, so every other net keeps its wiring byte for byte.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def [file join $metal_dir map.def]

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
utl::report "metal: [llength $held] nets held, [dict size $changed] to route"

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# A held net is let go when its shapes wall in a pin of a changed net or
# sit in a routing marker. It loses its wires and is routed with the
# changed nets. Clock nets are never let go.
proc release {net reason} {
    if {![$net isSpecial] || [dict exists $::clock_nets [plain [$net getName]]]} { return 0 }
    if {[lsearch -exact $::held $net] < 0} { return 0 }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    dict set ::changed [plain [$net getName]] "released ($reason)"
    return 1
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Held nets with shapes on li1 or met1, or vias from them, near a pin
proc release_around_pin {inst_name pin_name} {
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { return 0 }
    set box [[$inst findITerm $pin_name] getBBox]
    set margin 200
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set count 0
    foreach net $::held {
        if {![$net isSpecial]} continue
        set hit 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                }
                if {$layer in {li1 met1} && [overlaps $sbox $x0 $y0 $x1 $y1]} { set hit 1; break }
            }
            if {$hit} break
        }
        if {$hit} { incr count [release $net "walls in $inst_name/$pin_name"] }
    }
    return $count
}

# Held nets with wires in or near a marker of the router's report. Most
# markers lie between changed nets where more nets than tracks cross, so
# the held nets around them are let go to give the router room.
proc release_markers {file margin} {
    if {![file exists $file]} { return 0 }
    set in [open $file]
    set text [read $in]
    close $in
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                            [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
    set count 0
    foreach net $::held {
        if {![$net isSpecial]} continue
        set hit 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                foreach box $boxes {
                    if {[overlaps $sbox {*}$box]} { set hit 1; break }
                }
                if {$hit} break
            }
            if {$hit} break
        }
        if {$hit} { incr count [release $net "near a routing marker"] }
    }
    return $count
}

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

proc release_tie {net} {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
    dict set ::changed [plain [$net getName]] "diode taken"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A round routes every regular net: the changed ones, and the held ones
# that the round before let go. Pins that the held wires wall in stop the
# router before it starts (DRT-0073); markers left after it are cleared by
# letting go the held nets in them, and antennas by spare diodes.
set diodes [dict create]
set markers -1
set antennas -1
set dbu [$tech getDbUnitsPerMicron]
proc route_changed {round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::drc_report -verbose 0 -bridge_antennas} message]
    set log [utl::teeStringEnd]
    if {!$failed} { return 1 }
    set count 0
    foreach {all inst_name pin_name} [regexp -all -inline {No access point for (\S+)/(\S+) } $log] {
        incr count [release_around_pin $inst_name $pin_name]
    }
    utl::report "metal: round $round stopped ($message), $count held nets let go"
    if {$count == 0} { utl::error FLW 330 "metal: pins walled in by held or clock wires: $message" }
    return 0
}

for {set round 1} {$round <= $metal_route_rounds} {incr round} {
    global_route -allow_congestion
    if {![route_changed $round]} continue

    # Held nets carry no wire in this session, so the antenna check sees
    # the routed nets alone. Bridges come first, as they add no cell.
    set antennas [check_antennas -report_file $antenna_report]
    if {$antennas > 0} {
        repair_antennas $rt_diode_master -jumper_only
        if {![route_changed $round]} continue
        set antennas [check_antennas -report_file $antenna_report]
    }
    set markers [marker_count $drc_report]
    utl::report "metal: round $round, [dict size $changed] nets routed, $markers markers, $antennas antenna nets"
    if {$markers == 0 && $antennas == 0} break

    set count [release_markers $drc_report $metal_marker_margin]
    foreach name [expr {$antennas > 0 ? [antenna_nets $antenna_report] : {}}] {
        set net [find_net $name]
        if {$net eq "NULL"} continue
        set diode [spare_diode $net $diodes [expr {round($metal_diode_reach * $dbu)}]]
        if {$diode eq "NULL"} {
            utl::warn FLW 331 "metal: no free spare diode within $metal_diode_reach um of net $name"
            continue
        }
        set iterm [$diode findITerm DIODE]
        if {[$iterm getNet] ne "NULL"} { release_tie [$iterm getNet] }
        move_pin $iterm $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set diodes [$diode getName] [plain $name]
        incr count
    }
    utl::report "metal: round $round let go $count held nets and took [dict size $diodes] spare diodes"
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

# The held nets' special wires go, so that the DEF below holds the routes
# of the changed nets alone; their other nets are taken from map.def.
foreach net $held {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def [file join $metal_dir routed_nets.def]

set clock_count 0
set out [open [file join $metal_dir rerouted.txt] w]
dict for {name reason} $changed {
    puts $out "$name\t$reason"
    set net [find_net $name]
    if {[dict exists $clock_nets $name]} { incr clock_count }
}
close $out
utl::report "metal: [dict size $changed] nets routed ([dict size [dict filter $changed value touched]] changed by the ECO),\
    $clock_count clock nets, $markers markers, $antennas antenna nets, [dict size $diodes] spare diodes"
if {$markers != 0 || $antennas != 0} {
    utl::error FLW 332 "metal: $markers routing markers and $antennas antenna nets remain, see $drc_report"
}
