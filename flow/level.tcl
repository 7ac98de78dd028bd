# ============================================================================
# level.tcl   settings of the level that the flow lays out
# ============================================================================

# The strip's settings in flow/settings hold for every level. A derivative
# names its own folder in FLOW_LEVEL_SETTINGS (make LEVEL=...), whose file
# of the same name is read after the strip's and sets only what differs:
# outline and pins, macro arrangement, clock tree, spares. The strip has no
# folder of its own, so its stages read exactly the files that they read
# before levels existed.
proc source_settings {name} {
    uplevel #0 [list source [file join flow settings $name.tcl]]
    if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
        set own [file join $::env(FLOW_LEVEL_SETTINGS) $name.tcl]
        if {[file exists $own]} { uplevel #0 [list source $own] }
    }
}
