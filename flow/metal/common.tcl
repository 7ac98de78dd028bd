# ============================================================================
# common.tcl   base database and name lookup of the ECO stages
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings route
source flow/metal/settings.tcl

set metal_dir  $::env(METAL_DIR)
set metal_base $::env(METAL_BASE)

# DEF escapes brackets in instance names; lookups go by the plain name.
proc plain {name} { return [string map {\\ {}} $name] }

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

# Spares, revision ties, their tie nets and the clock nets are held by
# dont_touch, which refuses any pin change. The mark is lifted for the one
# change and set again, so that the patched cells stay held.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    foreach object $held { $object setDoNotTouch 1 }
}

# Registers by their RTL name (the instance name up to the first $)
proc register_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [plain [$inst getName]]
        dict set table [lindex [split $name \$] 0] $inst
    }
    return $table
}

proc register {table name} {
    if {![dict exists $table $name]} { utl::error FLW 300 "metal: no register $name in the base" }
    return [dict get $table $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 301 "metal: [plain [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc pin_location {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The net behind a port's input buffer, and that buffer
proc port_buffer {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 302 "metal: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [list $inst [[$out getMTerm] getName]] }
        }
    }
    utl::error FLW 303 "metal: port $port has no input buffer"
}

# Tap spec to instance and pin
proc tap_pin {table spec} {
    lassign $spec kind name
    switch $kind {
        q       { return [list [register $table $name] Q] }
        d       { return [list [register $table $name] D] }
        port    { return [port_buffer $name] }
        default { utl::error FLW 304 "metal: tap kind $kind" }
    }
}

proc spare_kind {name} {
    if {[regexp {^spare_c(\d+)_([a-z]+)(\d+)$} [plain $name] -> cluster kind index]} {
        return [list $cluster $kind]
    }
    return {}
}
