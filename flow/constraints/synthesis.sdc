# Core clock for synthesis alone (ps)
# Synthesis infers no clock gate behind a cell where two clocks meet, and the test clock mux
# merges clk and wrck. Naming the merge cell's output as one clock lets the registers behind it
# get their gates. Layout and sign-off never read this file.
create_clock -name core_clk -period 1250 [get_pins u_clock_mux.u_merge/Y]

# Core clock to wr_so
# The constraints bound clk to wr_so for the last boundary cell, whose select the netlist merges
# into gates that case analysis cannot resolve. core_clk replaces clk behind the mux, so the same
# bound is repeated for it, or synthesis reads an 8 ns miss there and gives up on the rest.
set_max_delay -ignore_clock_latency 9250 -from [get_clocks core_clk] -to [get_ports wr_so]

# Wrapper serial inputs to the core
# These inputs reach core registers only under the serial boundary instructions, when the mux
# runs the core on wrck, so they get the wrck period from their wrck-based input delay.
set_max_delay 20000 -from [get_ports {wr_select_wir wr_shift wr_capture wr_update wr_si}] -to [get_clocks core_clk]
