# ============================================================================
# load.tcl   one corner and mode of a layout for the reports
# ============================================================================

source flow/common.tcl

proc report_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { utl::error FLW 400 "reports: $name is not set" }
    return $default
}

proc need_file {path} {
    if {![file exists $path]} { utl::error FLW 401 "reports: no $path" }
    return $path
}

# Only one corner is loaded, as in sign-off. With several corners in one
# session a generated clock's latency mixes them, so the ring clock's
# forwarded paths would not match sign-off's figures.
proc load_layout {layout corner mode} {
    set libs [dict create ss $::env(LIB_SS) tt $::env(LIB_TT) ff $::env(LIB_FF)]
    if {![dict exists $libs $corner]} { utl::error FLW 402 "reports: corner $corner is not ss, tt or ff" }
    if {$mode ni {func shift}} { utl::error FLW 403 "reports: mode $mode is not func or shift" }

    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty [dict get $libs $corner]
    read_liberty $::env(SRAM_LIB)
    read_db [need_file [file join $layout final.odb]]
    read_spef [need_file [file join $layout spef $corner.spef]]

    # The committed SDC alone, as sign-off reads it: scan_en is held by
    # case analysis in both modes, and the flow's own exceptions are left out.
    set ::clock_tree_built 1
    read_sdc [need_file constraints/cce_$mode.sdc]
}

# Plan names are plain; the timer wants brackets escaped.
proc plan_pin {inst pin} {
    set found [sta::find_pin "[string map {[ \\[ ] \\]} $inst]/$pin"]
    if {$found eq "NULL" || $found eq ""} { utl::error FLW 404 "reports: plan pin $inst/$pin is not in the layout" }
    return $found
}

proc db_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { utl::error FLW 405 "reports: no instance $name" }
    return $inst
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc net_length {db_net} {
    set wire [$db_net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [microns [$wire getLength]]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tsv {channel args} {
    puts $channel [join $args \t]
}
