# Core clock for synthesis alone (ps)
# Synthesis infers no clock gate behind a cell where two clocks meet, and the test clock mux
# merges clk and wrck. Naming the merge cell's output as one clock lets the registers behind it
# get their gates. Layout and sign-off never read this file.
create_clock -name core_clk -period 1250 [get_pins u_clock_mux.u_merge/Y]
