# ============================================================================
# handoff_load.tcl   read the hand-off's abstract and timing views
# ============================================================================

set views $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef [file join $views cce.lef]
foreach corner {ss tt ff} {
    read_liberty [file join $views cce_$corner.lib]
}

# Every view must show the block with the same signal ports.
set master [[ord::get_db] findMaster cce]
set lef_pins [lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]
puts "abstract: [llength $lef_pins] signal pins"
foreach corner {ss tt ff} {
    set lib_pins [lsort [lmap pin [get_lib_pins cce_$corner/cce/*] { get_name $pin }]]
    puts "cce_$corner: [llength $lib_pins] pins"
    if {$lib_pins ne $lef_pins} {
        error "cce_$corner.lib and cce.lef differ in their pins"
    }
}
