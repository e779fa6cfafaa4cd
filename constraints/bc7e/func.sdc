# Weloganite-BC7E top, functional mode (ps, fF), read after bc7e.sdc

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Every group clock mux selects clk.
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Texel port
set texel_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$outside -max 450 $texel_inputs
set_input_delay {*}$outside -min 0 $texel_inputs
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Block port
set block_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$outside -max 400 $block_outputs
set_output_delay {*}$outside -min 0 $block_outputs
set_input_delay {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Test pins
# scan_en is held low outside the test modes. It fans out to every scan flop
# and clock gate across the die and never changes at speed, so it is held by
# case analysis here and timed against the shift phase in the test modes.
set_case_analysis 0 [get_ports scan_en]

# The scan data pins carry nothing that the design uses, so they only get a
# bounded delay. A scan input's path must also carry the delay that shift
# hold asks for, since the tester may change the pin at the edge on
# shift_ph0_out (about 110 ps at FF, ten hold buffers, on the routed P8), so
# its bound is what the shift mode leaves the same path: the 10 ns shift
# period less the tester's 4 ns. A 1 ns bound left that path no room across
# the spine. The scan outputs need no such delay and keep 1 ns.
set static_inputs [get_ports {scan_in[*]}]
set_max_delay 6000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
