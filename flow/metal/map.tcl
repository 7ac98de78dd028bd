# ============================================================================
# map.tcl   patch wired onto spares and revision ties of the base
# ============================================================================

source flow/metal/common.tcl

read_kit
read_db [file join $metal_base final.odb]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pin changes of the plan
# ----------------------------------------------------------------------------

proc attach {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 310 "metal: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 311 "metal: no pin $inst_name/$pin" }
    set net [find_net $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $net_name] }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[plain [$old getName]] eq $net_name} return
        touch $old
    }
    move_pin $iterm $net
    touch $net
}

proc touch {net} { dict set ::touched [$net getName] $net }

set touched [dict create]
set changes 0
set in [open [file join $metal_dir map plan.tsv]]
foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] action inst_name from to
    switch $action {
        connect  { attach $inst_name $from $to }
        revision {
            set inst [find_inst $inst_name]
            set net  [[$inst findITerm $from] getNet]
            move_pin [$inst findITerm $from] NULL
            move_pin [$inst findITerm $to] $net
            touch $net
        }
        rename   { [find_inst $inst_name] rename $from }
        default  { utl::error FLW 312 "metal: plan action $action" }
    }
    incr changes
}
close $in

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Their wires go now; the route stage connects them again.
set out [open [file join $metal_dir map touched.txt] w]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $out [plain $name]
}
close $out
utl::report "metal: $changes pin changes, [dict size $touched] nets to route again"

# The DEF is the reference of the splice after the route
write_db  [file join $metal_dir map.odb]
write_def [file join $metal_dir map.def]
