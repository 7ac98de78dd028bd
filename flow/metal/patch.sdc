# ============================================================================
# patch.sdc   delay budget of the ECO patch logic
# ============================================================================

# The patch sits between registers of the base. A virtual clock of the
# core period stands for clk, with register outputs 0.5 ns after the edge
# and 1.0 ns kept for setup and uncertainty at the capturing flop.
create_clock -name clk -period 12.5
set_input_delay  0.5 -clock clk [all_inputs]
set_output_delay 1.0 -clock clk [all_outputs]

# cmp_ready comes from the receiver 5.6 ns after the mean clock arrival
# and passes the base's input buffer, which leaves about 5.6 ns to the
# counter flops. The patch gets 2.0 ns of it and the wires between spare
# clusters the rest. A later input here also keeps synthesis from feeding
# cmp_ready into the start of the carry chain (3.2 ns at 8.0 ns).
set_input_delay  9.5 -clock clk [get_ports cmp_ready]

set_load 0.01 [all_outputs]
