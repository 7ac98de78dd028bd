# ============================================================================
# scan.tcl   scan flop swap and chain stitching by location
# ============================================================================

# Scan twin of a flop master, or "" for a cell without one.
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master_name -> prefix cell]} { return "" }
    set twin [[ord::get_db] findMaster ${prefix}s$cell]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

# Replaces each flop by its scan twin under the same name, with the data
# pins as before and SCE on scan_en. SCD stays open until the stitch.
proc scan_swap {scan_en_port} {
    set block [ord::get_db_block]
    set scan_en [$block findNet $scan_en_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue

        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SCE] connect $scan_en
        incr swapped
    }
    utl::report "Scan: $swapped flops swapped for scan flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Clock pin of a flop or latch.
proc clock_iterm {inst} {
    foreach pin {CLK CLK_N GATE_N GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# Input port at the root of a clock net, traced back through buffers,
# inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set next NULL
        foreach pin {CLK A A_N} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        set net $next
    }
    return ""
}

# Root clock of a flop and the net at its clock pin.
proc flop_clock {inst} {
    set net [[clock_iterm $inst] getNet]
    if {$net eq "NULL"} { return [list "" ""] }
    return [list [clock_root $net] [$net getName]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over columns of the given width (DBU): west to east,
# alternately south to north and north to south.
proc serpentine {insts column} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set col [expr {$x / $column}]
        set key [expr {$col % 2 ? -$y : $y}]
        lappend keyed [list $col $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# First stages of synchronizers: flops whose data comes straight from a
# flop of another clock.
proc synchronizer_first_stages {flops} {
    set first {}
    foreach inst $flops {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} continue
        if {[lindex [flop_clock $driver] 0] ne [lindex [flop_clock $inst] 0]} { lappend first [$inst getName] }
    }
    return $first
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chains 0 to core_chains-1 take the core clock's flops, grouped by the net
# at their clock pin (one group per clock gate) and by location inside a
# group, cut into equal lengths. The ring clock's flops form the last chain.
proc scan_stitch {core_clock ring_clock core_chains ring_chain lockup_master} {
    set block [ord::get_db_block]
    set column [expr {200 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

    set groups [dict create]
    set ring {}
    foreach inst [scan_flops] {
        lassign [flop_clock $inst] clock_name net_name
        if {$clock_name eq $ring_clock} {
            lappend ring $inst
        } elseif {$clock_name eq $core_clock} {
            dict lappend groups $net_name $inst
        } else {
            utl::error FLW 10 "Scan: [$inst getName] has no clock of either chain"
        }
    }

    # Groups west to east by their mean x
    set keyed {}
    dict for {net insts} $groups {
        set sum 0
        foreach inst $insts { incr sum [lindex [inst_centre $inst] 0] }
        lappend keyed [list [expr {$sum / [llength $insts]}] $net]
    }
    set core_order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend core_order {*}[serpentine [dict get $groups [lindex $item 1]] $column]
    }

    set first_stages [synchronizer_first_stages [concat $core_order $ring]]
    set total [llength $core_order]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set from [expr {$chain * $total / $core_chains}]
        set to   [expr {($chain + 1) * $total / $core_chains - 1}]
        lappend chains [lrange $core_order $from $to]
    }
    lappend chains [serpentine $ring $column]

    set lockups 0
    set chain 0
    foreach members $chains {
        set members [chain_end_off_first_stage $members $first_stages]
        incr lockups [stitch_chain $chain $members $lockup_master]
        incr chain
    }
    utl::report "Scan: $total core flops in $core_chains chains, [llength $ring] ring flops in chain $ring_chain, $lockups lockup latches"
}

# Moves a synchronizer's first stage off the end of a chain.
proc chain_end_off_first_stage {members first_stages} {
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        if {[[lindex $members $i] getName] ni $first_stages} break
    }
    if {$i == $last} { return $members }
    set tail [lindex $members $i]
    return [concat [lreplace $members $i $i] [list $tail]]
}

# Joins scan_in[chain], the members and scan_out[chain]. Where the clock
# pin net changes along the chain (another clock gate), a lockup latch
# clocked by the launching flop's clock holds the data for half a cycle.
proc stitch_chain {chain members lockup_master} {
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster $lockup_master]

    set source [$block findNet "scan_in\[$chain\]"]
    set source_clock ""
    set lockups 0
    foreach inst $members {
        set clock_net [[clock_iterm $inst] getNet]
        if {$source_clock ne "" && $clock_net ne $source_clock} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set latch_out [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect $source_clock
            [$latch findITerm Q] connect $latch_out
            lassign [inst_centre $inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set source $latch_out
            incr lockups
        }
        [$inst findITerm SCD] connect $source
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"] }
        set source [$q getNet]
        set source_clock $clock_net
    }
    reconnect_scan_out $chain $source
    return $lockups
}

# The RTL ties scan_out low. The chain's last flop now drives it through
# an AND with scan_en, so the port stays 0 in functional mode as in the
# RTL: the last flop of a chain may have no reset and is unknown until the
# first clock. The tie cells and buffers that served the port go.
proc reconnect_scan_out {chain net} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect

    set name "scan_out_gate_$chain"
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_gate_master] $name]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [$block findNet scan_en]
    set gate_out [odb::dbNet_create $block "${name}_out"]
    [$gate findITerm X] connect $gate_out
    $port connect $gate_out
    set box  [$port getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}] \
                      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 5000)}]
    $gate setPlacementStatus PLACED
    remove_unloaded $old
}

proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unloaded $input }
}
