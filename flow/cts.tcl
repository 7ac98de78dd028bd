# ============================================================================
# cts.tcl   clock trunk, leaf trees, balance, post-tree repair
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings cts
source flow/clock_tree.tcl
hook cts_start

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Macro columns and rows by query: the trunk runs along the centre channel
# between the rows, the centre region lies between banks 1 and 2.
set columns {}
set north_y0 1e9
set south_y1 -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {[$inst getOrient] eq "R0"} {
        set north_y0 [expr {min($north_y0, [$box yMin] / double($dbu))}]
    } else {
        set south_y1 [expr {max($south_y1, [$box yMax] / double($dbu))}]
    }
}
set columns [lsort -unique -real -index 0 $columns]
set north_y1 -1e9
set south_y0 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set north_y1 [expr {max($north_y1, [$box yMax] / double($dbu))}]
    set south_y0 [expr {min($south_y0, [$box yMin] / double($dbu))}]
}
set trunk_y  [expr {($north_y0 + $south_y1) / 2.0}]
set region_x0 [lindex $columns 1 1]
set region_x1 [lindex $columns 2 0]
set core_y1  [expr {[$core yMax] / double($dbu)}]

# With cts_region channel, the centre taps and gate hubs serve the channel
# between the macro rows over cts_region_width around the middle, where a
# die whose channel is longer than its centre region gathers its logic.
set channel_region [expr {$cts_region eq "channel"}]
set gap_x0 $region_x0
set gap_x1 $region_x1
if {$channel_region} {
    set region_x0 [expr {max($core_x0, $centre_x - $cts_region_width / 2.0)}]
    set region_x1 [expr {min($core_x1, $centre_x + $cts_region_width / 2.0)}]
}
proc in_region {x y} {
    if {$x >= $::gap_x0 && $x <= $::gap_x1} { return 1 }
    if {!$::channel_region || $x < $::region_x0 || $x > $::region_x1} { return 0 }
    expr {$y > $::south_y1 && $y < $::north_y0}
}
set north_band_y [expr {($north_y1 + $core_y1) / 2.0}]
set south_band_y [expr {($core_y0 + $south_y0) / 2.0}]

# Root beside the pin and a segment up to the channel at the centre. There
# the clock splits into hubs for the west and east trunk, the north and
# south branches of the centre region and the clock gates, to keep the load
# on each driver light.
set clk_net [[$block findBTerm clk] getNet]
set root_sinks {}
foreach iterm [$clk_net getITerms] { if {[$iterm isInputSignal]} { lappend root_sinks $iterm } }
# With cts_root_at_pin the root sits below the clock pin rather than at
# the middle of the core, for a pin that is off the middle.
set root_x $centre_x
if {$cts_root_at_pin} {
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
}
set root   [trunk_buffer clk_root $clk_net $root_x [expr {$core_y0 + 4.0}] $cts_root_master]
dict set trunk_parity $root 1
set centre [trunk_segment clk_centre $root $centre_x $trunk_y any]

# Over a long channel each of the four hubs drove six routes of up to
# 1,100 um and their slew reached 0.51 to 0.57 ns at ss. There every bank
# column and each quarter's centre taps get a hub of their own instead.
if {$channel_region} {
    # Twelve hubs on one centre inverter gave it 0.54 ns of slew: a twin
    # beside it, on the same input, drives the column hubs and the south
    # gate parents.
    set centre_twin [trunk_buffer clk_centre_twin [[$centre findITerm A] getNet] \
        [expr {$centre_x + 10.0}] $trunk_y $cts_trunk_master]
    dict set trunk_parity $centre_twin [dict get $trunk_parity $centre]
    set quarter_hubs [dict create]
    foreach {half dy} {north 20.0 south -20.0} {
        foreach {side dx} {west -20.0 east 20.0} {
            dict set quarter_hubs $half $side [trunk_segment clk_hub_${half}_$side $centre \
                [expr {$centre_x + $dx}] [expr {$trunk_y + $dy}] any]
        }
    }
    set hub_north ""
    set hub_south ""
} else {
    set hub_west  [trunk_segment clk_hub_west  $centre [expr {$centre_x - 20.0}] $trunk_y any]
    set hub_east  [trunk_segment clk_hub_east  $centre [expr {$centre_x + 20.0}] $trunk_y any]
    set hub_north [trunk_segment clk_hub_north $centre $centre_x [expr {$trunk_y + 20.0}] any]
    set hub_south [trunk_segment clk_hub_south $centre $centre_x [expr {$trunk_y - 20.0}] any]
}


# Centre region: taps at the quarter points of its north and south halves;
# the lanes, pivot unit and sequencer hang on these.
set region_q [expr {($region_x1 - $region_x0) / 4.0}]
if {$channel_region} {
    set north_y [expr {($trunk_y + $north_y0) / 2.0}]
    set south_y [expr {($trunk_y + $south_y1) / 2.0}]
} else {
    set north_y [expr {($trunk_y + $core_y1) / 2.0}]
    set south_y [expr {($trunk_y + $core_y0) / 2.0}]
}
if {$cts_region_taps == 2 && !$channel_region} {
    set tap_places [list \
        clk_tap_nw $hub_north [expr {$region_x0 + $region_q}] $north_y \
        clk_tap_ne $hub_north [expr {$region_x1 - $region_q}] $north_y \
        clk_tap_sw $hub_south [expr {$region_x0 + $region_q}] $south_y \
        clk_tap_se $hub_south [expr {$region_x1 - $region_q}] $south_y]
} else {
    set tap_places {}
    foreach {half hub y} [list n $hub_north $north_y s $hub_south $south_y] {
        for {set column 0} {$column < $cts_region_taps} {incr column} {
            set x [expr {$region_x0 + ($region_x1 - $region_x0) * ($column + 0.5) / $cts_region_taps}]
            if {$channel_region} {
                set hub [dict get $quarter_hubs [expr {$half eq "n" ? "north" : "south"}] \
                    [expr {$x < $centre_x ? "west" : "east"}]]
            }
            lappend tap_places clk_tap_${half}$column $hub $x $y
        }
    }
}
set taps {}
foreach {tap hub x y} $tap_places {
    lappend taps [trunk_segment $tap $hub $x $y even] $x $y
}

# Banks: the trunk runs west and east along the channel to a tap at the
# middle of each macro column, symmetric about the centre. Each column
# also gets a tap in the north and south bands, reached through the gap
# on the macro's side toward the centre, for the port 1 registers.
set bank_taps {}
foreach column $columns {
    lassign $column x0 x1
    set x [expr {($x0 + $x1) / 2.0}]
    set bank [lsearch -exact $columns $column]
    if {$channel_region} {
        set side [expr {$x < $centre_x ? -1.0 : 1.0}]
        set hub [trunk_segment clk_hub_bank$bank $centre_twin \
            [expr {$centre_x + $side * (20.0 + 10.0 * ($bank == 0 || $bank == 3))}] $trunk_y any]
    } else {
        set hub [expr {$x < $centre_x ? $hub_west : $hub_east}]
    }
    set gap_x [expr {$x < $centre_x ? $x1 + $cts_gap_offset : $x0 - $cts_gap_offset}]
    set channel_tap [trunk_segment clk_tap_bank${bank}_channel $hub $x $trunk_y even]
    set north_tap [trunk_route clk_tap_bank${bank}_north $hub \
        [list [list $gap_x $trunk_y] [list $gap_x $north_band_y] [list $x $north_band_y]] even]
    set south_tap [trunk_route clk_tap_bank${bank}_south $hub \
        [list [list $gap_x $trunk_y] [list $gap_x $south_band_y] [list $x $south_band_y]] even]
    dict set bank_taps $bank [list $x0 $x1 $channel_tap $north_tap $south_tap]
}

# Clock gates with more than cts_gate_sinks registers are split: the
# registers are cut in halves across the longer side until each part fits,
# and each part gets its own copy of the gate at its middle. One gate over
# the whole ingest store needed a six-level tree and set the insertion.
set gate_parts {}
foreach iterm $root_sinks {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne $clock_gate_master} continue
    set loads [lmap load [[output_net $gate] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    set parts [split_sinks $loads $cts_gate_sinks $cts_gate_span]
    set copy 0
    foreach part $parts {
        if {$copy == 0} {
            set inst $gate
        } else {
            set base [string trim [regsub -all {[^A-Za-z0-9]+} [$gate getName] _] _]
            set inst [clone_gate $gate ${base}_copy$copy]
            set net [odb::dbNet_create $block ${base}_copy${copy}_gclk]
            [output_iterm $inst] connect $net
            foreach load $part { move_sink $load $net }
        }
        lassign [sinks_centre $part] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend gate_parts $inst
        incr copy
    }
    utl::report "Clock tree: [$gate getName] drives [llength $loads] registers in [llength $parts] parts"
}

# Gate hubs in four columns across each half of the centre region feed
# the gates around them directly, so that each gate sees the same short
# path from the centre. With one hub a quarter, 19 gates on a hub gave a
# 0.47 ns edge.
#
# Over a long channel one hub a half driving the taps and every gate hub
# was loaded with 0.5 to 0.7 pF and gave 0.55 to 0.77 ns of slew at ss.
# There the gate hubs of each quarter hang on a parent of their own beside
# the centre, at the hubs' parity, so that one step reaches each gate hub.
set gate_hubs {}
foreach {half parent y dy} [list north $hub_north [expr {$north_y + $cts_gate_hub_offset}] 40.0 \
                                south $hub_south [expr {$south_y - $cts_gate_hub_offset}] -40.0] {
    if {$channel_region} {
        set parents [list \
            [trunk_segment clk_gate_parent_${half}_west [expr {$half eq "north" ? $centre : $centre_twin}] \
                [expr {$centre_x - 40.0}] [expr {$trunk_y + $dy}] odd] \
            [trunk_segment clk_gate_parent_${half}_east [expr {$half eq "north" ? $centre : $centre_twin}] \
                [expr {$centre_x + 40.0}] [expr {$trunk_y + $dy}] odd]]
    }
    for {set column 0} {$column < $cts_gate_hub_columns} {incr column} {
        set x [expr {$cts_gate_hub_columns == 4 ? $region_x0 + $region_q * ($column + 0.5) :
                     $region_x0 + ($region_x1 - $region_x0) * ($column + 0.5) / $cts_gate_hub_columns}]
        set hub_parent [expr {$channel_region ? [lindex $parents [expr {$x >= $centre_x}]] : $parent}]
        lappend gate_hubs [trunk_segment clk_gate_hub_${half}_$column $hub_parent $x $y even] $x $y
    }
}
detailed_placement

# A gate in the centre region joins the nearest gate hub; its registers
# form its group. A hub reaches its gates through a clustered tree of its
# own: the ingest store's gates crowd two hubs, and 21 gates on one gave a
# 0.53 ns edge. A bank's gates hang on twins of their macro column's taps.
set groups [dict create]
set column_gates {}
foreach gate $gate_parts {
    set iterm [$gate findITerm CLK]
    lassign [iterm_centre $iterm] x y
    dict set groups [[output_net $gate] getName] [gated_sinks $gate]
    if {![in_region $x $y]} {
        lappend column_gates $iterm
        continue
    }
    set best ""
    set best_d 1e12
    foreach {hub hx hy} $gate_hubs {
        set d [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$d < $best_d} { set best $hub; set best_d $d }
    }
    move_sink $iterm [output_net $best]
}
set ::clock_leaf_count 0
foreach {hub hx hy} $gate_hubs {
    build_leaf_tree [output_net $hub] $cts_gate_hub_loads $cts_gate_hub_span $cts_gate_hub_loads $cts_gate_hub_span \
        $cts_leaf_master
}

# Sinks in the centre region go to the nearest of its taps. Elsewhere a
# sink goes to its macro column's north band, channel or south band tap.
set gate_taps [dict create]
set tap_sinks $column_gates
foreach iterm $root_sinks {
    if {[[[$iterm getInst] getMaster] getName] ne $clock_gate_master} { lappend tap_sinks $iterm }
}
foreach iterm $tap_sinks {
    set inst [$iterm getInst]
    set gate [expr {[[$inst getMaster] getName] eq $clock_gate_master}]
    lassign [iterm_centre $iterm] x y
    if {[in_region $x $y]} {
        set best ""
        set best_d 1e12
        foreach {tap tx ty} $taps {
            set d [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$d < $best_d} { set best $tap; set best_d $d }
        }
    } else {
        set best_d 1e12
        dict for {bank entry} $bank_taps {
            lassign $entry x0 x1 channel_tap north_tap south_tap
            set d [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
            if {$d < $best_d} { set best_d $d; set column_taps [lrange $entry 2 4] }
        }
        lassign $column_taps channel_tap north_tap south_tap
        set best [expr {$y >= $north_y0 ? $north_tap : ($y <= $south_y1 ? $south_tap : $channel_tap)}]
    }
    if {$gate} {
        # Gates take a twin of their tap, so that a delay put in front of
        # the tap for its own registers leaves the gated branches alone.
        # The twin reaches them through a tree as a gate hub does: 26 gates
        # of the sequencer on one twin saw a 0.55 ns edge at ss.
        set tap_name [$best getName]
        if {![dict exists $gate_taps $tap_name]} {
            set twin [trunk_buffer ${tap_name}_gates [[$best findITerm A] getNet] \
                {*}[iterm_centre [$best findITerm A]] $cts_trunk_master]
            dict set ::trunk_parity $twin [dict get $::trunk_parity $best]
            dict set gate_taps $tap_name $twin
        }
        move_sink $iterm [output_net [dict get $gate_taps $tap_name]]
        continue
    }
    move_sink $iterm [output_net $best]
    dict lappend groups [[output_net $best] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
}
# A twin's tree is one level deep: with the gate hubs' clusters the
# sequencer's gates west of the centre region were two levels below the
# bank 1 twin and set the insertion (3.58 ns at ss).
dict for {tap_name twin} $gate_taps {
    build_leaf_tree [output_net $twin] $cts_twin_loads $cts_twin_span $cts_twin_fanout $cts_twin_reach \
        $cts_leaf_master
}
detailed_placement
foreach inst [trunk_instances] { $inst setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The ring clock gets the tree builder's tree. Every group of the core
# clock gets a clustered tree of its own, two levels at most below a tap
# and one below a gate: the builder's trees were four to six levels deep,
# 1.7 ns at ss even for the 34 registers of a band tap.
clock_tree_synthesis -clk_nets [list [[[$block findBTerm ring_clk] getNet] getName]] -buf_list $cts_buffers \
    -root_buf [lindex $cts_buffers end] -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_sink_slew $cts_max_sink_slew -max_skew $cts_max_skew

# A clock gate drives only leaf buffers: straight onto 28 registers its
# clock pins saw 0.54 ns of slew at ss. Gates on a column tap stay on the
# tap, so that a gated branch is no deeper there than in the centre.
dict for {net pins} $groups {
    set object [$block findNet $net]
    set gated [expr {[[[net_driver $object] getMaster] getName] eq $clock_gate_master}]
    build_leaf_tree $object $cts_leaf_sinks $cts_leaf_span $cts_leaf_fanout $cts_tree_span $cts_leaf_master $gated \
        $clock_gate_master $cts_direct_span
}
utl::report "Clock tree: $::clock_leaf_count leaf buffers on [dict size $groups] groups"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf sizes: a buffer that drives registers alone takes the smallest
# size whose edge stays within the leaf slew target at ss. Buffers that
# feed clock gates keep their size, because the balance cells put in
# front of the gates later came to 0.54 ns edges behind smaller ones. On the 1.0 layout every leaf was a clkbuf_16, and their
# internal power was a third of the clock tree's.
set resized [dict create]
foreach inst [$block getInsts] {
    if {![string match clk_leaf_* [$inst getName]]} continue
    set leaf 1
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clk_* [$load getName]] || [[$load getMaster] getName] eq $clock_gate_master} { set leaf 0 }
    }
    if {!$leaf} continue
    set full [$inst getMaster]
    foreach size $cts_leaf_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[get_property [get_pins [$inst getName]/X] slew_max] <= $cts_leaf_slew} {
            dict incr resized $size
            break
        }
        $inst swapMaster $full
    }
}
utl::report "Clock tree: leaf buffers resized: $resized"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Forwarded ring clock
# ----------------------------------------------------------------------------

# ring_clk_out leaves from the ring clock at the ring node: its buffer moves
# there and drives the east port through a chain of buffers along the
# channel, as the ring output data does. The port keeps its own net, which
# only the last buffer drives, so the netlist has no second driver on it.
set out_port [$block findBTerm ring_clk_out]
set out_net  [$out_port getNet]
set forward ""
foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set forward [$iterm getInst] }
}
if {$forward eq ""} { utl::error FLW 20 "Clock tree: ring_clk_out has no driver" }
$forward setDoNotTouch 0
$forward swapMaster [[ord::get_db] findMaster $cts_forward_master]
set ring_box [lindex [[$block findRegion ring_node] getBoundaries] 0]
$forward setLocation [$ring_box xMax] [expr {round($trunk_y * $dbu)}]
$forward setPlacementStatus PLACED

set forward_out [output_iterm $forward]
$forward_out disconnect
$forward_out connect [odb::dbNet_create $block ring_clk_forward_r0_net]

set port_box [$out_port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set turn_x [expr {[$core xMax] / double($dbu) - 10.0}]
set last [repeater_route ring_clk_forward $forward \
    [list [list $turn_x $trunk_y] [list $turn_x $port_y]] $cts_forward_master]
set last_out [output_iterm $last]
set spare [$last_out getNet]
$last_out disconnect
$last_out connect $out_net
odb::dbNet_destroy $spare
detailed_placement
foreach inst [trunk_instances] { $inst setPlacementStatus FIRM }
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

report_groups $groups ss
balance_groups $groups ss $cts_balance_tolerance $cts_delay_masters $cts_balance_rounds
detailed_placement
estimate_parasitics -placement
report_groups $groups ss

# Later repairs leave the tree alone: a buffer put into a trunk net for
# wire length slowed the clock gates' branches to a 0.9 ns slew, and one
# put behind a clock gate hid the gate's registers from the balance.
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]] || [[$inst getMaster] getName] eq $clock_gate_master} {
        [output_net $inst] setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold  -hold_margin  $cts_hold_margin
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage cts
report_clock_skew >> [file join $build_dir reports cts.rpt]
report_clock_latency >> [file join $build_dir reports cts.rpt]
hook cts_end
save_stage cts
