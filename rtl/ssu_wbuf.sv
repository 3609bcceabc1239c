// Write buffer of 32 line entries. Tags, ages, granule bits and state sit in
// flops, and the line data with its byte-valid bits sits in 13 register file
// macros, macro k holding byte lanes 5k to 5k+4. A merged line joins the newest
// entry of its line when the ordering mode allows it and the drain has not
// picked that entry, otherwise it takes the tail entry, so entries are filled
// and drained in FIFO order. The macros are written one cycle later from the
// write stage registers.
module ssu_wbuf (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic          cfg_ordered,

  input  logic          mrg_valid,
  input  logic [37:0]   mrg_line,
  input  logic [511:0]  mrg_data,
  input  logic [63:0]   mrg_bytes,
  input  logic [7:0]    mrg_age,
  input  logic          mrg_old,
  input  logic          acc_valid,
  input  logic [7:0]    acc_age,
  output logic          credit_merge,
  output logic [5:0]    err_old_count,
  output logic [7:0]    newest_age,

  input  logic [1:0]    probe_sample_valid,
  input  logic [15:0]   probe_sample_age,
  input  logic [31:0]   probe_hit,
  output logic [31:0]   entry_valid,
  output logic [31:0]   entry_old,
  output logic [1215:0] entry_line,
  output logic [255:0]  entry_age,
  output logic [31:0]   entry_far,
  output logic [255:0]  entry_granule,

  input  logic          pick,
  input  logic          free,
  input  logic [12:0]   read_enable,
  input  logic [4:0]    read_entry,
  output logic [4:0]    pick_entry,
  output logic [37:0]   pick_line,
  output logic [7:0]    pick_granule,
  output logic [5:0]    unpicked_count,
  output logic          any_urgent,
  output logic          any_old,
  output logic          buffer_write,
  output logic [597:0]  read_data,

  input  logic          bist_sel,
  input  logic          bist_wr_en,
  input  logic [4:0]    bist_wr_addr,
  input  logic [45:0]   bist_wr_data,
  input  logic [45:0]   bist_wr_mask,
  input  logic          bist_rd_en,
  input  logic [4:0]    bist_rd_addr,
  output logic [597:0]  bist_rd_data
);

  // a is newer than b
  function automatic logic newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance != 8'd0 && !distance[7];
  endfunction

  // Entry state
  logic [31:0]       valid;
  logic [31:0]       picked;
  logic [31:0]       newest;
  logic [31:0]       urgent;
  logic [31:0]       old;
  logic [31:0][37:0] tag;
  logic [31:0][7:0]  age;
  logic [31:0][7:0]  granule;

  logic [4:0] tail;
  logic [4:0] last;
  logic [4:0] head;

  // Merge or allocate
  logic [7:0]  touched;
  logic [31:0] line_match;
  logic [31:0] merge_target;
  logic        merge;
  logic        allocate;
  logic [4:0]  merge_entry;
  logic [7:0]  merge_granule;
  logic [7:0]  first_write;
  logic [63:0] valid_write;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      touched[g] = |mrg_bytes[8*g +: 8];
    end
  end

  // A line never merges into an entry that the drain picks in this cycle, so
  // the entry's read a cycle later sees every byte it will send.
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      line_match[e] = valid[e] && tag[e] == mrg_line;
      merge_target[e] = mrg_valid && line_match[e] && newest[e] && !picked[e]
                        && !(pick && pick_entry == 5'(e))
                        && (!cfg_ordered || last == 5'(e));
    end
  end

  assign merge = |merge_target;
  assign allocate = mrg_valid && !merge;

  always_comb begin
    merge_entry = '0;
    merge_granule = '0;
    for (int e = 0; e < 32; e++) begin
      if (merge_target[e]) begin
        merge_entry = merge_entry | 5'(e);
        merge_granule = merge_granule | granule[e];
      end
    end
  end

  // The first write to a granule rewrites all eight of its valid bits, which
  // clears whatever the entry's previous line left there.
  assign first_write = touched & ~merge_granule;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      valid_write[b] = mrg_bytes[b] || first_write[b / 8];
    end
  end

  // Newest age seen
  // Accepted and probe ages count from the cycle after acc_valid and the
  // probe compare. Everything compared against newest_age then starts at a
  // register.
  logic       newest_known;
  logic [7:0] newest_age_next;
  logic       newest_known_next;

  always_comb begin
    newest_age_next = newest_age;
    newest_known_next = newest_known;
    if (acc_valid && (!newest_known_next || newer(acc_age, newest_age_next))) begin
      newest_age_next = acc_age;
      newest_known_next = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      if (probe_sample_valid[p] && (!newest_known_next || newer(probe_sample_age[8*p +: 8], newest_age_next))) begin
        newest_age_next = probe_sample_age[8*p +: 8];
        newest_known_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      newest_known <= 1'b0;
      newest_age <= '0;
    end else begin
      newest_known <= newest_known_next;
      newest_age <= newest_age_next;
    end
  end

  // Entries 64 or more behind
  // A valid entry was accepted at least two cycles ago, so its age is
  // already part of newest_age.
  logic [31:0][7:0] distance;
  logic [31:0]      aged;
  logic [7:0]       line_distance;
  logic             line_old;
  logic [5:0]       aged_count;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      distance[e] = newest_age - age[e];
      aged[e] = valid[e] && distance[e] >= 8'd64;
      entry_far[e] = distance[e][7];
    end
  end

  assign line_distance = newest_age - mrg_age;
  assign line_old = mrg_old || line_distance >= 8'd64;

  always_comb begin
    aged_count = 6'(allocate && line_old);
    for (int e = 0; e < 32; e++) begin
      aged_count = aged_count + 6'(aged[e] && !old[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      err_old_count <= '0;
    end else begin
      err_old_count <= aged_count;
    end
  end

  // Entry flags and pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
      picked <= '0;
      newest <= '0;
      urgent <= '0;
      old <= '0;
      tail <= '0;
      last <= '0;
      head <= '0;
      pick_entry <= '0;
      unpicked_count <= '0;
      credit_merge <= 1'b0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (allocate && tail == 5'(e)) begin
          valid[e] <= 1'b1;
          picked[e] <= 1'b0;
          newest[e] <= 1'b1;
          urgent[e] <= 1'b0;
          old[e] <= line_old;
        end else begin
          if (free && head == 5'(e)) begin
            valid[e] <= 1'b0;
          end
          if (pick && pick_entry == 5'(e)) begin
            picked[e] <= 1'b1;
          end
          if (allocate && line_match[e]) begin
            newest[e] <= 1'b0;
          end
          urgent[e] <= urgent[e] || probe_hit[e];
          old[e] <= old[e] || aged[e];
        end
      end

      if (allocate) begin
        tail <= tail + 5'd1;
        last <= tail;
      end
      if (free) begin
        head <= head + 5'd1;
      end
      if (pick) begin
        pick_entry <= pick_entry + 5'd1;
      end
      unpicked_count <= unpicked_count + 6'(allocate) - 6'(pick);
      credit_merge <= merge;
    end
  end

  // Tags, ages and granules
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (allocate && tail == 5'(e)) begin
        tag[e] <= mrg_line;
        age[e] <= mrg_age;
        granule[e] <= touched;
      end else if (merge_target[e]) begin
        granule[e] <= granule[e] | touched;
      end
    end
  end

  // Write stage
  logic [4:0]   write_entry;
  logic [511:0] write_data;
  logic [63:0]  write_bytes;
  logic [63:0]  write_valid;

  always_ff @(posedge clk) begin
    if (core_reset || !mrg_valid) begin
      write_valid <= '0;
    end else begin
      write_valid <= valid_write;
    end
  end

  always_ff @(posedge clk) begin
    if (mrg_valid) begin
      write_entry <= merge ? merge_entry : tail;
      write_data <= mrg_data;
      write_bytes <= mrg_bytes;
    end
  end

  // Macros
  for (genvar k = 0; k < 13; k++) begin : g_macro
    localparam int LANES = (k == 12) ? 4 : 5;

    logic [45:0] wr_data;
    logic [45:0] wr_mask;
    logic        wr_en;

    always_comb begin
      wr_data = '0;
      wr_mask = '0;
      for (int i = 0; i < LANES; i++) begin
        wr_data[8*i +: 8] = write_data[8*(5*k+i) +: 8];
        wr_mask[8*i +: 8] = {8{write_bytes[5*k+i]}};
        wr_data[40+i] = write_bytes[5*k+i];
        wr_mask[40+i] = write_valid[5*k+i];
      end
    end

    // Valid bits cleared by a first granule write open the clock too, even
    // when the macro has no byte of the line.
    assign wr_en = |wr_mask[44:40];

    ssu_sram_32x46 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .wr_en(wr_en),
      .wr_addr(write_entry),
      .wr_data(wr_data),
      .wr_mask(wr_mask),
      .rd_en(read_enable[k]),
      .rd_addr(read_entry),
      .rd_data(read_data[46*k +: 46]),
      .bist_sel(bist_sel),
      .bist_wr_en(bist_wr_en),
      .bist_wr_addr(bist_wr_addr),
      .bist_wr_data(bist_wr_data),
      .bist_wr_mask(bist_wr_mask),
      .bist_rd_en(bist_rd_en),
      .bist_rd_addr(bist_rd_addr)
    );
  end

  // Views for the drain and the probes
  assign entry_valid = valid;
  assign entry_old = old;
  assign entry_line = tag;
  assign entry_age = age;
  assign entry_granule = granule;
  assign pick_line = tag[pick_entry];
  assign pick_granule = granule[pick_entry];
  assign any_urgent = |(urgent & valid & ~picked);
  assign any_old = |(old & valid & ~picked);
  assign buffer_write = mrg_valid;
  assign bist_rd_data = read_data;

endmodule
