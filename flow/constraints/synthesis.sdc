# Core clock for synthesis alone (ps)
# Synthesis infers no clock gate behind a cell where two clocks meet, and the test clock mux
# merges clk and wrck. Naming the merge cell's output as one clock lets the registers behind it
# get their gates. Layout and sign-off never read this file.
create_clock -name core_clk -period 1250 [get_pins u_clock_mux.u_merge/Y]

# Core clock to wrck
# core_clk replaces clk behind the mux, so it gets the bound that the layout constraints give
# every clk to wrck crossing (the last boundary cell reaches the wr_so register that way).
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks wrck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks wrck]

# Wrapper serial inputs to the core
# These inputs reach core registers only under the serial boundary instructions, when the mux
# runs the core on wrck, so they get the wrck period from their wrck-based input delay.
set_max_delay 20000 -from [get_ports {wr_select_wir wr_shift wr_capture wr_update wr_si}] -to [get_clocks core_clk]
