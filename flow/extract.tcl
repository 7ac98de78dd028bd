# ============================================================================
# extract.tcl   parasitics of one corner by the open extractor
# ============================================================================

source flow/level.tcl
source_settings eco

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance.
dict for {layer ohms} $extract_cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set part $::env(EXTRACT_SPEF).[pid]
write_spef $part
file rename -force $part $::env(EXTRACT_SPEF)
