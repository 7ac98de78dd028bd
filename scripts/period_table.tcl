# ============================================================================
# period_table.tcl   the worst path of every setup endpoint of a layout timed
#                    at a given core period, for the trial table of a faster
#                    grade (doc/timing_review.rst, section 6)
# ============================================================================

# Environment: TABLE_DB (layout database), TABLE_SPEF (parasitics of the
# slow corner; empty: estimated from the placement), TABLE_LIB_SS,
# TABLE_SRAM_LIB, TABLE_PERIOD (ns), TABLE_SLACK_MAX (ns; rows below it),
# TABLE_OUT (the paths, JSON), TABLE_IDEAL (1: ideal clocks, for a layout
# before its clock tree).

read_liberty $::env(TABLE_LIB_SS)
read_liberty $::env(TABLE_SRAM_LIB)
read_db $::env(TABLE_DB)

set spef $::env(TABLE_SPEF)
if {$spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

set ::clock_tree_built [expr {!([info exists ::env(TABLE_IDEAL)] && $::env(TABLE_IDEAL))}]
set cce_mode       func
set cce_clk_period $::env(TABLE_PERIOD)
source constraints/cce_common.sdc
if {$spef eq ""} { estimate_parasitics -placement }

# The open timer's own path report, in JSON; scripts/period_table.py
# groups it.
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $::env(TABLE_SLACK_MAX) -format json > $::env(TABLE_OUT)
puts "period_table: wrote $::env(TABLE_OUT) at $::env(TABLE_PERIOD) ns"
