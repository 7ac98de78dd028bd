# ============================================================================
# power_grid.tcl   rails, met4 and met5 straps, macro connections
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: met1 rails, met4 straps over the cell area, met5
# straps over the whole core with the supply pins for the chip's grid.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pg_rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $pg_met4_width -pitch $pg_met4_pitch \
    -offset [expr {$pg_met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $pg_met5_width -pitch $pg_met5_pitch \
    -offset [expr {$pg_met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros: the met5 straps cross their vertical met4 vccd1 and vssd1 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 MX} -halo [list $pg_macro_halo $pg_macro_halo $pg_macro_halo $pg_macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
