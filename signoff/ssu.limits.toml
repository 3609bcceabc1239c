# Scatter store unit: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
# Static drop at most 3% per rail at 1.25 times the densest workload's power.
# Drop scales with current, so the drop at the workload's own power may be 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Every SRAM macro is assumed active every cycle at 1.2 mW
macro_mw.fakeregfile_32x46 = 1.2

# Core clock at 800 MHz in the functional, at-speed capture and BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Core clock in scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Configuration ring at 100 MHz
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture", "bist", "serial"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Wrapper clock at 50 MHz; in the serial mode it also clocks the core
[[timing.clock]]
name = ["wrck"]
modes = ["func", "shift", "capture", "bist", "serial"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.040]

# Ring, wrapper serial and wrapper parallel (scan) ports: 40% of their clock's period
[[timing.port]]
name = ["ring_*", "wr*", "scan_*"]
modes = ["func", "shift", "capture", "bist", "serial"]
input_pct = [0, 40]
output_pct = [0, 40]

# Functional ports in the test modes that shift at the tester's rate
[[timing.port]]
name = ["seq_*", "tlb_*", "l1_*", "probe_*"]
modes = ["shift", "serial"]
input_pct = [0, 40]
output_pct = [0, 40]

# Sequencer
[[timing.port]]
name = ["seq_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# L1 store pipe
[[timing.port]]
name = ["l1_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# DTLB
[[timing.port]]
name = ["tlb_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Load probes
[[timing.port]]
name = ["probe_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# Neighbouring blocks: drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# One-line micro-ops accepted per 100 cycles, back to back
[[goal]]
figure = "bench_oneline_rate_pct"
min = 100

# Probe to answer at the ports, in cycles, worst case over the bench
[[goal]]
figure = "bench_probe_answer_cycles"
max = 4

# Wrapper sequence (instruction load, bypass, boundary shift, BIST on all macros), in WRCK cycles
[[goal]]
figure = "bench_wrapper_cycles"
max = 19999

# Outline, fixed at RTL freeze: a 2:1 rectangle at 52% starting utilization
# of the frozen netlist's cells and macros (20,367 um2 of core); the die keeps
# a narrow margin round the core, so about 21,700 um2
[[goal]]
figure = "die_area_um2"
max = 21750

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
