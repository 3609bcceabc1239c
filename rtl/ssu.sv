// Scatter store unit
//
// Micro-ops enter through the sequencer port, get their addresses and line
// count in the address stage, are translated by the DTLB and pass the
// conflict matrix and merge stage, which write whole lines into the write
// buffer. The drain sends buffered lines to the L1 and the probe unit answers
// load probes. The ring holds the configuration, and the wrapper selects the
// core clock, isolation, the boundary register and the memory BIST.
module ssu
  import ssu_pkg::SLOTS, ssu_pkg::SLOT_BITS, ssu_pkg::AGE_BITS;
  import ssu_pkg::VA_BITS, ssu_pkg::VPN_BITS, ssu_pkg::PPN_BITS, ssu_pkg::LINE_BITS, ssu_pkg::LINE_BYTES;
#(
  parameter int MATRIX_SLOTS = ssu_pkg::MATRIX_SLOTS
) (
  // Core clock and reset
  input  logic clk,
  input  logic rst_n,

  // Sequencer
  input  logic seq_valid,
  output logic seq_ready,
  input  logic [VA_BITS-1:0] seq_base,
  input  logic [SLOTS*SLOT_BITS-1:0] seq_index,
  input  logic [SLOTS*SLOT_BITS-1:0] seq_data,
  input  logic [SLOTS-1:0] seq_mask,
  input  logic [1:0] seq_width,
  input  logic [AGE_BITS-1:0] seq_age,

  // DTLB
  output logic tlb_req_valid,
  output logic [SLOTS-1:0] tlb_req_mask,
  output logic [SLOTS*VPN_BITS-1:0] tlb_req_vpn,
  input  logic [SLOTS*PPN_BITS-1:0] tlb_resp_ppn,

  // L1 store pipe
  output logic l1_valid,
  input  logic l1_ready,
  output logic [LINE_BITS-1:0] l1_line,
  output logic [LINE_BYTES*8-1:0] l1_data,
  output logic [LINE_BYTES-1:0] l1_mask,

  // Load probes
  input  logic [1:0] probe_valid,
  input  logic [2*LINE_BITS-1:0] probe_line,
  input  logic [15:0] probe_granule,
  input  logic [2*AGE_BITS-1:0] probe_age,
  output logic [1:0] probe_answer_valid,
  output logic [1:0] probe_replay,

  // Configuration ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  input  logic ring_si,
  output logic ring_so,

  // Wrapper
  input  logic wrck,
  input  logic wrstn,
  input  logic wr_select_wir,
  input  logic wr_shift,
  input  logic wr_capture,
  input  logic wr_update,
  input  logic wr_si,
  output logic wr_so,
  input  logic scan_en,
  // The parallel chains are stitched after placement, so scan_in has no
  // reader in the RTL and scan_out is driven by the last cell of each chain
  // only from then on.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  localparam int MACROS = 13;
  localparam int MACRO_BITS = 46;

  // Wrapper
  logic wbr_si;
  logic wbr_so;
  logic wbr_shift;
  logic wbr_capture_in;
  logic wbr_capture_out;
  logic wbr_hold;
  logic clock_sel_wrck;
  logic isolate;
  logic hold_core;
  logic scan_mode;
  logic mbist_run;
  logic [MACROS-1:0] mbist_done;
  logic [MACROS-1:0] mbist_pass;

  ssu_wrapper #(
    .MACROS(MACROS)
  ) u_wrapper (
    .wrck(wrck),
    .wrstn(wrstn),
    .wr_select_wir(wr_select_wir),
    .wr_shift(wr_shift),
    .wr_capture(wr_capture),
    .wr_update(wr_update),
    .wr_si(wr_si),
    .wr_so(wr_so),
    .wbr_si(wbr_si),
    .wbr_so(wbr_so),
    .wbr_shift(wbr_shift),
    .wbr_capture_in(wbr_capture_in),
    .wbr_capture_out(wbr_capture_out),
    .wbr_hold(wbr_hold),
    .clock_sel_wrck(clock_sel_wrck),
    .isolate(isolate),
    .hold_core(hold_core),
    .scan_mode(scan_mode),
    .mbist_run(mbist_run),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass)
  );

  // Core clock
  logic core_clk;
  logic clock_settled;

  ssu_clock_mux u_clock_mux (
    .clk(clk),
    .wrck(wrck),
    .wrstn(wrstn),
    .clock_sel_wrck(clock_sel_wrck),
    .core_clk(core_clk),
    .settled(clock_settled)
  );

  // Resets
  // The port enable drops the moment rst_n falls. The core reset also covers
  // the wrapper's hold and a clock switch in progress, and takes the
  // synchronized rst_n as its data.
  logic rst_sync_n;
  logic core_release_n;
  logic core_run;
  logic port_enable;
  logic core_reset;

  ssu_sync u_sync_rst (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(rst_sync_n)
  );

  assign core_release_n = rst_n && !hold_core && clock_settled;

  ssu_sync u_sync_core (
    .clk(core_clk),
    .rst_n(core_release_n),
    .d(rst_sync_n),
    .q(core_run)
  );

  // Under EXTEST the control outputs show their boundary cells while the core
  // is held. Otherwise they stay low until the core leaves reset, because
  // the cells still hold shifted patterns when a test instruction ends.
  logic extest_drive;

  assign extest_drive = hold_core && clock_sel_wrck;
  assign core_reset = !core_run;
  assign port_enable = rst_sync_n && !isolate && (core_run || extest_drive);

  // Scan enable
  // scan_en acts only under the parallel scan instruction. The stitched
  // chains and every clock gate's test enable take this net.
  logic scan_shift;

  assign scan_shift = scan_en && scan_mode;
  assign scan_out = '0;

  // Configuration ring
  logic [5:0] cfg_threshold;
  logic cfg_ordered;
  logic cfg_valid;
  logic err_drop_inc;
  logic [5:0] err_old_count;

  ssu_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .clk(core_clk),
    .core_reset(core_reset),
    .err_drop_inc(err_drop_inc),
    .err_old_count(err_old_count),
    .cfg_threshold(cfg_threshold),
    .cfg_ordered(cfg_ordered),
    .cfg_valid(cfg_valid)
  );

  // Sequencer port
  logic seq_wbr_so;
  logic op_valid;
  logic [VA_BITS-1:0] op_base;
  logic [SLOTS*SLOT_BITS-1:0] op_index;
  logic [SLOTS*SLOT_BITS-1:0] op_data;
  logic [SLOTS-1:0] op_mask;
  logic [1:0] op_width;
  logic [AGE_BITS-1:0] op_age;
  logic take;
  logic free_next;
  logic acc_valid;
  logic [AGE_BITS-1:0] acc_age;

  ssu_seq_port u_seq_port (
    .clk(core_clk),
    .core_reset(core_reset),
    .port_enable(port_enable),
    .cfg_valid(cfg_valid),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_base(seq_base),
    .seq_index(seq_index),
    .seq_data(seq_data),
    .seq_mask(seq_mask),
    .seq_width(seq_width),
    .seq_age(seq_age),
    .wbr_si(wbr_si),
    .wbr_so(seq_wbr_so),
    .wbr_shift(wbr_shift),
    .wbr_capture_in(wbr_capture_in),
    .wbr_capture_out(wbr_capture_out),
    .wbr_hold(wbr_hold),
    .op_valid(op_valid),
    .op_base(op_base),
    .op_index(op_index),
    .op_data(op_data),
    .op_mask(op_mask),
    .op_width(op_width),
    .op_age(op_age),
    .take(take),
    .free_next(free_next),
    .acc_valid(acc_valid),
    .acc_age(acc_age),
    .err_drop_inc(err_drop_inc)
  );

  // Address stage
  logic request_next;
  logic [SLOTS-1:0] request_mask_next;
  logic [SLOTS*VPN_BITS-1:0] request_vpn_next;
  logic request;
  logic [SLOTS-1:0] request_mask;
  logic answer_due;
  logic credit_free;
  logic credit_merge;
  logic credit_synonym;
  logic credit_wait;
  logic xlt_valid;
  logic [AGE_BITS-1:0] xlt_age;
  logic [4:0] xlt_lines;
  logic [SLOTS-1:0] xlt_active;
  logic [1:0] xlt_size;
  logic [SLOTS*6-1:0] xlt_offset;
  logic [SLOTS*6-1:0] xlt_index;
  logic [SLOTS*SLOT_BITS-1:0] xlt_data;
  logic [SLOTS*PPN_BITS-1:0] xlt_ppn;
  logic xlt_old;
  logic front_busy;
  logic [AGE_BITS-1:0] front_oldest_age;
  logic front_oldest_old;
  logic front_oldest_fresh;
  logic [AGE_BITS-1:0] newest_age;

  ssu_agu #(
    .MATRIX_SLOTS(MATRIX_SLOTS)
  ) u_agu (
    .clk(core_clk),
    .core_reset(core_reset),
    .op_valid(op_valid),
    .op_base(op_base),
    .op_index(op_index),
    .op_data(op_data),
    .op_mask(op_mask),
    .op_width(op_width),
    .op_age(op_age),
    .acc_valid(acc_valid),
    .take(take),
    .free_next(free_next),
    .request_next(request_next),
    .request_mask_next(request_mask_next),
    .request_vpn_next(request_vpn_next),
    .request(request),
    .request_mask(request_mask),
    .answer_due(answer_due),
    .credit_free(credit_free),
    .credit_merge(credit_merge),
    .credit_synonym(credit_synonym),
    .credit_wait(credit_wait),
    .newest_age(newest_age),
    .xlt_valid(xlt_valid),
    .xlt_age(xlt_age),
    .xlt_old(xlt_old),
    .xlt_lines(xlt_lines),
    .xlt_active(xlt_active),
    .xlt_size(xlt_size),
    .xlt_offset(xlt_offset),
    .xlt_index(xlt_index),
    .xlt_data(xlt_data),
    .front_busy(front_busy),
    .front_oldest_age(front_oldest_age),
    .front_oldest_old(front_oldest_old),
    .front_oldest_fresh(front_oldest_fresh)
  );

  // DTLB port
  logic tlb_wbr_so;

  ssu_tlb_port u_tlb_port (
    .clk(core_clk),
    .port_enable(port_enable),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_mask(tlb_req_mask),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_resp_ppn(tlb_resp_ppn),
    .wbr_si(seq_wbr_so),
    .wbr_so(tlb_wbr_so),
    .wbr_shift(wbr_shift),
    .wbr_capture_in(wbr_capture_in),
    .wbr_capture_out(wbr_capture_out),
    .wbr_hold(wbr_hold),
    .request_next(request_next),
    .load(take),
    .request_mask_next(request_mask_next),
    .request_vpn_next(request_vpn_next),
    .request(request),
    .request_mask(request_mask),
    .answer_due(answer_due),
    .xlt_ppn(xlt_ppn)
  );

  // Conflict matrix
  logic cfl_valid;
  logic [AGE_BITS-1:0] cfl_age;
  logic [4:0] cfl_lines;
  logic [SLOTS-1:0] cfl_active;
  logic [SLOTS-1:0][LINE_BITS-1:0] cfl_line;
  logic [SLOTS-1:0][3:0] cfl_word;
  logic [SLOTS-1:0][3:0] cfl_live;
  logic [SLOTS-1:0][SLOT_BITS-1:0] cfl_data;
  logic [SLOTS*(SLOTS-1)/2-1:0] cfl_same;
  logic cfl_hold;
  logic [AGE_BITS-1:0] cfl_hold_age;

  ssu_conflict #(
    .MATRIX_SLOTS(MATRIX_SLOTS)
  ) u_conflict (
    .clk(core_clk),
    .core_reset(core_reset),
    .xlt_valid(xlt_valid),
    .xlt_age(xlt_age),
    .xlt_lines(xlt_lines),
    .xlt_active(xlt_active),
    .xlt_size(xlt_size),
    .xlt_offset(xlt_offset),
    .xlt_index(xlt_index),
    .xlt_ppn(xlt_ppn),
    .xlt_data(xlt_data),
    .cfl_valid(cfl_valid),
    .cfl_age(cfl_age),
    .cfl_lines(cfl_lines),
    .cfl_active(cfl_active),
    .cfl_line(cfl_line),
    .cfl_word(cfl_word),
    .cfl_live(cfl_live),
    .cfl_data(cfl_data),
    .cfl_same(cfl_same),
    .cfl_hold(cfl_hold),
    .cfl_hold_age(cfl_hold_age)
  );

  // Merge stage
  logic mrg_valid;
  logic [LINE_BITS-1:0] mrg_line;
  logic [LINE_BYTES*8-1:0] mrg_data;
  logic [LINE_BYTES-1:0] mrg_bytes;
  logic [AGE_BITS-1:0] mrg_age;
  logic mrg_old;
  logic merge_flight;
  logic [AGE_BITS-1:0] merge_flight_age;
  logic merge_flight_old;

  ssu_merge #(
    .MATRIX_SLOTS(MATRIX_SLOTS)
  ) u_merge (
    .clk(core_clk),
    .core_reset(core_reset),
    .xlt_valid(xlt_valid),
    .xlt_age(xlt_age),
    .xlt_old(xlt_old),
    .newest_age(newest_age),
    .cfl_valid(cfl_valid),
    .cfl_age(cfl_age),
    .cfl_lines(cfl_lines),
    .cfl_active(cfl_active),
    .cfl_line(cfl_line),
    .cfl_word(cfl_word),
    .cfl_live(cfl_live),
    .cfl_data(cfl_data),
    .cfl_same(cfl_same),
    .cfl_hold(cfl_hold),
    .cfl_hold_age(cfl_hold_age),
    .mrg_valid(mrg_valid),
    .mrg_line(mrg_line),
    .mrg_data(mrg_data),
    .mrg_bytes(mrg_bytes),
    .mrg_age(mrg_age),
    .mrg_old(mrg_old),
    .credit_synonym(credit_synonym),
    .merge_flight(merge_flight),
    .merge_flight_age(merge_flight_age),
    .merge_flight_old(merge_flight_old)
  );

  // Micro-ops in flight
  // Stages are in age order and the merge side holds the older ones.
  logic flight_any;
  logic [AGE_BITS-1:0] flight_oldest_age;
  logic flight_old;
  logic flight_fresh;

  assign flight_any = merge_flight || front_busy;
  assign flight_oldest_age = merge_flight ? merge_flight_age : front_oldest_age;
  assign flight_old = merge_flight ? merge_flight_old : front_oldest_old;
  assign flight_fresh = !merge_flight && front_oldest_fresh;

  // Memory BIST
  logic bist_sel;
  logic bist_wr_en;
  logic [4:0] bist_wr_addr;
  logic [MACRO_BITS-1:0] bist_wr_data;
  logic [MACRO_BITS-1:0] bist_wr_mask;
  logic bist_rd_en;
  logic [4:0] bist_rd_addr;
  logic [MACROS*MACRO_BITS-1:0] bist_rd_data;

  ssu_mbist #(
    .MACROS(MACROS),
    .WIDTH(MACRO_BITS),
    .DEPTH(32)
  ) u_mbist (
    .clk(core_clk),
    .mbist_rst_n(wrstn),
    .mbist_run(mbist_run),
    .bist_sel(bist_sel),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_wr_mask(bist_wr_mask),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr),
    .bist_rd_data(bist_rd_data),
    .done(mbist_done),
    .pass(mbist_pass)
  );

  // Write buffer
  logic [1:0] probe_sample_valid;
  logic [2*AGE_BITS-1:0] probe_sample_age;
  logic [31:0] probe_hit;
  logic [31:0] entry_valid;
  logic [31:0] entry_old;
  logic [32*LINE_BITS-1:0] entry_line;
  logic [32*AGE_BITS-1:0] entry_age;
  logic [31:0] entry_far;
  logic [32*8-1:0] entry_granule;
  logic pick;
  logic free;
  logic [MACROS-1:0] read_enable;
  logic [4:0] read_entry;
  logic [4:0] pick_entry;
  logic [LINE_BITS-1:0] pick_line;
  logic [7:0] pick_granule;
  logic [5:0] unpicked_count;
  logic any_urgent;
  logic any_old;
  logic buffer_write;
  logic [MACROS*MACRO_BITS-1:0] read_data;

  ssu_wbuf u_wbuf (
    .clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_shift),
    .cfg_ordered(cfg_ordered),
    .mrg_valid(mrg_valid),
    .mrg_line(mrg_line),
    .mrg_data(mrg_data),
    .mrg_bytes(mrg_bytes),
    .mrg_age(mrg_age),
    .mrg_old(mrg_old),
    .acc_valid(acc_valid),
    .acc_age(acc_age),
    .credit_merge(credit_merge),
    .err_old_count(err_old_count),
    .newest_age(newest_age),
    .probe_sample_valid(probe_sample_valid),
    .probe_sample_age(probe_sample_age),
    .probe_hit(probe_hit),
    .entry_valid(entry_valid),
    .entry_old(entry_old),
    .entry_line(entry_line),
    .entry_age(entry_age),
    .entry_far(entry_far),
    .entry_granule(entry_granule),
    .pick(pick),
    .free(free),
    .read_enable(read_enable),
    .read_entry(read_entry),
    .pick_entry(pick_entry),
    .pick_line(pick_line),
    .pick_granule(pick_granule),
    .unpicked_count(unpicked_count),
    .any_urgent(any_urgent),
    .any_old(any_old),
    .buffer_write(buffer_write),
    .read_data(read_data),
    .bist_sel(bist_sel),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_wr_mask(bist_wr_mask),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr),
    .bist_rd_data(bist_rd_data)
  );

  // Drain and L1 port
  logic drain_wbr_so;

  ssu_drain u_drain (
    .clk(core_clk),
    .core_reset(core_reset),
    .port_enable(port_enable),
    .cfg_threshold(cfg_threshold),
    .credit_wait(credit_wait),
    .credit_free(credit_free),
    .pick_entry(pick_entry),
    .pick_line(pick_line),
    .pick_granule(pick_granule),
    .unpicked_count(unpicked_count),
    .any_urgent(any_urgent),
    .any_old(any_old),
    .buffer_write(buffer_write),
    .read_data(read_data),
    .pick(pick),
    .free(free),
    .read_enable(read_enable),
    .read_entry(read_entry),
    .l1_valid(l1_valid),
    .l1_line(l1_line),
    .l1_data(l1_data),
    .l1_mask(l1_mask),
    .l1_ready(l1_ready),
    .wbr_si(tlb_wbr_so),
    .wbr_shift(wbr_shift),
    .wbr_capture_in(wbr_capture_in),
    .wbr_capture_out(wbr_capture_out),
    .wbr_hold(wbr_hold),
    .wbr_so(drain_wbr_so)
  );

  // Probe unit
  ssu_probe u_probe (
    .clk(core_clk),
    .core_reset(core_reset),
    .port_enable(port_enable),
    .probe_valid(probe_valid),
    .probe_line(probe_line),
    .probe_granule(probe_granule),
    .probe_age(probe_age),
    .probe_answer_valid(probe_answer_valid),
    .probe_replay(probe_replay),
    .entry_valid(entry_valid),
    .entry_old(entry_old),
    .entry_line(entry_line),
    .entry_age(entry_age),
    .entry_far(entry_far),
    .entry_granule(entry_granule),
    .newest_age(newest_age),
    .mrg_valid(mrg_valid),
    .mrg_line(mrg_line),
    .mrg_bytes(mrg_bytes),
    .mrg_age(mrg_age),
    .mrg_old(mrg_old),
    .flight_any(flight_any),
    .flight_oldest_age(flight_oldest_age),
    .flight_old(flight_old),
    .flight_fresh(flight_fresh),
    .probe_hit(probe_hit),
    .probe_sample_valid(probe_sample_valid),
    .probe_sample_age(probe_sample_age),
    .wbr_si(drain_wbr_so),
    .wbr_shift(wbr_shift),
    .wbr_capture_in(wbr_capture_in),
    .wbr_capture_out(wbr_capture_out),
    .wbr_hold(wbr_hold),
    .wbr_so(wbr_so)
  );

`ifndef SYNTHESIS
  // Checks
  // The DTLB cannot be stalled, so a translated micro-op must find the merge
  // stage done with the one before it. From an unknown start the first clock
  // edge can come before the reset has acted, so the check waits until it has
  // seen the reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!cfl_valid || (u_merge.remain_q == '0 && u_merge.lines_q == '0))
        else $error("translated micro-op meets a busy merge stage");
    end
  end
`endif

endmodule
