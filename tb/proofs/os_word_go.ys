# ============================================================================
# os_word_go.ys   sequencer against mutant 21 of the seed 2 draw
# ============================================================================

# The design (cce_seq.sv) and the changed copy (cce_seq_gate.sv, module
# cce_seq_gate) are matched register by register and proved equal by
# induction from equal states. Gated clocks and their latches become logic
# on one global clock in both. os_word_go itself, the changed signal, is
# left unmatched (unmatched.txt, written by run.sh). Every register and
# output must be proved.

read_slang -D SYNTHESIS cce_clkgate_model.sv cce_pkg.sv cce_seq.sv --top cce_seq -G LANES=2
chformal -remove
proc
flatten
opt_clean
clk2fflogic
opt_clean
rename cce_seq gold
design -stash gold

read_slang -D SYNTHESIS cce_clkgate_model.sv cce_pkg.sv cce_seq_gate.sv --top cce_seq_gate -G LANES=2
chformal -remove
proc
flatten
opt_clean
clk2fflogic
opt_clean
rename cce_seq_gate gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
