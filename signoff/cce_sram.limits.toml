# Chilkat-CCE on sky130: timing views of the 512x32 SRAM macro, judged against
# ngspice on the kit's transistors at the block's sign-off corners.

kind = "models"
kit  = "sky130"

# Setup at ss 1.60 V 100 C, hold also at ff, as for the block. The typical
# corner is the project's to add: the kit's only view of the macro is a
# typical one, so whether it can serve as a reference is decided on evidence.
[[corner]]
name    = "ss_100C_1v60"
process = "ss"
vdd     = 1.60
temp    = 100

[[corner]]
name    = "ff_n40C_1v95"
process = "ff"
vdd     = 1.95
temp    = -40
