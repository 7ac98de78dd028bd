# ============================================================================
# clock_skew_pairs.tcl   arrivals and paths of the skew figure's pins
# ============================================================================

# Environment: SKEW_LIBS (Liberty files), SKEW_ODB, SKEW_SPEF, SKEW_SDC (the
# constraints as sign-off read them back), SKEW_CLOCK, SKEW_PINS (clock pins
# to time), SKEW_PAIR (early and late pin of the figure), SKEW_LATE_GATES
# (instance patterns), SKEW_OUT (table).

foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
read_db $::env(SKEW_ODB)
read_sdc $::env(SKEW_SDC)
read_spef $::env(SKEW_SPEF)
report_worst_slack -max

set out [open $::env(SKEW_OUT) w]
proc emit {args} { puts $::out [join $args \t] }

proc captured {command} {
    sta::redirect_string_begin
    catch { uplevel #0 $command } message
    set text [sta::redirect_string_end]
    return "$text\n$message"
}

proc worst {text} {
    set slacks [regexp -all -inline {(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)} $text]
    set worst ""
    foreach {_ slack} $slacks {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "none" : $worst}
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

foreach name $::env(SKEW_PINS) {
    set pin [get_pins $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    emit pin $name $cell \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]
}

# ----------------------------------------------------------------------------
# Sinks behind the late capture gates
# ----------------------------------------------------------------------------

# Buffers, inverters and further clock gates below a late gate pass its
# lateness on, so the walk goes through them to the pins they clock.
proc passes {inst} {
    set view [$inst liberty_cell]
    if {$view eq "NULL"} { return 0 }
    expr {[$view is_buffer] || [$view is_inverter] || [string match *dlclkp* [$view name]]}
}

set gates {}
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    foreach pattern $::env(SKEW_LATE_GATES) {
        if {[string match $pattern $name] && [string match *dlclkp* [get_property $inst ref_name]]} {
            lappend gates $inst
            break
        }
    }
}

set seen {}
foreach gate $gates {
    set count 0
    set outputs [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $outputs]} {
        set next {}
        foreach output $outputs {
            foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set name [get_full_name $pin]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set inst [get_cells -of_objects $pin]
                if {[passes $inst]} {
                    lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
                } elseif {![string match *diode* [get_property $inst ref_name]]} {
                    emit late $name [get_full_name $gate]
                    incr count
                }
            }
        }
        set outputs $next
    }
    emit gate [get_full_name $gate] $count
}

# ----------------------------------------------------------------------------
# Timed paths at the figure's pair
# ----------------------------------------------------------------------------

lassign $::env(SKEW_PAIR) early late
set early_cell [get_cells -of_objects [get_pins $early]]
set late_cell [get_cells -of_objects [get_pins $late]]
foreach {from to} [list $early_cell $late_cell $late_cell $early_cell] {
    foreach side {max min} {
        set text [captured [list report_checks -from $from -to $to -path_delay $side -format end -digits 4]]
        emit between [get_full_name $from] [get_full_name $to] $side [worst $text]
    }
}
foreach cell [list $early_cell $late_cell] {
    foreach direction {from to} {
        foreach side {max min} {
            set text [captured [list report_checks -$direction $cell -path_delay $side -format end -digits 4]]
            emit own [get_full_name $cell] $direction $side [worst $text]
        }
    }
}

# ----------------------------------------------------------------------------
# The timer's own skew report
# ----------------------------------------------------------------------------

# report_clock_skew fails with -clock in this build, so every clock is
# reported and the block of SKEW_CLOCK is picked out.
foreach side {setup hold} {
    set text [captured [list report_clock_skew -$side -digits 4]]
    set block ""
    set at [string first "Clock $::env(SKEW_CLOCK)\n" $text]
    if {$at >= 0} {
        set block [string range $text $at+1 end]
        set stop [string first "\nClock " $block]
        if {$stop >= 0} { set block [string range $block 0 $stop] }
    }
    set source ""; set target ""; set source_latency ""; set target_latency ""; set crpr 0; set skew ""
    regexp {(-?[\d.]+) source latency (\S+)} $block -> source_latency source
    regexp {(-?[\d.]+) target latency (\S+)} $block -> target_latency target
    regexp {(-?[\d.]+) CRPR} $block -> crpr
    regexp "(-?\[\\d.\]+) $side skew" $block -> skew
    if {$skew eq ""} {
        emit timer_skew $side none
    } else {
        emit timer_skew $side $skew $source $source_latency $target $target_latency $crpr
    }
}

emit end
close $out
