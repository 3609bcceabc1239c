// The ring node holds the 40-bit ring register and the node configuration on
// ring_clk, and the core's copy of the configuration and the error counters
// on clk. Three four-phase handshakes cross between them: the ring sends each
// configuration down, the core asks for one after its reset, and the ring
// pulls a snapshot of the counters. In each one the responder only follows
// the request through its synchronizer and holds no reset, and the data is
// held still for the whole time that the other side may sample it.
module ssu_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_shift,
  input  logic       ring_capture,
  input  logic       ring_update,
  input  logic       ring_si,
  output logic       ring_so,
  input  logic       clk,
  input  logic       core_reset,
  input  logic       err_drop_inc,
  input  logic [5:0] err_old_count,
  output logic [5:0] cfg_threshold,
  output logic       cfg_ordered,
  output logic       cfg_valid
);

  localparam logic [5:0] THRESHOLD_RESET = 6'd16;
  localparam logic [5:0] THRESHOLD_MAX = 6'd32;

  // Ring reset
  logic ring_run;
  logic ring_reset;

  ssu_sync u_sync_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(1'b1),
    .q(ring_run)
  );

  assign ring_reset = !ring_run;

  // Crossings
  logic down_req;
  logic down_req_sync;
  logic down_ack;
  logic down_ack_sync;
  logic fetch_req;
  logic fetch_req_sync;
  logic fetch_ack;
  logic fetch_ack_sync;
  logic snapshot_req;
  logic snapshot_req_sync;
  logic snapshot_ack;
  logic snapshot_ack_sync;

  ssu_sync u_sync_down_req (
    .clk(clk),
    .rst_n(1'b1),
    .d(down_req),
    .q(down_req_sync)
  );

  ssu_sync u_sync_down_ack (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(down_ack),
    .q(down_ack_sync)
  );

  ssu_sync u_sync_fetch_req (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(fetch_req),
    .q(fetch_req_sync)
  );

  ssu_sync u_sync_fetch_ack (
    .clk(clk),
    .rst_n(1'b1),
    .d(fetch_ack),
    .q(fetch_ack_sync)
  );

  ssu_sync u_sync_snapshot_req (
    .clk(clk),
    .rst_n(1'b1),
    .d(snapshot_req),
    .q(snapshot_req_sync)
  );

  ssu_sync u_sync_snapshot_ack (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(snapshot_ack),
    .q(snapshot_ack_sync)
  );

  // Ring register
  logic [39:0] ring_reg;
  logic [5:0]  node_threshold;
  logic        node_ordered;
  logic [15:0] copy_dropped;
  logic [15:0] copy_old;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_reg <= {16'd0, 16'd0, 1'b0, 1'b1, THRESHOLD_RESET};
    end else if (ring_shift) begin
      ring_reg <= {ring_si, ring_reg[39:1]};
    end else if (ring_capture) begin
      ring_reg <= {copy_old, copy_dropped, 1'b0, node_ordered, node_threshold};
    end
  end

  assign ring_so = ring_reg[0];

  // Node configuration
  logic pending;
  logic pending_clear;
  logic down_start;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      node_threshold <= THRESHOLD_RESET;
      node_ordered <= 1'b1;
    end else if (ring_update) begin
      node_threshold <= ring_reg[5:0];
      node_ordered <= ring_reg[6];
    end
  end

  // Down handshake, ring side
  // A ring reset leaves pending set, so the defaults go down as one update
  // once the reset is over. An update during a transfer waits in pending and
  // goes down after it, with every clear it collected. A fetch seen in the
  // cycle a transfer starts needs no second one, since that transfer already
  // carries the node's current values.
  logic [5:0] down_threshold;
  logic       down_ordered;
  logic       down_clear;

  assign down_start = pending && !down_req && !down_ack_sync && !ring_update;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b1;
      pending_clear <= 1'b0;
    end else if (ring_update) begin
      pending <= 1'b1;
      pending_clear <= pending_clear || ring_reg[7];
    end else if (down_start) begin
      pending <= 1'b0;
      pending_clear <= 1'b0;
    end else if (fetch_req_sync && !fetch_ack) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      down_req <= 1'b0;
    end else if (down_start) begin
      down_req <= 1'b1;
    end else if (down_ack_sync) begin
      down_req <= 1'b0;
    end
  end

  // The send register has no reset. A ring reset drops down_req while the
  // core may still be sampling these through its synchronizer.
  always_ff @(posedge ring_clk) begin
    if (down_start) begin
      down_threshold <= node_threshold;
      down_ordered <= node_ordered;
      down_clear <= pending_clear;
    end
  end

  // Fetch handshake, ring side
  always_ff @(posedge ring_clk) begin
    fetch_ack <= fetch_req_sync;
  end

  // Snapshot handshake, ring side
  // The snapshot stops during a ring reset and the copy is cleared, so a
  // capture in the first few cycles after the reset reads zero counts.
  logic [15:0] snapshot_dropped;
  logic [15:0] snapshot_old;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_req <= 1'b0;
    end else begin
      snapshot_req <= !snapshot_ack_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      copy_dropped <= '0;
      copy_old <= '0;
    end else if (snapshot_req && snapshot_ack_sync) begin
      copy_dropped <= snapshot_dropped;
      copy_old <= snapshot_old;
    end
  end

  // Down handshake, core side
  // The acknowledge has no core reset, so a handshake under way always
  // finishes. An update that arrives during the reset is acknowledged but
  // not applied, and the fetch after the reset brings the configuration.
  logic apply;

  always_ff @(posedge clk) begin
    down_ack <= down_req_sync;
  end

  assign apply = down_req_sync && !down_ack && !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_threshold <= THRESHOLD_RESET;
      cfg_ordered <= 1'b1;
      cfg_valid <= 1'b0;
    end else if (apply) begin
      cfg_threshold <= (down_threshold > THRESHOLD_MAX) ? THRESHOLD_MAX : down_threshold;
      cfg_ordered <= down_ordered;
      cfg_valid <= 1'b1;
    end
  end

  // Fetch handshake, core side
  logic fetch_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_req <= 1'b0;
      fetch_done <= 1'b0;
    end else if (fetch_req && fetch_ack_sync) begin
      fetch_req <= 1'b0;
      fetch_done <= 1'b1;
    end else if (!fetch_req && !fetch_done && !fetch_ack_sync) begin
      fetch_req <= 1'b1;
    end
  end

  // Error counters
  logic [15:0] err_dropped;
  logic [15:0] err_old;
  logic        clear_counters;

  assign clear_counters = core_reset || (apply && down_clear);

  always_ff @(posedge clk) begin
    if (clear_counters) begin
      err_dropped <= 16'd0;
    end else if (err_drop_inc && (err_dropped != 16'hffff)) begin
      err_dropped <= err_dropped + 16'd1;
    end
  end

  // Entries that turn old at one edge arrive as one count a cycle later, so a
  // clear applied at that later edge takes them too.
  logic [16:0] err_old_sum;

  assign err_old_sum = {1'b0, err_old} + {11'd0, err_old_count};

  always_ff @(posedge clk) begin
    if (clear_counters) begin
      err_old <= 16'd0;
    end else begin
      err_old <= err_old_sum[16] ? 16'hffff : err_old_sum[15:0];
    end
  end

  // Snapshot handshake, core side
  // The snapshot is taken as the request is seen and then held while the
  // acknowledge is high, so the ring never samples it while it changes.
  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_req_sync;
  end

  always_ff @(posedge clk) begin
    if (snapshot_req_sync && !snapshot_ack) begin
      snapshot_dropped <= err_dropped;
      snapshot_old <= err_old;
    end
  end

endmodule
