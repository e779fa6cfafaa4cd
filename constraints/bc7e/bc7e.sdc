# Weloganite-BC7E top: test clock and boundary, common to every mode (ps, fF)

# Test clock
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Phase 0 at the south pin, the tester's reference for the scan pins
# The divider's first register rises on the test clock edge that this
# waveform calls 0. In the test modes the phase reaches the pin through
# group 0's mux, its tree and the pin mux, and otherwise through the pin mux
# alone, so the clock's latency follows whichever path the mode selects.
create_generated_clock -name shift_ph0_out -source [get_ports test_clk] -edges {1 5 9} \
  [get_ports shift_ph0_out]

set_clock_uncertainty -setup 300 [get_clocks {test_clk shift_ph0_out}]
set_clock_uncertainty -hold 10 [get_clocks {test_clk shift_ph0_out}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The pattern SRAM has a typical view only, so its arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Asynchronous inputs
# rst_n, test_rst_n and bist_start are synchronised in the clock and reset
# unit, so only their delay to the first stage is bounded, and never hold.
set async_inputs [get_ports {rst_n test_rst_n bist_start}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Self-test status
# bist_done and bist_fail are levels that the reader synchronises. bist_fail
# settles two cycles before bist_done rises and changes only while bist_done
# is low, so each register needs only a bounded delay to its pin. Both paths
# lie within 0 to 1000 ps of their registers' clock pins, so their skew
# stays under 1000 ps and bist_fail reaches its pin first.
set self_test_status [get_ports {bist_done bist_fail}]
set_max_delay 1000 -ignore_clock_latency -to $self_test_status
set_min_delay 0 -ignore_clock_latency -to $self_test_status
