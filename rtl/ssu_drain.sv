// Drain of the write buffer to the L1 store port, in FIFO order. The oldest
// unpicked entry is picked when the threshold or an urgent condition allows,
// read from the macros a cycle later, and its line then moves through the
// macro outputs, a line buffer and the l1_ port registers. The l1_ready pin
// enables those registers in the same cycle, and a read starts only while the
// macro outputs or the line buffer are free, so a line is never lost or
// repeated.
module ssu_drain (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          port_enable,
  input  logic [5:0]    cfg_threshold,
  input  logic          credit_wait,
  output logic          credit_free,

  input  logic [4:0]    pick_entry,
  input  logic [37:0]   pick_line,
  input  logic [7:0]    pick_granule,
  input  logic [5:0]    unpicked_count,
  input  logic          any_urgent,
  input  logic          any_old,
  input  logic          buffer_write,
  input  logic [597:0]  read_data,
  output logic          pick,
  output logic          free,
  output logic [12:0]   read_enable,
  output logic [4:0]    read_entry,

  output logic          l1_valid,
  output logic [37:0]   l1_line,
  output logic [511:0]  l1_data,
  output logic [63:0]   l1_mask,
  input  logic          l1_ready,

  input  logic          wbr_si,
  input  logic          wbr_shift,
  input  logic          wbr_capture_in,
  input  logic          wbr_capture_out,
  input  logic          wbr_hold,
  output logic          wbr_so
);

  logic        read_pending;
  logic [37:0] read_line;
  logic [7:0]  read_granule;
  logic [12:0] read_macros;
  logic        read_start;

  logic        macro_valid;
  logic [37:0] macro_line;
  logic [7:0]  macro_granule;
  logic [63:0] macro_mask;
  logic [511:0] macro_bytes;
  logic        macro_moves;

  logic        buffer_valid;
  logic [37:0] buffer_line;
  logic [511:0] buffer_data;
  logic [63:0] buffer_mask;
  logic        buffer_load;

  logic        port_valid;
  logic        ready_cell;
  logic        ready;
  logic        accept;
  logic        port_load;

  // Idle flush
  logic [6:0] idle_cycles;
  logic       idle_long;
  logic       idle_flush;
  logic       buffer_empty;

  // The flush lasts until the last picked line has left, so a store that
  // arrives while it runs is flushed too.
  assign buffer_empty = unpicked_count == 6'd0 && !read_pending && !macro_valid && !buffer_valid && !port_valid;

  always_ff @(posedge clk) begin
    if (core_reset || buffer_write) begin
      idle_cycles <= '0;
    end else if (!idle_cycles[6]) begin
      idle_cycles <= idle_cycles + 7'd1;
    end
  end

  // The count stops at 64, and the flush starts from 16.
  assign idle_long = idle_cycles[6] || idle_cycles[5] || idle_cycles[4];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_flush <= 1'b0;
    end else begin
      idle_flush <= (idle_flush || idle_long) && !buffer_empty;
    end
  end

  // Pick
  logic threshold_met;
  logic drain_allowed;
  logic [12:0] pick_macros;

  // Thresholds above 32 act as 32, and a count of 32 is the only one with bit 5 set.
  assign threshold_met = unpicked_count >= cfg_threshold || unpicked_count[5];
  assign drain_allowed = threshold_met || credit_wait || any_urgent || any_old || idle_long || idle_flush;
  assign read_start = read_pending && (!macro_valid || !buffer_valid);
  assign pick = drain_allowed && unpicked_count != 6'd0 && (!read_pending || read_start);

  always_comb begin
    pick_macros = '0;
    for (int b = 0; b < 64; b++) begin
      pick_macros[b / 5] = pick_macros[b / 5] || pick_granule[b / 8];
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else if (pick) begin
      read_pending <= 1'b1;
    end else if (read_start) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_entry <= pick_entry;
      read_line <= pick_line;
      read_granule <= pick_granule;
      read_macros <= pick_macros;
    end
  end

  assign read_enable = read_start ? read_macros : 13'd0;

  // Macro outputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      macro_valid <= 1'b0;
    end else if (read_start) begin
      macro_valid <= 1'b1;
    end else if (macro_moves) begin
      macro_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      macro_line <= read_line;
      macro_granule <= read_granule;
    end
  end

  // Valid bits outside the entry's granules are stale, and macros without a
  // granule to read were not read at all, so both are masked off here.
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      macro_mask[b] = read_data[46*(b/5) + 40 + b%5] && macro_granule[b / 8];
      macro_bytes[8*b +: 8] = read_data[46*(b/5) + 8*(b%5) +: 8] & {8{macro_mask[b]}};
    end
  end

  // Output handshake
  assign ready = wbr_hold ? ready_cell : l1_ready;
  assign accept = port_valid && ready && port_enable;
  assign port_load = !port_valid || accept;
  assign macro_moves = macro_valid && (port_load || !buffer_valid);
  assign buffer_load = macro_valid && (port_load || !buffer_valid);
  assign free = accept;

  // Line buffer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_valid <= 1'b0;
    end else if (port_load) begin
      buffer_valid <= buffer_valid && macro_valid;
    end else begin
      buffer_valid <= buffer_valid || macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_line <= macro_line;
      buffer_data <= macro_bytes;
      buffer_mask <= macro_mask;
    end
  end

  // Port registers
  logic         port_valid_next;
  logic [37:0]  port_line_next;
  logic [511:0] port_data_next;
  logic [63:0]  port_mask_next;

  always_comb begin
    port_valid_next = port_valid;
    port_line_next = l1_line;
    port_data_next = l1_data;
    port_mask_next = l1_mask;
    if (port_load) begin
      port_valid_next = buffer_valid || macro_valid;
      port_line_next = buffer_valid ? buffer_line : macro_line;
      port_data_next = buffer_valid ? buffer_data : macro_bytes;
      port_mask_next = buffer_valid ? buffer_mask : macro_mask;
    end
  end

  // Boundary cells, l1_valid nearest the serial input
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      port_valid <= wbr_si;
      l1_line <= {port_valid, l1_line[37:1]};
      l1_data <= {l1_line[0], l1_data[511:1]};
      l1_mask <= {l1_data[0], l1_mask[63:1]};
    end else if (wbr_capture_out) begin
      port_valid <= port_valid_next;
      l1_line <= port_line_next;
      l1_data <= port_data_next;
      l1_mask <= port_mask_next;
    end else if (!wbr_hold) begin
      port_valid <= port_valid_next && !core_reset;
      l1_line <= port_line_next;
      l1_data <= port_data_next;
      l1_mask <= port_mask_next;
    end
  end

  // The core reads the ready cell only under a serial boundary instruction.
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      ready_cell <= l1_mask[0];
    end else if (wbr_capture_in || !wbr_hold) begin
      ready_cell <= l1_ready;
    end
  end

  assign wbr_so = ready_cell;
  assign l1_valid = port_valid && port_enable;

  // Credit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_free <= 1'b0;
    end else begin
      credit_free <= accept;
    end
  end

endmodule
