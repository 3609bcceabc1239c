// Merge stage, C6 onwards. Each cycle it takes the line of the lowest active
// slot not yet offered, gathers the live bytes of every slot on that line
// through a 16-source byte crossbar and registers the 64-byte line with its
// byte mask. Lines go out in the order of their first element, one a cycle,
// and then each counted line that was not needed (a synonym) returns its
// credit, one a cycle. The next micro-op arrives once the previous one has
// had its counted cycles, so the stage needs no cycle counter.
module ssu_merge
  import ssu_pkg::SLOTS, ssu_pkg::SLOT_BITS, ssu_pkg::AGE_BITS, ssu_pkg::LINE_BITS, ssu_pkg::LINE_BYTES;
#(
  parameter int MATRIX_SLOTS = ssu_pkg::MATRIX_SLOTS
) (
  input  logic                                 clk,
  input  logic                                 core_reset,

  input  logic                                 xlt_valid,
  input  logic [AGE_BITS-1:0]                  xlt_age,
  input  logic                                 xlt_old,
  input  logic [AGE_BITS-1:0]                  newest_age,

  input  logic                                 cfl_valid,
  input  logic [AGE_BITS-1:0]                  cfl_age,
  input  logic [4:0]                           cfl_lines,
  input  logic [SLOTS-1:0]                     cfl_active,
  input  logic [SLOTS-1:0][LINE_BITS-1:0]      cfl_line,
  input  logic [SLOTS-1:0][3:0]                cfl_word,
  input  logic [SLOTS-1:0][3:0]                cfl_live,
  input  logic [SLOTS-1:0][SLOT_BITS-1:0]      cfl_data,
  input  logic [SLOTS*(SLOTS-1)/2-1:0]         cfl_same,
  input  logic                                 cfl_hold,
  input  logic [AGE_BITS-1:0]                  cfl_hold_age,

  output logic                                 mrg_valid,
  output logic [LINE_BITS-1:0]                 mrg_line,
  output logic [LINE_BYTES*8-1:0]              mrg_data,
  output logic [LINE_BYTES-1:0]                mrg_bytes,
  output logic [AGE_BITS-1:0]                  mrg_age,
  output logic                                 mrg_old,
  output logic                                 credit_synonym,
  output logic                                 merge_flight,
  output logic [AGE_BITS-1:0]                  merge_flight_age,
  output logic                                 merge_flight_old
);

  localparam int PASSES = (SLOTS + MATRIX_SLOTS - 1) / MATRIX_SLOTS;

  function automatic logic aged(input logic [AGE_BITS-1:0] age, input logic [AGE_BITS-1:0] newest);
    logic [AGE_BITS-1:0] distance;
    distance = newest - age;
    return distance >= AGE_BITS'(64);
  endfunction

  function automatic int pair_index(int low, int high);
    return low * (SLOTS - 1) - low * (low - 1) / 2 + high - low - 1;
  endfunction

  // Slots and counted lines still to go
  // Slot 0 always leads the first cycle, so it never remains after it.
  logic [SLOTS-1:1] remain_q;
  logic [4:0]       lines_q;
  logic [SLOTS-1:0] remain;
  logic [4:0]       lines_left;

  assign remain = cfl_valid ? cfl_active : {remain_q, 1'b0};
  assign lines_left = cfl_valid ? cfl_lines : lines_q;

  // Leading slot
  logic [SLOTS-1:0] below;
  logic [SLOTS-1:0] first;

  assign below[0] = 1'b0;

  for (genvar s = 1; s < SLOTS; s++) begin : g_below
    assign below[s] = |remain[s-1:0];
  end

  assign first = remain & ~below;

  // Slots on the leading line
  logic [SLOTS-1:0] group;

  always_comb begin
    for (int high = 0; high < SLOTS; high++) begin
      logic joins;
      joins = first[high];
      for (int low = 0; low < high; low++) begin
        joins = joins | (first[low] & cfl_same[pair_index(low, high)]);
      end
      group[high] = remain[high] & joins;
    end
  end

  logic offer;
  logic synonym;

  assign offer = |remain;
  assign synonym = !offer && lines_left != 5'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      remain_q <= '0;
      lines_q <= '0;
    end else begin
      remain_q <= remain[SLOTS-1:1] & ~group[SLOTS-1:1];
      lines_q <= lines_left - 5'(lines_left != 5'd0);
    end
  end

  // Byte crossbar
  // After the kill at most one slot of a line owns each byte, so the
  // sources are ORed without priority.
  logic [LINE_BYTES-1:0][SLOTS-1:0] pick;
  logic [LINE_BYTES-1:0]            bytes_next;
  logic [LINE_BYTES*8-1:0]          data_next;
  logic [LINE_BITS-1:0]             line_next;

  for (genvar b = 0; b < LINE_BYTES; b++) begin : g_byte
    for (genvar s = 0; s < SLOTS; s++) begin : g_source
      assign pick[b][s] = group[s] & cfl_word[s] == 4'(b / 4) & cfl_live[s][b % 4];
    end

    assign bytes_next[b] = |pick[b];

    always_comb begin
      data_next[8*b +: 8] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        data_next[8*b +: 8] = data_next[8*b +: 8] | ({8{pick[b][s]}} & cfl_data[s][8*(b % 4) +: 8]);
      end
    end
  end

  always_comb begin
    line_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      line_next = line_next | ({LINE_BITS{first[s]}} & cfl_line[s]);
    end
  end

  // Merged line
  // Data, mask and line load every cycle. They fall to zero when nothing
  // is offered, so an idle stage does not toggle them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mrg_valid <= 1'b0;
      credit_synonym <= 1'b0;
    end else begin
      mrg_valid <= offer;
      credit_synonym <= synonym;
    end
  end

  always_ff @(posedge clk) begin
    mrg_line <= line_next;
    mrg_data <= data_next;
    mrg_bytes <= bytes_next;
    mrg_age <= cfl_age;
  end

  // Old flags
  // The conflict stage carries no flag, so these registers follow its timing.
  // The held copy loads with a translated micro-op and the working copy with
  // the last pass, and the working copy keeps aging for all its cycles.
  logic xlt_old_next;
  logic hold_old;
  logic hold_old_next;
  logic cfl_old;
  logic cfl_old_next;

  assign xlt_old_next = xlt_old || aged(xlt_age, newest_age);
  assign hold_old_next = hold_old || aged(cfl_hold_age, newest_age);
  assign cfl_old_next = cfl_old || aged(cfl_age, newest_age);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_old <= 1'b0;
      cfl_old <= 1'b0;
      mrg_old <= 1'b0;
    end else begin
      if (PASSES > 1 && xlt_valid) begin
        hold_old <= xlt_old_next;
      end
      if (PASSES == 1 && xlt_valid) begin
        cfl_old <= xlt_old_next;
      end else if (PASSES > 1 && cfl_hold) begin
        cfl_old <= hold_old_next;
      end else begin
        cfl_old <= cfl_old_next;
      end
      mrg_old <= cfl_old_next;
    end
  end

  // In flight
  // A micro-op counts from the cycle after translation until its last line
  // sits in the mrg_ registers. The one in the merged line is always the
  // oldest here.
  assign merge_flight = mrg_valid | cfl_valid | cfl_hold;

  always_comb begin
    if (mrg_valid) begin
      merge_flight_age = mrg_age;
      merge_flight_old = mrg_old;
    end else if (cfl_valid) begin
      merge_flight_age = cfl_age;
      merge_flight_old = cfl_old;
    end else begin
      merge_flight_age = cfl_hold_age;
      merge_flight_old = hold_old;
    end
  end

endmodule
