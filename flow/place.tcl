# ============================================================================
# place.tcl   global placement, scan stitch, timing-driven placement, repair
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings place
source flow/macros.tcl
source flow/scan.tcl
source_settings spares
source flow/spares.tcl
source_settings spare_sites
source flow/spare_sites.tcl
hook place_start

open_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# ----------------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------------

global_placement -density $pl_density -skip_io

# Spare clusters go in before the stitch, so that their flops join the
# chains by location.
set spares [place_spares clk scan_en]
lappend spares {*}[place_counter_site]

scan_stitch clk ring_clk $scan_core_chains $scan_ring_chain $scan_lockup_master
global_connect

# Port buffers
buffer_ports -inputs -outputs
global_connect

# With pl_hold_port_buffers the input ports' buffers are kept through every
# later repair: on the derivative, repair took the buffer off ring_rst_n
# and put the reset synchronizer's flops on the port's net. Output buffers
# stay free, since a held one could not be moved or sized toward its pin.
if {$pl_hold_port_buffers} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^input[0-9]+$} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    utl::report "Placement: $held input port buffers held"
}

# Read capture registers go beside their data pins and stay there, as do
# the spare clusters.
set captures [place_capture_flops $sram_master $pl_macro_halo]

# The forwarded ring clock's buffer from synthesis goes to the east edge of
# the ring node, where the clock tree stage puts the port's buffer. Left to
# the placer it sat beside the east port in two layouts, and the ring clock
# ran across the die to it and back with a 0.75 ns edge at ss.
set block [ord::get_db_block]
set port_buffer [[[$block findBTerm ring_clk_out] getNet] getITerms]
set port_buffer [lindex [lmap iterm $port_buffer { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
set forward_source ""
foreach iterm [[[$port_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set forward_source [$iterm getInst] }
}
set ring_box [lindex [[$block findRegion ring_node] getBoundaries] 0]
$forward_source setLocation [$ring_box xMax] [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]
$forward_source setPlacementStatus PLACED

detailed_placement
foreach inst [concat $captures $spares [list $forward_source]] { $inst setPlacementStatus FIRM }
utl::report "Placement: [llength $captures] read capture registers fixed beside their pins"

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -density $pl_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_tie_fanout -separation 1 $tie_master/LO
repair_tie_fanout -separation 1 $tie_master/HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup
place_read_sites

set pockets [place_late_pockets]
detailed_placement
foreach inst $pockets { $inst setPlacementStatus FIRM }
improve_placement
check_placement -verbose
check_spare_ties
write_spare_record [file join $build_dir spares.txt]

global_connect
estimate_parasitics -placement
report_stage place
hook place_end
save_stage place
