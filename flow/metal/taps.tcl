# ============================================================================
# taps.tcl   spares, taps and sinks of the base for the mapping
# ============================================================================

source flow/metal/common.tcl

read_kit
read_db [file join $metal_base final.odb]

set block [ord::get_db_block]
set table [register_table]
set out   [open [file join $metal_dir map base.tsv] w]

# ----------------------------------------------------------------------------
# Spares and whether each is free
# ----------------------------------------------------------------------------

# A spare gate is free when its output drives nothing and its inputs are
# on its cluster's tie nets. A spare flop is free when its D pin is tied:
# its Q feeds the next flop of its scan chain, and its clock, reset and
# scan pins are wired as a working register's.
foreach inst [$block getInsts] {
    set kind [spare_kind [$inst getName]]
    if {![llength $kind]} continue
    lassign $kind cluster kind
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set tied [regexp {^spare_c\d+_(lo|hi)$} [plain [$net getName]]]
        if {$kind eq $metal_flop_kind} {
            if {$pin eq "D" && !$tied} { set used 1 }
        } elseif {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
        } elseif {!$tied} {
            set used 1
        }
    }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set center_x [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
    set center_y [expr {($y + [[$inst getMaster] getHeight] / 2.0) / $dbu}]
    puts $out [join [list spare [plain [$inst getName]] [[$inst getMaster] getName] $kind $cluster \
        [format %.2f $center_x] [format %.2f $center_y] $used] \t]
}

# ----------------------------------------------------------------------------
# Taps and sinks
# ----------------------------------------------------------------------------

# Each tap's net with the master of its driver, whose drive sets how far
# the patch may reach before a buffer
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    return port
}

foreach {port spec} $metal_taps {
    lassign [tap_pin $table $spec] inst pin
    set net [pin_net $inst $pin]
    lassign [pin_location $inst $pin] x y
    puts $out [join [list tap $port [plain [$net getName]] [plain [$inst getName]] $pin \
        [format %.2f $x] [format %.2f $y] [net_driver $net]] \t]
}
foreach {port spec} $metal_sinks {
    lassign $spec name pin
    set inst [register $table $name]
    lassign [pin_location $inst $pin] x y
    puts $out [join [list sink $port [plain [$inst getName]] $pin [format %.2f $x] [format %.2f $y]] \t]
}

# ----------------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------------

for {set bit 0} {$bit < 16} {incr bit} {
    set prefix [format $metal_revision_cell $bit]
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix. [plain [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 305 "metal: revision bit $bit has [llength $found] cells under $prefix, not one"
    }
    set inst [lindex $found 0]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [[$iterm getMTerm] getName]
    }
    puts $out [join [list revision $bit [plain [$inst getName]] [[$inst getMaster] getName] [join $pins ,]] \t]
}
puts $out [join [list revision_value $metal_revision_old $metal_revision_new] \t]

# ----------------------------------------------------------------------------
# Counter: names, and the clock and reset of its model register
# ----------------------------------------------------------------------------

set like [register $table $metal_counter_like]
puts $out [join [list counter $metal_counter_name $metal_counter_width $metal_counter_q $metal_counter_next \
    [plain [[pin_net $like CLK] getName]] [plain [[pin_net $like RESET_B] getName]] $metal_rename_flops] \t]
foreach inst [$block getInsts] {
    set kind [spare_kind [$inst getName]]
    if {[lindex $kind 1] ne $metal_flop_kind} continue
    set nets {}
    foreach pin {CLK RESET_B Q} {
        set iterm [$inst findITerm $pin]
        lappend nets [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [plain [[$iterm getNet] getName]]}]
    }
    puts $out [join [list flop [plain [$inst getName]] {*}$nets] \t]
}
close $out

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# A net is a clock net when the timer has its driver in a clock network;
# the tree builder leaves the nets of gates and most tree buffers SIGNAL.
# The route stage never lets one of them go.
set ::clock_tree_built 1
read_constraints
set out [open [file join $metal_dir map clock_nets.txt] w]
foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [sta::db_to_sta_pin $iterm]; break }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver [sta::find_pin [$bterm getName]]; break }
        }
    }
    if {$driver ne "" && $driver ne "NULL" && [sta::is_clock $driver]} { puts $out [plain [$net getName]] }
}
close $out
