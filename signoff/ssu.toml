include = "signoff/ssu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ssu/1_synth.v"
def = "build/ssu/final/ssu.def"
gds = "build/ssu/final/ssu.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/ssu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ssu.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/ssu.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/ssu.sdc"]

[[mode]]
name = "serial"
sdc = ["flow/constraints/ssu.sdc"]

# Scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the parallel scan chains are stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "dense_start_ns"
to_ns = "dense_end_ns"

# Own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/reset_output_unmasked.patch"
command = "make reset-check"
says = "RESET CHECK FAIL"
