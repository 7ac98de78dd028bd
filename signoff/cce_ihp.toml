# Chilkat-CCE IHP SG13G2 reference: the same RTL with the IHP wrappers,
# synthesized at 120 MHz and proved equal to the RTL. No layout is made.

include = "signoff/cce_ihp.limits.toml"
design  = "designs/cce_ihp.json"

[files]
synth = "build/ihp/synth/cce_ihp.v"

# The two-port macro behind cce_sram_512x32; the bench uses the kit's model.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
