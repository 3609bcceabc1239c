// The BIST engine runs one march on all write buffer macros at once through
// their shared BIST port: March C- on a solid background, four masked-write
// elements, and March C- again on a checkerboard that flips with the address.
// Every element sweeps the 32 words in 33 cycles and writes each word one
// cycle after reading it, so a word is always read before it is overwritten.
module ssu_mbist #(
  parameter int MACROS = 13,
  parameter int WIDTH = 46,
  parameter int DEPTH = 32
) (
  input  logic                      clk,
  input  logic                      mbist_rst_n,
  input  logic                      mbist_run,
  output logic                      bist_sel,
  output logic                      bist_wr_en,
  output logic [4:0]                bist_wr_addr,
  output logic [WIDTH-1:0]          bist_wr_data,
  output logic [WIDTH-1:0]          bist_wr_mask,
  output logic                      bist_rd_en,
  output logic [4:0]                bist_rd_addr,
  input  logic [MACROS*WIDTH-1:0]   bist_rd_data,
  output logic [MACROS-1:0]         done,
  output logic [MACROS-1:0]         pass
);

  localparam int ELEMENTS = 15;
  localparam int LAST_STEP = DEPTH;
  localparam logic [WIDTH-1:0] ALTERNATE = {(WIDTH / 2){2'b01}};

  typedef enum logic [1:0] {
    PATTERN_ZERO,
    PATTERN_ONE,
    PATTERN_ALTERNATE,
    PATTERN_ALTERNATE_INVERSE
  } pattern_t;

  typedef struct packed {
    logic     down;
    logic     read;
    logic     write;
    pattern_t read_pattern;
    logic     read_checker;
    pattern_t write_pattern;
    logic     write_checker;
    pattern_t mask;
  } element_t;

  function automatic logic [WIDTH-1:0] pattern_value(input pattern_t pattern);
    case (pattern)
      PATTERN_ZERO: return '0;
      PATTERN_ONE: return '1;
      PATTERN_ALTERNATE: return ALTERNATE;
      default: return ~ALTERNATE;
    endcase
  endfunction

  function automatic element_t element_table(input logic [3:0] index);
    case (index)
      // Solid March C-
      4'd0: return '{1'b0, 1'b0, 1'b1, PATTERN_ZERO, 1'b0, PATTERN_ZERO, 1'b0, PATTERN_ONE};
      4'd1: return '{1'b0, 1'b1, 1'b1, PATTERN_ZERO, 1'b0, PATTERN_ONE, 1'b0, PATTERN_ONE};
      4'd2: return '{1'b0, 1'b1, 1'b1, PATTERN_ONE, 1'b0, PATTERN_ZERO, 1'b0, PATTERN_ONE};
      4'd3: return '{1'b1, 1'b1, 1'b1, PATTERN_ZERO, 1'b0, PATTERN_ONE, 1'b0, PATTERN_ONE};
      4'd4: return '{1'b1, 1'b1, 1'b1, PATTERN_ONE, 1'b0, PATTERN_ZERO, 1'b0, PATTERN_ONE};
      // Masked writes
      4'd5: return '{1'b0, 1'b1, 1'b1, PATTERN_ZERO, 1'b0, PATTERN_ONE, 1'b0, PATTERN_ALTERNATE};
      4'd6: return '{1'b0, 1'b1, 1'b1, PATTERN_ALTERNATE, 1'b0, PATTERN_ONE, 1'b0, PATTERN_ALTERNATE_INVERSE};
      4'd7: return '{1'b1, 1'b1, 1'b1, PATTERN_ONE, 1'b0, PATTERN_ZERO, 1'b0, PATTERN_ALTERNATE};
      4'd8: return '{1'b1, 1'b1, 1'b1, PATTERN_ALTERNATE_INVERSE, 1'b0, PATTERN_ZERO, 1'b0, PATTERN_ALTERNATE_INVERSE};
      // Checkerboard March C-
      4'd9: return '{1'b0, 1'b1, 1'b1, PATTERN_ZERO, 1'b0, PATTERN_ALTERNATE, 1'b1, PATTERN_ONE};
      4'd10: return '{1'b0, 1'b1, 1'b1, PATTERN_ALTERNATE, 1'b1, PATTERN_ALTERNATE_INVERSE, 1'b1, PATTERN_ONE};
      4'd11: return '{1'b0, 1'b1, 1'b1, PATTERN_ALTERNATE_INVERSE, 1'b1, PATTERN_ALTERNATE, 1'b1, PATTERN_ONE};
      4'd12: return '{1'b1, 1'b1, 1'b1, PATTERN_ALTERNATE, 1'b1, PATTERN_ALTERNATE_INVERSE, 1'b1, PATTERN_ONE};
      4'd13: return '{1'b1, 1'b1, 1'b1, PATTERN_ALTERNATE_INVERSE, 1'b1, PATTERN_ALTERNATE, 1'b1, PATTERN_ONE};
      default: return '{1'b0, 1'b1, 1'b0, PATTERN_ALTERNATE, 1'b1, PATTERN_ZERO, 1'b0, PATTERN_ONE};
    endcase
  endfunction

  // Reset and start
  logic engine_run_n;
  logic engine_reset;
  logic run_sync;
  logic run_seen;
  logic start;

  ssu_sync u_sync_reset (
    .clk(clk),
    .rst_n(mbist_rst_n),
    .d(1'b1),
    .q(engine_run_n)
  );

  ssu_sync u_sync_run (
    .clk(clk),
    .rst_n(mbist_rst_n),
    .d(mbist_run),
    .q(run_sync)
  );

  assign engine_reset = !engine_run_n;
  assign start = run_sync && !run_seen;

  always_ff @(posedge clk) begin
    if (engine_reset) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run_sync;
    end
  end

  // Sequence
  logic           active;
  logic [3:0]     element_index;
  logic [5:0]     step;
  logic [1:0]     tail;
  logic           finishing;
  element_t       element;
  logic [4:0]     address;
  logic [4:0]     previous_address;
  logic           last_step;

  assign element = element_table(element_index);
  assign address = element.down ? 5'(DEPTH - 1 - int'(step)) : step[4:0];
  assign last_step = (step == 6'(LAST_STEP));

  always_ff @(posedge clk) begin
    if (engine_reset || !run_sync) begin
      active <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      finishing <= 1'b0;
      element_index <= '0;
      step <= '0;
    end else if (active) begin
      if (!last_step) begin
        step <= step + 6'd1;
      end else if (element_index != 4'(ELEMENTS - 1)) begin
        step <= '0;
        element_index <= element_index + 4'd1;
      end else begin
        active <= 1'b0;
        finishing <= 1'b1;
        tail <= '0;
      end
    end else if (finishing) begin
      tail <= tail + 2'd1;
      if (tail == 2'd3) begin
        finishing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    previous_address <= address;
  end

  // Port registers
  logic [WIDTH-1:0] write_checker;
  logic [WIDTH-1:0] read_checker;

  assign write_checker = {WIDTH{element.write_checker && previous_address[0]}};
  assign read_checker = {WIDTH{element.read_checker && address[0]}};

  always_ff @(posedge clk) begin
    if (engine_reset || !run_sync) begin
      bist_sel <= 1'b0;
      bist_wr_en <= 1'b0;
      bist_rd_en <= 1'b0;
    end else begin
      bist_sel <= active || finishing;
      bist_wr_en <= active && element.write && (step != 6'd0);
      bist_rd_en <= active && element.read && !last_step;
    end
  end

  always_ff @(posedge clk) begin
    bist_wr_addr <= previous_address;
    bist_wr_data <= pattern_value(element.write_pattern) ^ write_checker;
    bist_wr_mask <= pattern_value(element.mask);
    bist_rd_addr <= address;
  end

  // Compare
  // The expected word follows the read through the same two register stages
  // as the request and the macro output.
  logic             check_request;
  logic             check;
  logic [WIDTH-1:0] expect_request;
  logic [WIDTH-1:0] expected;
  logic [MACROS-1:0] fail;

  always_ff @(posedge clk) begin
    if (engine_reset || !run_sync) begin
      check_request <= 1'b0;
      check <= 1'b0;
    end else begin
      check_request <= active && element.read && !last_step;
      check <= check_request;
    end
  end

  always_ff @(posedge clk) begin
    expect_request <= pattern_value(element.read_pattern) ^ read_checker;
    expected <= expect_request;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_compare
    always_ff @(posedge clk) begin
      if (engine_reset || start) begin
        fail[macro] <= 1'b0;
      end else if (check && (bist_rd_data[macro*WIDTH +: WIDTH] != expected)) begin
        fail[macro] <= 1'b1;
      end
    end
  end

  // Status
  // pass is set a cycle ahead of done so that the wrapper's synchronizers
  // never show done without its pass.
  always_ff @(posedge clk) begin
    if (engine_reset || start) begin
      pass <= '0;
      done <= '0;
    end else if (finishing && (tail == 2'd2)) begin
      pass <= ~fail;
    end else if (finishing && (tail == 2'd3)) begin
      done <= '1;
    end
  end

endmodule
