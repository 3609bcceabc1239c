include = "signoff/ssu.limits.toml"
design = "design.json"
# The constraint audits trace each of about 3,000 ports on the routed design, one by one.
patience = 8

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

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches stand where a scan chain passes from one clock branch or domain to another, as the scan plan asks"

[power]
workload = "test=workload"
from_ns = "dense_start_ns"
to_ns = "dense_end_ns"
# Bumps 50 um apart for each rail, interleaved, each feeding the M9 straps under its 16 um pad
sources.VDD = [["M9", 8.196, 9.150], ["M9", 8.196, 15.150], ["M9", 8.196, 21.150], ["M9", 16.196, 9.150], ["M9", 16.196, 15.150], ["M9", 16.196, 21.150], ["M9", 8.196, 59.150], ["M9", 8.196, 65.150], ["M9", 8.196, 71.150], ["M9", 16.196, 59.150], ["M9", 16.196, 65.150], ["M9", 16.196, 71.150], ["M9", 40.196, 34.150], ["M9", 40.196, 40.150], ["M9", 40.196, 46.150], ["M9", 48.196, 34.150], ["M9", 48.196, 40.150], ["M9", 48.196, 46.150], ["M9", 40.196, 84.150], ["M9", 40.196, 90.150], ["M9", 40.196, 96.150], ["M9", 48.196, 84.150], ["M9", 48.196, 90.150], ["M9", 48.196, 96.150], ["M9", 64.196, 9.150], ["M9", 64.196, 15.150], ["M9", 64.196, 21.150], ["M9", 72.196, 9.150], ["M9", 72.196, 15.150], ["M9", 72.196, 21.150], ["M9", 64.196, 59.150], ["M9", 64.196, 65.150], ["M9", 64.196, 71.150], ["M9", 72.196, 59.150], ["M9", 72.196, 65.150], ["M9", 72.196, 71.150], ["M9", 88.196, 34.150], ["M9", 88.196, 40.150], ["M9", 88.196, 46.150], ["M9", 96.196, 34.150], ["M9", 96.196, 40.150], ["M9", 96.196, 46.150], ["M9", 88.196, 84.150], ["M9", 88.196, 90.150], ["M9", 88.196, 96.150], ["M9", 96.196, 84.150], ["M9", 96.196, 90.150], ["M9", 96.196, 96.150], ["M9", 112.196, 9.150], ["M9", 112.196, 15.150], ["M9", 112.196, 21.150], ["M9", 120.196, 9.150], ["M9", 120.196, 15.150], ["M9", 120.196, 21.150], ["M9", 112.196, 59.150], ["M9", 112.196, 65.150], ["M9", 112.196, 71.150], ["M9", 120.196, 59.150], ["M9", 120.196, 65.150], ["M9", 120.196, 71.150], ["M9", 136.196, 34.150], ["M9", 136.196, 40.150], ["M9", 136.196, 46.150], ["M9", 144.196, 34.150], ["M9", 144.196, 40.150], ["M9", 144.196, 46.150], ["M9", 136.196, 84.150], ["M9", 136.196, 90.150], ["M9", 136.196, 96.150], ["M9", 144.196, 84.150], ["M9", 144.196, 90.150], ["M9", 144.196, 96.150], ["M9", 160.196, 9.150], ["M9", 160.196, 15.150], ["M9", 160.196, 21.150], ["M9", 168.196, 9.150], ["M9", 168.196, 15.150], ["M9", 168.196, 21.150], ["M9", 160.196, 59.150], ["M9", 160.196, 65.150], ["M9", 160.196, 71.150], ["M9", 168.196, 59.150], ["M9", 168.196, 65.150], ["M9", 168.196, 71.150], ["M9", 184.196, 34.150], ["M9", 184.196, 40.150], ["M9", 184.196, 46.150], ["M9", 192.196, 34.150], ["M9", 192.196, 40.150], ["M9", 192.196, 46.150], ["M9", 184.196, 84.150], ["M9", 184.196, 90.150], ["M9", 184.196, 96.150], ["M9", 192.196, 84.150], ["M9", 192.196, 90.150], ["M9", 192.196, 96.150]]
sources.VSS = [["M9", 12.196, 34.150], ["M9", 12.196, 40.150], ["M9", 12.196, 46.150], ["M9", 20.196, 34.150], ["M9", 20.196, 40.150], ["M9", 20.196, 46.150], ["M9", 12.196, 84.150], ["M9", 12.196, 90.150], ["M9", 12.196, 96.150], ["M9", 20.196, 84.150], ["M9", 20.196, 90.150], ["M9", 20.196, 96.150], ["M9", 36.196, 9.150], ["M9", 36.196, 15.150], ["M9", 36.196, 21.150], ["M9", 44.196, 9.150], ["M9", 44.196, 15.150], ["M9", 44.196, 21.150], ["M9", 36.196, 59.150], ["M9", 36.196, 65.150], ["M9", 36.196, 71.150], ["M9", 44.196, 59.150], ["M9", 44.196, 65.150], ["M9", 44.196, 71.150], ["M9", 60.196, 34.150], ["M9", 60.196, 40.150], ["M9", 60.196, 46.150], ["M9", 68.196, 34.150], ["M9", 68.196, 40.150], ["M9", 68.196, 46.150], ["M9", 60.196, 84.150], ["M9", 60.196, 90.150], ["M9", 60.196, 96.150], ["M9", 68.196, 84.150], ["M9", 68.196, 90.150], ["M9", 68.196, 96.150], ["M9", 84.196, 9.150], ["M9", 84.196, 15.150], ["M9", 84.196, 21.150], ["M9", 92.196, 9.150], ["M9", 92.196, 15.150], ["M9", 92.196, 21.150], ["M9", 84.196, 59.150], ["M9", 84.196, 65.150], ["M9", 84.196, 71.150], ["M9", 92.196, 59.150], ["M9", 92.196, 65.150], ["M9", 92.196, 71.150], ["M9", 108.196, 34.150], ["M9", 108.196, 40.150], ["M9", 108.196, 46.150], ["M9", 116.196, 34.150], ["M9", 116.196, 40.150], ["M9", 116.196, 46.150], ["M9", 108.196, 84.150], ["M9", 108.196, 90.150], ["M9", 108.196, 96.150], ["M9", 116.196, 84.150], ["M9", 116.196, 90.150], ["M9", 116.196, 96.150], ["M9", 140.196, 9.150], ["M9", 140.196, 15.150], ["M9", 140.196, 21.150], ["M9", 148.196, 9.150], ["M9", 148.196, 15.150], ["M9", 148.196, 21.150], ["M9", 140.196, 59.150], ["M9", 140.196, 65.150], ["M9", 140.196, 71.150], ["M9", 148.196, 59.150], ["M9", 148.196, 65.150], ["M9", 148.196, 71.150], ["M9", 164.196, 34.150], ["M9", 164.196, 40.150], ["M9", 164.196, 46.150], ["M9", 172.196, 34.150], ["M9", 172.196, 40.150], ["M9", 172.196, 46.150], ["M9", 164.196, 84.150], ["M9", 164.196, 90.150], ["M9", 164.196, 96.150], ["M9", 172.196, 84.150], ["M9", 172.196, 90.150], ["M9", 172.196, 96.150], ["M9", 188.196, 9.150], ["M9", 188.196, 15.150], ["M9", 188.196, 21.150], ["M9", 196.196, 9.150], ["M9", 196.196, 15.150], ["M9", 196.196, 21.150], ["M9", 188.196, 59.150], ["M9", 188.196, 65.150], ["M9", 188.196, 71.150], ["M9", 196.196, 59.150], ["M9", 196.196, 65.150], ["M9", 196.196, 71.150]]

# Own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/reset_output_unmasked.patch"
command = "make reset-check"
says = "RESET CHECK FAIL"

# Clock domain crossings
# Scan outputs come first, since a later entry would take them by their source alone.
[[crossing]]
scheme = "other"
from = ["u_ring.snapshot_req", "u_ring.down_threshold"]
to = ["scan_out"]
reason = "scan outputs, which carry chain data only while scan_en shifts the chains in the shift mode"

[[crossing]]
scheme = "reset"
from = ["u_clock_mux.clk_on", "u_clock_mux.wrck_on"]
to = ["u_clock_mux.u_sync_settled.meta", "u_clock_mux.u_sync_settled.q"]
reason = "the test clock mux holds its settled synchronizer in reset while the legs disagree, and it is released on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.clk_grant", "u_clock_mux.clk_on", "u_mbist.done", "u_mbist.pass", "u_ring.down_ack", "u_ring.down_req", "u_ring.fetch_ack", "u_ring.fetch_req", "u_ring.snapshot_ack", "u_ring.snapshot_req"]
reason = "request and acknowledge levels of the ring handshakes, BIST done and pass, and the test clock mux's grants, each into a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.down_clear", "u_ring.down_ordered", "u_ring.down_threshold", "u_ring.snapshot_old", "u_ring.snapshot_dropped"]
reason = "configuration and counter snapshots held stable while their request is high, and taken only once the synchronized request or acknowledge has arrived"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_core.meta", "u_sync_core.q", "u_sync_rst.meta", "u_sync_rst.q"]
reason = "the core reset pin asserts at once and is released through its synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_sync_ring_reset.meta", "u_ring.u_sync_ring_reset.q"]
reason = "the ring reset pin asserts at once and is released through its synchronizer"


[[crossing]]
scheme = "other"
from = ["wrstn"]
reason = "wrstn grants clk at the test clock mux at once; the wrck leg's clock gate latch holds a running high phase, and the core is held in reset until the mux has settled"

[[crossing]]
scheme = "other"
from = ["u_probe.answer_replay[0]"]
to = ["wr_so"]
reason = "wr_so shows the last boundary cell only under the serial boundary instructions, when the cell is clocked by wrck; every other instruction selects another register"
