# ============================================================================
# settings.tcl   taps, spares and layers of the metal-only ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Patch ports on base nets
# ----------------------------------------------------------------------------

# q REGISTER: the net of the register's Q pin; d REGISTER: its D net;
# port NAME: the net behind the input buffer of a top-level port.
set metal_taps {
    cmp_valid        {q u_out.cmp_valid}
    cmp_ready        {port cmp_ready}
    start            {q u_regs.start}
    ring_we          {q u_ring.ring_we}
    access_state[0]  {q u_regs.access_state[0]}
    access_state[1]  {q u_regs.access_state[1]}
    request          {q u_regs.u_request_sync.q}
    ok_in            {d u_regs.core_ok}
}
for {set i 0} {$i < 8} {incr i} {
    lappend metal_taps "ring_addr\[$i\]" [list q "u_ring.ring_addr\[$i\]"]
}
for {set i 0} {$i < 16} {incr i} {
    lappend metal_taps "rdata_in\[$i\]" [list d "u_regs.core_rdata\[$i\]"]
}

# Patch outputs that replace a register's D net
set metal_sinks {ok_out {u_regs.core_ok D}}
for {set i 0} {$i < 16} {incr i} {
    lappend metal_sinks "rdata_out\[$i\]" [list "u_regs.core_rdata\[$i\]" D]
}

# ----------------------------------------------------------------------------
# Counter on spare flops
# ----------------------------------------------------------------------------

set metal_counter_name  u_out.stall_count
set metal_counter_width 16
set metal_counter_q     count
set metal_counter_next  count_next

# A spare flop whose clock or reset pin is tied or open takes the net of
# this register, which is on the free core clock and the core reset.
set metal_counter_like  u_regs.start

# Spare flops keep their names unless the equivalence check asks for the
# RTL's register names.
set metal_rename_flops  0

# ----------------------------------------------------------------------------
# Revision bits switched on their own tie cells
# ----------------------------------------------------------------------------

set metal_revision_cell {u_regs.g_revision[%d].u_bit}
set metal_revision_old  0x0001
set metal_revision_new  0x0002

# ----------------------------------------------------------------------------
# Spares and routing
# ----------------------------------------------------------------------------

set metal_spare_pattern {spare_c*}
set metal_flop_kind     dff
set metal_diode_kind    diode
set metal_layers        met1-met4
set metal_route_rounds  6
set metal_diode_reach   100.0    ;# um from a gate of the net to a spare diode

# ----------------------------------------------------------------------------
# Values of the change in the patch folder
# ----------------------------------------------------------------------------

# A patch folder may hold a settings.tcl of its own, which replaces the
# values above with those of its change.
if {[info exists ::env(ECO_DIR)] && [file exists [file join $::env(ECO_DIR) settings.tcl]]} {
    source [file join $::env(ECO_DIR) settings.tcl]
}
