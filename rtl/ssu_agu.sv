// Address stage of the scatter store unit
//
// We form the slot addresses and compare the virtual lines of the micro-op in
// the port registers, then hold it in the stage register until its L lines
// have write-buffer credits and the previous micro-op has had its merge
// cycles. The request decision is made a cycle ahead and registered, so
// tlb_req_valid and seq_ready both come straight from registers. After the
// request, slot data, sizes and in-line addresses pass a fixed pipeline that
// meets the DTLB answer and never stalls.
module ssu_agu
  import ssu_pkg::SLOTS, ssu_pkg::SLOT_BITS, ssu_pkg::AGE_BITS;
  import ssu_pkg::VA_BITS, ssu_pkg::VPN_BITS, ssu_pkg::CREDITS, ssu_pkg::CREDIT_RESERVE;
#(
  parameter int MATRIX_SLOTS = ssu_pkg::MATRIX_SLOTS
) (
  input  logic clk,
  input  logic core_reset,

  // Port registers
  input  logic op_valid,
  input  logic [VA_BITS-1:0] op_base,
  input  logic [SLOTS*SLOT_BITS-1:0] op_index,
  input  logic [SLOTS*SLOT_BITS-1:0] op_data,
  input  logic [SLOTS-1:0] op_mask,
  input  logic [1:0] op_width,
  input  logic [AGE_BITS-1:0] op_age,
  input  logic acc_valid,
  output logic take,
  output logic free_next,

  // DTLB request registers
  output logic request_next,
  output logic [SLOTS-1:0] request_mask_next,
  output logic [SLOTS*VPN_BITS-1:0] request_vpn_next,
  input  logic request,
  input  logic [SLOTS-1:0] request_mask,
  output logic answer_due,

  // Credits
  input  logic credit_free,
  input  logic credit_merge,
  input  logic credit_synonym,
  output logic credit_wait,

  // Newest age from the write buffer
  input  logic [AGE_BITS-1:0] newest_age,

  // Translation to conflict matrix
  output logic xlt_valid,
  output logic [AGE_BITS-1:0] xlt_age,
  output logic xlt_old,
  output logic [4:0] xlt_lines,
  output logic [SLOTS-1:0] xlt_active,
  output logic [1:0] xlt_size,
  output logic [SLOTS*6-1:0] xlt_offset,
  output logic [SLOTS*6-1:0] xlt_index,
  output logic [SLOTS*SLOT_BITS-1:0] xlt_data,

  // Micro-ops held in these stages
  output logic front_busy,
  output logic [AGE_BITS-1:0] front_oldest_age,
  output logic front_oldest_old,
  output logic front_oldest_fresh
);

  localparam int PASSES = (SLOTS + MATRIX_SLOTS - 1) / MATRIX_SLOTS;
  localparam int LOW_BITS = 12;
  localparam int KEY_BITS = 30;

  // 64 or more behind the newest age
  function automatic logic aged(input logic [AGE_BITS-1:0] age, input logic [AGE_BITS-1:0] newest);
    logic [AGE_BITS-1:0] distance;
    distance = newest - age;
    return distance >= AGE_BITS'(64);
  endfunction

  // Slot addresses
  // Under width 3 an odd slot is the high word of its pair. It adds the even
  // slot's index and sets address bit 2, and its own index is ignored. The
  // port registers only hold aligned micro-ops, so bits 2:0 of that sum are
  // zero.
  logic pair_mode;
  logic [SLOTS-1:0] active;
  logic [1:0] size;
  logic [VA_BITS-1:0] address [SLOTS];
  logic [KEY_BITS-1:0] key [SLOTS];

  assign pair_mode = op_width == 2'd3;
  assign size = pair_mode ? 2'd2 : op_width;

  for (genvar s = 0; s < SLOTS; s++) begin : g_address
    logic [SLOT_BITS-1:0] index;
    logic [VA_BITS-1:0] scaled;
    logic [VA_BITS-1:0] sum;
    logic high_word;
    logic low_carry;

    if (s % 2 == 0) begin : g_even
      assign index = op_index[s*SLOT_BITS +: SLOT_BITS];
      assign high_word = 1'b0;
    end else begin : g_odd
      assign index = pair_mode ? op_index[(s-1)*SLOT_BITS +: SLOT_BITS] : op_index[s*SLOT_BITS +: SLOT_BITS];
      assign high_word = pair_mode;
    end

    assign active[s] = pair_mode ? op_mask[s/2] : op_mask[s];
    assign scaled = VA_BITS'($signed(index)) << op_width;
    assign sum = op_base + scaled;
    assign address[s] = {sum[VA_BITS-1:3], sum[2] | high_word, sum[1:0]};

    // Line key
    // Two slots share a line when (scaled + base[5:0]) >> 6 agree, since the
    // rest of the base adds alike to both. That needs only an increment of
    // the scaled index, which is much faster than the full address add, and
    // the key fits in 30 bits because the scaled index has 35.
    assign low_carry = {1'b0, op_base[5:0]} + {1'b0, scaled[5:0]} > 7'd63;
    assign key[s] = scaled[KEY_BITS+5:6] + KEY_BITS'(low_carry);
  end

  // Distinct lines
  // A slot starts a line when no lower active slot has its key. Synonyms
  // count twice and the merge returns the credit.
  logic [SLOTS-1:0] repeated;
  logic [SLOTS-1:0] first;
  logic [4:0] lines;

  always_comb begin
    repeated = '0;
    for (int s = 1; s < SLOTS; s++) begin
      for (int r = 0; r < s; r++) begin
        if (active[r] && active[s] && key[r] == key[s])
          repeated[s] = 1'b1;
      end
    end
  end

  assign first = active & ~repeated;
  assign lines = 5'($countones(first));

  // Request fields
  for (genvar s = 0; s < SLOTS; s++) begin : g_vpn
    assign request_vpn_next[s*VPN_BITS +: VPN_BITS] = address[s][VA_BITS-1:LOW_BITS];
  end

  assign request_mask_next = active;

  // Stage register
  logic held;
  logic [4:0] held_lines;
  logic [1:0] held_size;
  logic [AGE_BITS-1:0] held_age;
  logic [SLOTS*LOW_BITS-1:0] held_low;
  logic [SLOTS*SLOT_BITS-1:0] held_data;

  assign take = op_valid && (!held || request);

  always_ff @(posedge clk) begin
    if (take) begin
      held_lines <= lines;
      held_size <= size;
      held_age <= op_age;
      held_data <= op_data;
      for (int s = 0; s < SLOTS; s++)
        held_low[s*LOW_BITS +: LOW_BITS] <= address[s][LOW_BITS-1:0];
    end
  end

  // Credits and request spacing
  // After a request the next micro-op waits max(L, passes) cycles, so the
  // matrix and merge never hold two micro-ops at once.
  logic [5:0] credits;
  logic [5:0] credits_next;
  logic [5:0] spent;
  logic [1:0] returned;
  logic [3:0] spacing;
  logic [3:0] spacing_next;
  logic [3:0] gap;
  logic held_next;
  logic fits_now;
  logic fits_held;

  assign returned = {1'b0, credit_free} + {1'b0, credit_merge} + {1'b0, credit_synonym};
  assign spent = request ? {1'b0, held_lines} : 6'd0;
  assign credits_next = credits + {4'd0, returned} - spent;

  assign gap = (held_lines > 5'(PASSES)) ? 4'(held_lines - 5'd1) : 4'(PASSES - 1);

  always_comb begin
    if (request)
      spacing_next = gap;
    else if (spacing != 4'd0)
      spacing_next = spacing - 4'd1;
    else
      spacing_next = 4'd0;
  end

  assign held_next = !core_reset && (take || (held && !request));

  // Request decision
  // A micro-op moving in goes at once when its line count fits in the
  // credits. This compare, after the line count, is the longest path of the
  // block.
  assign fits_now = credits_next >= {1'b0, lines};
  assign fits_held = credits_next >= {1'b0, held_lines};
  assign request_next = held_next && spacing_next == 4'd0 && (take ? fits_now : fits_held);
  assign free_next = !held_next || request_next;

  // The drain is asked to pick when the held micro-op waits for credits, and
  // also whenever fewer than CREDIT_RESERVE credits are free. A credit comes
  // back about five cycles after its pick, so without the reserve a high
  // threshold keeps the credits that a stream of one-line micro-ops needs.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= 1'b0;
      credits <= 6'(CREDITS);
      spacing <= 4'd0;
      credit_wait <= 1'b0;
    end else begin
      held <= held_next;
      credits <= credits_next;
      spacing <= spacing_next;
      credit_wait <= (held && spacing == 4'd0 && credits < {1'b0, held_lines}) || credits_next < 6'(CREDIT_RESERVE);
    end
  end

  // Carried pipeline
  // Two stages cover the DTLB round trip. The last one holds its slot fields
  // until the next micro-op arrives, like the answer registers.
  logic wait1_valid;
  logic [4:0] wait1_lines;
  logic [SLOTS-1:0] wait1_active;
  logic [1:0] wait1_size;
  logic [AGE_BITS-1:0] wait1_age;
  logic [SLOTS*LOW_BITS-1:0] wait1_low;
  logic [SLOTS*SLOT_BITS-1:0] wait1_data;
  logic wait2_valid;
  logic [4:0] wait2_lines;
  logic [SLOTS-1:0] wait2_active;
  logic [1:0] wait2_size;
  logic [AGE_BITS-1:0] wait2_age;
  logic [SLOTS*LOW_BITS-1:0] wait2_low;
  logic [SLOTS*SLOT_BITS-1:0] wait2_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait1_valid <= 1'b0;
      wait2_valid <= 1'b0;
      xlt_valid <= 1'b0;
    end else begin
      wait1_valid <= request;
      wait2_valid <= wait1_valid;
      xlt_valid <= wait2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      wait1_lines <= held_lines;
      wait1_active <= request_mask;
      wait1_size <= held_size;
      wait1_age <= held_age;
      wait1_low <= held_low;
      wait1_data <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (wait1_valid) begin
      wait2_lines <= wait1_lines;
      wait2_active <= wait1_active;
      wait2_size <= wait1_size;
      wait2_age <= wait1_age;
      wait2_low <= wait1_low;
      wait2_data <= wait1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (wait2_valid) begin
      xlt_lines <= wait2_lines;
      xlt_active <= wait2_active;
      xlt_size <= wait2_size;
      xlt_age <= wait2_age;
      xlt_data <= wait2_data;
      for (int s = 0; s < SLOTS; s++) begin
        xlt_offset[s*6 +: 6] <= wait2_low[s*LOW_BITS +: 6];
        xlt_index[s*6 +: 6] <= wait2_low[s*LOW_BITS+6 +: 6];
      end
    end
  end

  assign answer_due = wait2_valid;

  // Old flags
  // Each stage carries a sticky old bit, set like an entry's. A stage's flag
  // holds the aging of the cycles before this one, and the next stage loads
  // it together with this cycle's check. A micro-op that arrived at the last
  // edge is skipped, because its age is not yet in newest_age and could be
  // ahead of it.
  logic op_old;
  logic held_old;
  logic wait1_old;
  logic wait2_old;
  logic op_old_next;
  logic held_old_next;
  logic wait1_old_next;
  logic wait2_old_next;

  assign op_old_next = op_old || (!acc_valid && aged(op_age, newest_age));
  assign held_old_next = held_old || aged(held_age, newest_age);
  assign wait1_old_next = wait1_old || aged(wait1_age, newest_age);
  assign wait2_old_next = wait2_old || aged(wait2_age, newest_age);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      op_old <= 1'b0;
      held_old <= 1'b0;
      wait1_old <= 1'b0;
      wait2_old <= 1'b0;
      xlt_old <= 1'b0;
    end else begin
      op_old <= op_valid && !take && op_old_next;
      held_old <= take ? op_old_next : held_old_next;
      if (request) begin
        wait1_old <= held_old_next;
      end
      if (wait1_valid) begin
        wait2_old <= wait1_old_next;
      end
      if (wait2_valid) begin
        xlt_old <= wait2_old_next;
      end
    end
  end

  // In flight
  // Stages are in age order, so the oldest is the one furthest down.
  assign front_busy = op_valid || held || wait1_valid || wait2_valid || xlt_valid;

  always_comb begin
    if (xlt_valid) begin
      front_oldest_age = xlt_age;
      front_oldest_old = xlt_old;
    end else if (wait2_valid) begin
      front_oldest_age = wait2_age;
      front_oldest_old = wait2_old;
    end else if (wait1_valid) begin
      front_oldest_age = wait1_age;
      front_oldest_old = wait1_old;
    end else if (held) begin
      front_oldest_age = held_age;
      front_oldest_old = held_old;
    end else begin
      front_oldest_age = op_age;
      front_oldest_old = op_old;
    end
  end

  assign front_oldest_fresh = acc_valid && !(xlt_valid || wait2_valid || wait1_valid || held);

`ifndef SYNTHESIS
  // Checks
  // An answer must never arrive while the matrix and merge still need the
  // previous micro-op's slot fields. From an unknown start the first clock
  // edge can come before the reset has acted, so the checks wait until they
  // have seen the reset.
  logic [3:0] xlt_left;
  logic [3:0] xlt_needed;
  logic       checks_armed = 1'b0;

  assign xlt_needed = xlt_valid ? ((xlt_lines > 5'(PASSES)) ? 4'(xlt_lines - 5'd1) : 4'(PASSES - 1)) : xlt_left;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      xlt_left <= 4'd0;
      checks_armed <= 1'b1;
    end else begin
      xlt_left <= (xlt_needed != 4'd0) ? xlt_needed - 4'd1 : 4'd0;
    end
    if (!core_reset && checks_armed) begin
      assert (!wait2_valid || xlt_needed == 4'd0)
        else $error("DTLB answer meets a micro-op still in the matrix or merge");
      assert (credits <= 6'(CREDITS))
        else $error("more write-buffer credits returned than taken");
      assert (!request || credits >= {1'b0, held_lines})
        else $error("request sent without its credits");
    end
  end
`endif

endmodule
