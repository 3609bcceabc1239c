# Pin order of ssu, west to east on each edge

proc bits {name high {low 0}} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# South edge
# The interfaces follow the core below them (AGU, conflict matrix, write buffer, probes), and
# the bits of one slot, byte or probe stand together over that slot's pipeline.

# Sequencer
set pin_order(south) [list seq_valid seq_ready]
lappend pin_order(south) {*}[bits seq_width 1] {*}[bits seq_age 7] {*}[bits seq_mask 15]
lappend pin_order(south) {*}[bits seq_base 47]
for {set slot 0} {$slot < 16} {incr slot} {
  lappend pin_order(south) {*}[bits seq_index [expr {32 * $slot + 31}] [expr {32 * $slot}]]
  lappend pin_order(south) {*}[bits seq_data [expr {32 * $slot + 31}] [expr {32 * $slot}]]
}

# DTLB
lappend pin_order(south) tlb_req_valid {*}[bits tlb_req_mask 15]
for {set slot 0} {$slot < 16} {incr slot} {
  lappend pin_order(south) {*}[bits tlb_req_vpn [expr {36 * $slot + 35}] [expr {36 * $slot}]]
  lappend pin_order(south) {*}[bits tlb_resp_ppn [expr {32 * $slot + 31}] [expr {32 * $slot}]]
}

# L1 store pipe
lappend pin_order(south) l1_valid l1_ready {*}[bits l1_line 37]
for {set byte 0} {$byte < 64} {incr byte} {
  lappend pin_order(south) "l1_mask\[$byte\]"
  lappend pin_order(south) {*}[bits l1_data [expr {8 * $byte + 7}] [expr {8 * $byte}]]
}

# Load probes
for {set probe 0} {$probe < 2} {incr probe} {
  lappend pin_order(south) "probe_valid\[$probe\]"
  lappend pin_order(south) {*}[bits probe_line [expr {38 * $probe + 37}] [expr {38 * $probe}]]
  lappend pin_order(south) {*}[bits probe_granule [expr {8 * $probe + 7}] [expr {8 * $probe}]]
  lappend pin_order(south) {*}[bits probe_age [expr {8 * $probe + 7}] [expr {8 * $probe}]]
  lappend pin_order(south) "probe_answer_valid\[$probe\]" "probe_replay\[$probe\]"
}

# North edge, west of the macros
# Wrapper, ring and scan pins, then the core clock and reset nearest the core's middle
set pin_order(north) {wrck wrstn wr_select_wir wr_shift wr_capture wr_update wr_si wr_so}
lappend pin_order(north) ring_clk ring_rst_n ring_shift ring_capture ring_update ring_si ring_so
lappend pin_order(north) scan_en
for {set chain 0} {$chain < 32} {incr chain} {
  lappend pin_order(north) "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend pin_order(north) rst_n clk
