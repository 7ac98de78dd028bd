# ============================================================================
# taps.tcl   spares, taps and sinks of the base for the mapping
# ============================================================================

source flow/trial/common.tcl

read_kit
read_db [file join $trial_base final.odb]

set block [ord::get_db_block]
set table [register_table]
set out   [open [file join $trial_dir map base.tsv] w]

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
        if {$kind eq $trial_flop_kind} {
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

foreach {port spec} $trial_taps {
    lassign [tap_pin $table $spec] inst pin
    set net [pin_net $inst $pin]
    lassign [pin_location $inst $pin] x y
    puts $out [join [list tap $port [plain [$net getName]] [plain [$inst getName]] $pin \
        [format %.2f $x] [format %.2f $y] [net_driver $net]] \t]
}
foreach {port spec} $trial_sinks {
    lassign $spec name pin
    set inst [register $table $name]
    lassign [pin_location $inst $pin] x y
    puts $out [join [list sink $port [plain [$inst getName]] $pin [format %.2f $x] [format %.2f $y]] \t]
}

# ----------------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------------

for {set bit 0} {$bit < 16} {incr bit} {
    set prefix [format $trial_revision_cell $bit]
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix. [plain [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 305 "trial: revision bit $bit has [llength $found] cells under $prefix, not one"
    }
    set inst [lindex $found 0]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [[$iterm getMTerm] getName]
    }
    puts $out [join [list revision $bit [plain [$inst getName]] [[$inst getMaster] getName] [join $pins ,]] \t]
}
puts $out [join [list revision_value $trial_revision_old $trial_revision_new] \t]

# ----------------------------------------------------------------------------
# Counter: names, and the clock and reset of its model register
# ----------------------------------------------------------------------------

set like [register $table $trial_counter_like]
puts $out [join [list counter $trial_counter_name $trial_counter_width $trial_counter_q $trial_counter_next \
    [plain [[pin_net $like CLK] getName]] [plain [[pin_net $like RESET_B] getName]] $trial_rename_flops] \t]
foreach inst [$block getInsts] {
    set kind [spare_kind [$inst getName]]
    if {[lindex $kind 1] ne $trial_flop_kind} continue
    set nets {}
    foreach pin {CLK RESET_B Q} {
        set iterm [$inst findITerm $pin]
        lappend nets [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [plain [[$iterm getNet] getName]]}]
    }
    puts $out [join [list flop [plain [$inst getName]] {*}$nets] \t]
}
close $out
