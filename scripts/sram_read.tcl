# ============================================================================
# sram_read.tcl   SRAM read data paths of a layout at a given period
# ============================================================================

# Environment: READ_DB, READ_SPEF, READ_LIB_SS, READ_SRAM_LIB, READ_PERIOD
# (ns), READ_OUT (folder), READ_ASSIGN (clock-to-output values in ns to
# try as assigned arcs, space separated; may be empty).

read_liberty $::env(READ_LIB_SS)
read_liberty $::env(READ_SRAM_LIB)
read_db $::env(READ_DB)

set spef $::env(READ_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
set cce_mode       func
set cce_clk_period $::env(READ_PERIOD)
source constraints/cce_common.sdc

set out $::env(READ_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Read data pins
# ----------------------------------------------------------------------------

set macro_ref sky130_sram_2kbyte_1rw1r_32x512_8
set macros [get_cells * -filter "ref_name == $macro_ref"]
set dout_pins {}
foreach macro $macros {
    set name [get_full_name $macro]
    foreach port {0 1} {
        foreach pin [get_pins $name/dout$port*] {
            if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
                lappend dout_pins $pin
            }
        }
    }
}
puts "sram_read: [llength $macros] macros, [llength $dout_pins] read data pins with loads"

# ----------------------------------------------------------------------------
# Capture paths as the Liberty times them
# ----------------------------------------------------------------------------

report_checks -path_delay max -through $dout_pins -group_path_count 100000 \
    -endpoint_path_count 1 -format json > $out/capture.json
report_checks -path_delay max -through $dout_pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/capture_worst.rpt

# ----------------------------------------------------------------------------
# Paths launched by the capture registers
# ----------------------------------------------------------------------------

set capture_clocks {}
foreach pin [get_pins -of_objects [get_nets -of_objects $dout_pins] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} { lappend capture_clocks $clock_pin }
}
set capture_clocks [lsort -unique $capture_clocks]
puts "sram_read: [llength $capture_clocks] capture registers on the read data nets"

report_checks -path_delay max -from $capture_clocks -group_path_count 100000 \
    -endpoint_path_count 1 -format json > $out/downstream.json
report_checks -path_delay max -from $capture_clocks -format full_clock_expanded \
    -digits 4 > $out/downstream_worst.rpt

# ----------------------------------------------------------------------------
# Read hold terms
# ----------------------------------------------------------------------------

# The hold report gives each capture register's library hold time; the
# clock arrivals are those of the rising edge after the read, as in
# scripts/check_macro_hold.py.
report_checks -path_delay min -through $dout_pins -group_path_count 100000 \
    -endpoint_path_count 1 -format json > $out/hold.json

set channel [open $out/clocks.txt w]
foreach macro $macros {
    set name [get_full_name $macro]
    foreach port {0 1} {
        puts $channel "MACRO $name/clk$port [get_property [get_pins $name/clk$port] arrival_min_rise]"
    }
}
foreach pin $capture_clocks {
    puts $channel "CAPTURE [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $channel

# ----------------------------------------------------------------------------
# Assigned clock-to-output
# ----------------------------------------------------------------------------

# Each value replaces the Liberty arc on both read ports of every macro.
# The SDC's derate still applies to an assigned arc.
foreach value $::env(READ_ASSIGN) {
    foreach macro $macros {
        set name [get_full_name $macro]
        foreach port {0 1} {
            foreach pin [get_pins $name/dout$port*] {
                set_assigned_delay -cell -from [get_pins $name/clk$port] -to $pin $value
            }
        }
    }
    report_checks -path_delay max -through $dout_pins -format full_clock_expanded \
        -digits 4 > $out/assigned_$value.rpt
    puts "sram_read: assigned $value ns"
}

puts "sram_read: wrote $out at $::env(READ_PERIOD) ns"
