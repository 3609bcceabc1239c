// Conflict matrix, stage C5. Every pair of slots is compared on its physical
// line (PPN and address bits 11:6) and on its 4-byte word, and a slot loses
// each byte that a higher active slot on the same line also writes, so the
// last element wins. Live lanes, the same-line matrix and lane-aligned data
// are registered at the end of the stage and held there as the merge stage's
// working copy. Below 16 slots a cycle the comparators serve two passes, and
// the second pass reads a held copy because the translation registers only
// hold for one cycle.
module ssu_conflict
  import ssu_pkg::SLOTS, ssu_pkg::SLOT_BITS, ssu_pkg::AGE_BITS, ssu_pkg::PPN_BITS, ssu_pkg::LINE_BITS;
#(
  parameter int MATRIX_SLOTS = ssu_pkg::MATRIX_SLOTS
) (
  input  logic                                 clk,
  input  logic                                 core_reset,

  input  logic                                 xlt_valid,
  input  logic [AGE_BITS-1:0]                  xlt_age,
  input  logic [4:0]                           xlt_lines,
  input  logic [SLOTS-1:0]                     xlt_active,
  input  logic [1:0]                           xlt_size,
  input  logic [SLOTS*6-1:0]                   xlt_offset,
  input  logic [SLOTS*6-1:0]                   xlt_index,
  input  logic [SLOTS*PPN_BITS-1:0]            xlt_ppn,
  input  logic [SLOTS*SLOT_BITS-1:0]           xlt_data,

  output logic                                 cfl_valid,
  output logic [AGE_BITS-1:0]                  cfl_age,
  output logic [4:0]                           cfl_lines,
  output logic [SLOTS-1:0]                     cfl_active,
  output logic [SLOTS-1:0][LINE_BITS-1:0]      cfl_line,
  output logic [SLOTS-1:0][3:0]                cfl_word,
  output logic [SLOTS-1:0][3:0]                cfl_live,
  output logic [SLOTS-1:0][SLOT_BITS-1:0]      cfl_data,
  output logic [SLOTS*(SLOTS-1)/2-1:0]         cfl_same,
  output logic                                 cfl_hold,
  output logic [AGE_BITS-1:0]                  cfl_hold_age
);

  localparam int PASSES = (SLOTS + MATRIX_SLOTS - 1) / MATRIX_SLOTS;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int HALF = SLOTS / 2;
  localparam int COLUMNS = MATRIX_SLOTS + HALF - 2 > SLOTS - 1 ? MATRIX_SLOTS + HALF - 2 : SLOTS - 1;

  if (MATRIX_SLOTS < HALF || MATRIX_SLOTS > SLOTS) begin : g_range_check
    $error("MATRIX_SLOTS must lie between 8 and 16");
  end

  // Pair placement
  // Slot s is compared with slots s+1 to s+7 (mod 16) and, for s below 8,
  // with s+8, so the array meets every pair once and no row has more than
  // eight comparators. Row r takes slot r in the first pass and slot
  // MATRIX_SLOTS+r in the second.
  function automatic int pair_index(int low, int high);
    return low * (SLOTS - 1) - low * (low - 1) / 2 + high - low - 1;
  endfunction

  function automatic int pair_slot(int low, int high);
    return (high - low <= HALF) ? low : high;
  endfunction

  function automatic int pair_distance(int low, int high);
    return (high - low <= HALF) ? high - low : SLOTS - (high - low);
  endfunction

  function automatic int pair_pass(int low, int high);
    return pair_slot(low, high) / MATRIX_SLOTS;
  endfunction

  // Slot fields
  logic [SLOTS-1:0][LINE_BITS-1:0] line_in;
  logic [SLOTS-1:0][3:0]           word_in;
  logic [SLOTS-1:0][3:0]           lanes_in;
  logic [SLOTS-1:0][SLOT_BITS-1:0] data_in;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [5:0] offset;
    logic [3:0] lanes;

    assign offset = xlt_offset[6*s +: 6];
    assign line_in[s] = {xlt_ppn[PPN_BITS*s +: PPN_BITS], xlt_index[6*s +: 6]};
    assign word_in[s] = offset[5:2];
    assign data_in[s] = xlt_data[SLOT_BITS*s +: SLOT_BITS] << {offset[1:0], 3'b000};

    always_comb begin
      case (xlt_size)
        2'd0: lanes = 4'b0001 << offset[1:0];
        2'd1: lanes = offset[1] ? 4'b1100 : 4'b0011;
        default: lanes = 4'b1111;
      endcase
    end

    assign lanes_in[s] = lanes & {4{xlt_active[s]}};
  end

  // Comparator operands
  // Row operands are indexed by row, column operands by row plus distance.
  logic [MATRIX_SLOTS-1:0][LINE_BITS-1:0] row_line;
  logic [MATRIX_SLOTS-1:0][3:0]           row_word;
  logic [COLUMNS:1][LINE_BITS-1:0]        column_line;
  logic [COLUMNS:1][3:0]                  column_word;

  // Comparators
  // Distances 1 to 7 on every row, distance 8 on rows 0 to 7
  logic [MATRIX_SLOTS-1:0][7:1] near_line;
  logic [MATRIX_SLOTS-1:0][7:1] near_word;
  logic [HALF-1:0]              opposite_line;
  logic [HALF-1:0]              opposite_word;

  for (genvar r = 0; r < MATRIX_SLOTS; r++) begin : g_row
    for (genvar d = 1; d < HALF; d++) begin : g_near
      assign near_line[r][d] = row_line[r] == column_line[r + d];
      assign near_word[r][d] = near_line[r][d] & (row_word[r] == column_word[r + d]);
    end
  end

  for (genvar r = 0; r < HALF; r++) begin : g_opposite
    assign opposite_line[r] = row_line[r] == column_line[r + HALF];
    assign opposite_word[r] = opposite_line[r] & (row_word[r] == column_word[r + HALF]);
  end

  // Results by pair
  // Each pair reads its comparator, whose value belongs to the pair only in
  // the pair's own pass.
  logic [PAIRS-1:0] pair_line;
  logic [PAIRS-1:0] pair_word;

  for (genvar low = 0; low < SLOTS - 1; low++) begin : g_pair_low
    for (genvar high = low + 1; high < SLOTS; high++) begin : g_pair_high
      localparam int INDEX = pair_index(low, high);
      localparam int DISTANCE = pair_distance(low, high);
      localparam int ROW = pair_slot(low, high) % MATRIX_SLOTS;

      if (DISTANCE == HALF) begin : g_opposite
        assign pair_line[INDEX] = opposite_line[ROW];
        assign pair_word[INDEX] = opposite_word[ROW];
      end else begin : g_near
        assign pair_line[INDEX] = near_line[ROW][DISTANCE];
        assign pair_word[INDEX] = near_word[ROW][DISTANCE];
      end
    end
  end

  // First pass kills
  logic [SLOTS-1:0][3:0] kill_first;

  always_comb begin
    kill_first = '0;
    for (int low = 0; low < SLOTS - 1; low++) begin
      for (int high = low + 1; high < SLOTS; high++) begin
        if (pair_pass(low, high) == 0) begin
          kill_first[low] = kill_first[low] | ({4{pair_word[pair_index(low, high)]}} & lanes_in[high]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfl_valid <= 1'b0;
    end else begin
      cfl_valid <= PASSES == 1 ? xlt_valid : cfl_hold;
    end
  end

  if (PASSES == 1) begin : g_one_pass

    // Operands straight from translation
    for (genvar r = 0; r < MATRIX_SLOTS; r++) begin : g_row_operand
      assign row_line[r] = line_in[r];
      assign row_word[r] = word_in[r];
    end

    for (genvar k = 1; k <= COLUMNS; k++) begin : g_column_operand
      assign column_line[k] = line_in[k % SLOTS];
      assign column_word[k] = word_in[k % SLOTS];
    end

    // Working copy
    always_ff @(posedge clk) begin
      if (xlt_valid) begin
        cfl_age <= xlt_age;
        cfl_lines <= xlt_lines;
        cfl_active <= xlt_active;
        cfl_line <= line_in;
        cfl_word <= word_in;
        cfl_data <= data_in;
        cfl_same <= pair_line;
        for (int s = 0; s < SLOTS; s++) begin
          cfl_live[s] <= lanes_in[s] & ~kill_first[s];
        end
      end
    end

    assign cfl_hold = 1'b0;
    assign cfl_hold_age = '0;

  end else begin : g_two_pass

    // Held copy for the second pass
    logic [AGE_BITS-1:0]             age_held;
    logic [4:0]                      lines_held;
    logic [SLOTS-1:0][LINE_BITS-1:0] line_held;
    logic [SLOTS-1:0][3:0]           word_held;
    logic [SLOTS-1:0][3:0]           lanes_held;
    logic [SLOTS-1:0][SLOT_BITS-1:0] data_held;
    logic [MATRIX_SLOTS-1:0][3:0]    kill_held;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        cfl_hold <= 1'b0;
      end else begin
        cfl_hold <= xlt_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (xlt_valid) begin
        age_held <= xlt_age;
        lines_held <= xlt_lines;
        line_held <= line_in;
        word_held <= word_in;
        lanes_held <= lanes_in;
        data_held <= data_in;
        kill_held <= kill_first[MATRIX_SLOTS-1:0];
      end
    end

    assign cfl_hold_age = age_held;

    // Shared operands
    // A row or column takes the held copy in the second pass only where
    // some comparator on it has a second-pass pair.
    for (genvar r = 0; r < MATRIX_SLOTS; r++) begin : g_row_operand
      if (MATRIX_SLOTS + r < SLOTS) begin : g_shared
        assign row_line[r] = cfl_hold ? line_held[MATRIX_SLOTS + r] : line_in[r];
        assign row_word[r] = cfl_hold ? word_held[MATRIX_SLOTS + r] : word_in[r];
      end else begin : g_first_only
        assign row_line[r] = line_in[r];
        assign row_word[r] = word_in[r];
      end
    end

    for (genvar k = 1; k <= COLUMNS; k++) begin : g_column_operand
      if (MATRIX_SLOTS + k <= SLOTS + HALF - 2) begin : g_shared
        assign column_line[k] = cfl_hold ? line_held[(MATRIX_SLOTS + k) % SLOTS] : line_in[k % SLOTS];
        assign column_word[k] = cfl_hold ? word_held[(MATRIX_SLOTS + k) % SLOTS] : word_in[k % SLOTS];
      end else begin : g_first_only
        assign column_line[k] = line_in[k % SLOTS];
        assign column_word[k] = word_in[k % SLOTS];
      end
    end

    // Second pass kills
    // The first pass can only kill bytes of slots 0 to MATRIX_SLOTS-1.
    logic [SLOTS-1:0][3:0] kill_total;

    always_comb begin
      kill_total = '0;
      kill_total[MATRIX_SLOTS-1:0] = kill_held;
      for (int low = 0; low < SLOTS - 1; low++) begin
        for (int high = low + 1; high < SLOTS; high++) begin
          if (pair_pass(low, high) == 1) begin
            kill_total[low] = kill_total[low] | ({4{pair_word[pair_index(low, high)]}} & lanes_held[high]);
          end
        end
      end
    end

    // First pass same-line bits
    for (genvar low = 0; low < SLOTS - 1; low++) begin : g_same_low
      for (genvar high = low + 1; high < SLOTS; high++) begin : g_same_high
        localparam int INDEX = pair_index(low, high);

        if (pair_pass(low, high) == 0) begin : g_first
          logic same_held;

          always_ff @(posedge clk) begin
            if (xlt_valid) begin
              same_held <= pair_line[INDEX];
            end
          end

          always_ff @(posedge clk) begin
            if (cfl_hold) begin
              cfl_same[INDEX] <= same_held;
            end
          end
        end else begin : g_second
          always_ff @(posedge clk) begin
            if (cfl_hold) begin
              cfl_same[INDEX] <= pair_line[INDEX];
            end
          end
        end
      end
    end

    // Working copy
    always_ff @(posedge clk) begin
      if (cfl_hold) begin
        cfl_age <= age_held;
        cfl_lines <= lines_held;
        cfl_line <= line_held;
        cfl_word <= word_held;
        cfl_data <= data_held;
        for (int s = 0; s < SLOTS; s++) begin
          cfl_active[s] <= |lanes_held[s];
          cfl_live[s] <= lanes_held[s] & ~kill_total[s];
        end
      end
    end

  end

endmodule
