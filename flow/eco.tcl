# ============================================================================
# eco.tcl   repair on extracted wires, incremental place and route
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings route
source_settings eco
source_settings cts
source flow/clock_tree.tcl
hook eco_start

open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
foreach {layer adjustment} $rt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Both sign-off modes hold these inputs, so their setup paths exist only in
# the flow's merged view and would keep the repair busy on misses of up to
# 19 ns that sign-off never sees. Hold from them stays timed.
set_false_path -setup -from [get_ports $eco_held_inputs]

set block       [ord::get_db_block]
set eco_report  [file join $build_dir reports eco.rpt]
set drc_report  [file join $build_dir reports eco_drc.rpt]
file mkdir [file dirname $eco_report]
close [open $eco_report w]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc read_extraction {} {
    extract_corners [file join $::build_dir eco_spef]
}

proc report_items {title} {
    set out [open $::eco_report a]
    puts $out "$title\n"
    puts $out [format "%-16s %-7s %8s %10s" class corner failing "worst ns"]
    foreach corner {ss tt ff} {
        set scene [sta::find_scene $corner]
        foreach {class side} {setup max hold min} {
            set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            puts $out [format "%-16s %-7s %8d %10.3f" $class $corner [llength $ends] $worst]
        }
    }
    foreach {class count} [list \
            "max slew"        [sta::max_slew_violation_count] \
            "max capacitance" [sta::max_capacitance_violation_count] \
            "max fanout"      [sta::max_fanout_violation_count]] {
        puts $out [format "%-16s %-7s %8d" $class all $count]
    }
    puts $out ""
    close $out
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::eco_report
}

proc is_fill {master} {
    foreach pattern $::rt_fill_masters {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# Master, location and orientation of every cell but fill.
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_fill $master]} continue
        dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Instance pins of every signal net.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# New and resized cells, as a set.
proc changed_cells {before} {
    set changed [dict create]
    dict for {name state} [cell_states] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} { dict set changed $name 1 }
    }
    return $changed
}

# Only new and resized cells are legalized: every other cell is locked for
# the placer and set PLACED again after it.
proc place_changed {before} {
    set changed [changed_cells $before]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $changed [$inst getName]]} continue
        if {[is_fill [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires of nets whose pins changed or moved are destroyed, so that the
# incremental global route and the detailed route make them anew.
proc rewire {cells_before nets_before} {
    set changed [changed_cells $cells_before]
    set touched 0
    dict for {name pins} [net_pins] {
        set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {$moved} break
            set moved [dict exists $changed [lindex $pin 0]]
        }
        if {!$moved} continue
        incr touched
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [list [dict size $changed] $touched]
}

proc route_drc_count {file} {
    set count 0
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string match "violation type*" [string trim $line]]} { incr count }
    }
    close $in
    return $count
}

# ----------------------------------------------------------------------------
# Items before repair
# ----------------------------------------------------------------------------

read_extraction
report_items "Before repair, extracted wires, setup from $eco_held_inputs not timed"

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

remove_fillers
# remove_fillers leaves the decap cells, whose LEF class is CORE.
foreach inst [$block getInsts] {
    if {[is_fill [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# The tree was balanced on estimated wires, which priced the long trunk
# routes up to 0.26 ns slow and the leaf nets up to 0.18 ns fast against
# extraction. On extracted wires each group that lies more than the
# tolerance before the latest gets the delay cell whose delay comes nearest
# to its deficit, in front of its tap or clock gate, and is routed and
# extracted again. A second round measured the first round's cells as
# absent and doubled them, so one round is run.
set balance_count 0
set clock_groups [clock_groups]
for {set round 0} {$round < $eco_clock_rounds} {incr round} {
    set cells_before [cell_states]
    set nets_before  [net_pins]
    global_route -start_incremental
    lassign [insert_group_delays $clock_groups ss $eco_clock_tolerance [dict create {*}$eco_clock_delays] \
        clk_eco_balance_$round 1] latest inserted
    utl::report [format "ECO: clock balance round %d, latest group %.3f ns, %d delays" \
        $round $latest [llength $inserted]]
    if {![llength $inserted]} {
        global_route -end_incremental
        break
    }
    incr balance_count [llength $inserted]
    place_changed $cells_before
    rewire $cells_before $nets_before
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 0
    read_extraction
}
set out [open $eco_report a]
puts $out "Clock balance: $balance_count delay cells in front of taps and clock gates\n"
close $out

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every clock net and its driver are marked dont_touch for the repair, and
# checked unchanged after placement. The trunk nets carry the mark already.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] $net }
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { dict set clock_nets [$net getName] $net }
}
set clock_cells [dict create]
dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] [$iterm getInst] }
    }
}
set marked {}
foreach object [concat [dict values $clock_nets] [dict values $clock_cells]] {
    if {[$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend marked $object
}
utl::report "ECO: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells held"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cells_before [cell_states]
set nets_before  [net_pins]

# Timing is repaired only where an end fails, and then up to the margin.
# -few_cells limits the repair to cells of failing paths, and no pin swap
# or cell move disturbs the routed neighbourhood. -hold_missed_only keeps
# the hold repair from padding ends that meet the margin against coupling.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_pin_swap -skip_cell_moves
}
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}
place_changed $cells_before

foreach object $marked { $object setDoNotTouch 0 }
set moved_clock_cells {}
set changed [changed_cells $cells_before]
foreach name [dict keys $clock_cells] {
    if {[$block findInst $name] eq "NULL" || [dict exists $changed $name]} { lappend moved_clock_cells $name }
}
if {[llength $moved_clock_cells] > 0} {
    utl::error FLW 40 "ECO: clock cells changed: [lrange $moved_clock_cells 0 9]"
}
utl::report "ECO: clock cells unchanged"

lassign [rewire $cells_before $nets_before] changed_count touched_count
utl::report "ECO: $changed_count cells new or resized, wires of $touched_count nets destroyed"

# ----------------------------------------------------------------------------
# Unchanged layout
# ----------------------------------------------------------------------------

# With no cell changed the route checkpoint is copied as this stage's, so
# that the layout keeps its fill and every name as it was.
if {$changed_count == 0 && $touched_count == 0 && $balance_count == 0} {
    global_route -end_incremental
    utl::report "ECO: no cell changed, routing skipped, route checkpoint kept"
    set out [open $eco_report a]
    puts $out "No cell changed: routing skipped, the layout is the route stage's.\n"
    close $out
    hook eco_end
    # A copy keeps the route checkpoint's date, which make would take for
    # an out-of-date stage.
    foreach suffix {odb def} {
        set checkpoint [file join $build_dir eco.$suffix]
        file copy -force [file join $build_dir route.$suffix] $checkpoint
        file mtime $checkpoint [clock seconds]
    }
    exit
}

# ----------------------------------------------------------------------------
# Incremental route and antennas
# ----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 0

# A repair buffer can be routed round a macro: in the first closure
# layout a buf_1 drove 79 fF of detour to a 1.48 ns edge. The new wires are
# extracted, and slew and capacitance are repaired and routed again while
# any limit is broken.
set electrical_round 0
while {$electrical_round < $eco_electrical_rounds} {
    read_extraction
    set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$broken == 0} break
    incr electrical_round
    set cells_before [cell_states]
    set nets_before  [net_pins]
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    place_changed $cells_before
    lassign [rewire $cells_before $nets_before] round_changed round_touched
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 0
    utl::report "ECO: electrical round $electrical_round, $broken limits broken,\
        $round_changed cells new or resized, $round_touched nets routed again"
}

set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < $eco_antenna_rounds} {
    incr round
    set cells_before [cell_states]
    set nets_before  [net_pins]
    global_route -start_incremental
    repair_antennas $rt_diode_master -ratio_margin $rt_antenna_margin
    place_changed $cells_before
    rewire $cells_before $nets_before
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 0
    set antennas [check_antennas]
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $rt_fill_masters
global_connect
check_placement -verbose

set antennas  [check_antennas -report_file [file join $build_dir reports eco_antenna.rpt]]
set drc_count [route_drc_count $drc_report]
utl::report "ECO: $drc_count routing violations, $antennas antenna violations, $round antenna rounds"
if {$drc_count > 0 || $antennas > 0} {
    utl::warn FLW 41 "ECO: routing or antenna violations remain, see [file dirname $drc_report]"
}

# ----------------------------------------------------------------------------
# Items after repair
# ----------------------------------------------------------------------------

read_extraction
set out [open $eco_report a]
puts $out "Changes: $changed_count cells new or resized, $touched_count nets routed again,\
    $electrical_round electrical rounds, $round antenna rounds, $drc_count routing violations,\
    $antennas antenna violations\n"
close $out
report_items "After repair and routing, extracted wires"

hook eco_end
save_stage eco
