# ============================================================================
# pockets.tcl   large spare clusters added to a copy of a base
# ============================================================================

# For trying a cluster layout on a base before the base's own flow builds
# it: reads TRIAL_BASE/final.odb, places the clusters below beside their
# anchor registers, ties and routes them, and writes POCKET_OUT/final.odb
# and final.def. The flops are not stitched into the scan chains, so the
# result serves the trial's timing and not its scan check.
source flow/trial/common.tcl

read_kit
read_db [file join $trial_base final.odb]

set block [ord::get_db_block]
set db    [ord::get_db]
set table [register_table]

# Cluster index, anchor register, then kind, master and count
set pockets {
    90 u_regs.start {
        dff sdfrtp_1 16  nand nand2_1 30  nor nor2_1 36  inv inv_2 12  aoi a21oi_1 6  oai o21ai_1 12
        xor xor2_1 8     ao a21o_1 12     buf buf_2 4    bufx buf_8 16
    }
    91 u_regs.core_rdata[0] {
        ao a21o_1 10  nand nand2_1 4  nor nor2_1 4  inv inv_2 4  buf buf_2 2  bufx buf_8 2
    }
}

# ----------------------------------------------------------------------------
# Cells, ties, clock and reset
# ----------------------------------------------------------------------------

remove_fillers
foreach inst [$block getInsts] {
    if {[lsearch -glob $rt_fill_masters [[$inst getMaster] getName]] >= 0} { odb::dbInst_destroy $inst }
}
global_route -start_incremental

set like  [register $table $trial_counter_like]
set clock [pin_net $like CLK]
set reset [pin_net $like RESET_B]
set site  5000
set row   2720

foreach {cluster anchor mix} $pockets {
    lassign [[register $table $anchor] getLocation] x0 y0
    set name spare_c$cluster
    set lo [odb::dbNet_create $block ${name}_lo]
    set hi [odb::dbNet_create $block ${name}_hi]
    foreach {index pin net} {0 LO lo 1 HI hi} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie$index]
        $tie setLocation $x0 [expr {$y0 + $row}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $pin] connect [set $net]
    }
    set slot 0
    foreach {kind master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] ${name}_$kind$index]
            $inst setLocation [expr {$x0 + ($slot % 16 - 8) * $site}] [expr {$y0 + ($slot / 16 - 3) * $row}]
            $inst setPlacementStatus PLACED
            incr slot
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
                switch [[$iterm getMTerm] getName] {
                    CLK     { move_pin $iterm $clock }
                    RESET_B { move_pin $iterm $reset }
                    default { $iterm connect $lo }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Legalize the new cells alone, route, fill
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_c9* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

set_routing_layers -signal $trial_layers -clock $clock_layers
global_route -end_incremental
detailed_route -verbose 0
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $rt_fill_masters
global_connect

write_db  [file join $::env(POCKET_OUT) final.odb]
write_def [file join $::env(POCKET_OUT) final.def]
