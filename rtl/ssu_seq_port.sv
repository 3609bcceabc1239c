// Sequencer port registers and ready handshake
//
// The port registers are the first stretch of the boundary register. A
// micro-op is taken into them at an edge where seq_valid and the seq_ready pin
// are both high, and waits there until the address stage has room for it.
// seq_ready is a register loaded from the address stage's forecast for the
// next cycle, so it only rises when the port registers will be free. A
// misaligned micro-op is counted and dropped at acceptance, and one without
// an active element is dropped without a count.
module ssu_seq_port
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic port_enable,
  input  logic cfg_valid,

  // Pins
  input  logic seq_valid,
  output logic seq_ready,
  input  logic [VA_BITS-1:0] seq_base,
  input  logic [SLOTS*SLOT_BITS-1:0] seq_index,
  input  logic [SLOTS*SLOT_BITS-1:0] seq_data,
  input  logic [SLOTS-1:0] seq_mask,
  input  logic [1:0] seq_width,
  input  logic [AGE_BITS-1:0] seq_age,

  // Boundary register
  input  logic wbr_si,
  output logic wbr_so,
  input  logic wbr_shift,
  input  logic wbr_capture_in,
  input  logic wbr_capture_out,
  input  logic wbr_hold,

  // Address stage
  output logic op_valid,
  output logic [VA_BITS-1:0] op_base,
  output logic [SLOTS*SLOT_BITS-1:0] op_index,
  output logic [SLOTS*SLOT_BITS-1:0] op_data,
  output logic [SLOTS-1:0] op_mask,
  output logic [1:0] op_width,
  output logic [AGE_BITS-1:0] op_age,
  input  logic take,
  input  logic free_next,

  // To the back
  output logic acc_valid,
  output logic [AGE_BITS-1:0] acc_age,
  output logic err_drop_inc
);

  localparam int FIELD_BITS = VA_BITS + 2 * SLOTS * SLOT_BITS + SLOTS + 2 + AGE_BITS;

  logic valid_q;
  logic [FIELD_BITS-1:0] fields_q;
  logic ready_q;
  logic accept;
  logic any_active;
  logic misaligned;
  logic keep;
  logic valid_next;
  logic ready_next;

  // Transfer at this edge
  assign seq_ready = ready_q && port_enable;
  assign accept = seq_ready;

  // Acceptance check on the pins
  // Every element address is base plus a multiple of the element size, so
  // the base alone decides alignment.
  assign any_active = (seq_width == 2'd3) ? |seq_mask[SLOTS/2-1:0] : |seq_mask;

  always_comb begin
    case (seq_width)
      2'd0: misaligned = 1'b0;
      2'd1: misaligned = seq_base[0];
      2'd2: misaligned = |seq_base[1:0];
      default: misaligned = |seq_base[2:0];
    endcase
  end

  assign keep = any_active && !misaligned;

  // Valid cell
  always_comb begin
    if (core_reset)
      valid_next = 1'b0;
    else if (accept)
      valid_next = seq_valid && keep;
    else
      valid_next = valid_q && !take;
  end

  always_ff @(posedge clk) begin
    if (wbr_shift)
      valid_q <= wbr_si;
    else if (wbr_capture_in)
      valid_q <= seq_valid;
    else if (!wbr_hold)
      valid_q <= valid_next;
  end

  // Data cells
  always_ff @(posedge clk) begin
    if (wbr_shift)
      fields_q <= {valid_q, fields_q[FIELD_BITS-1:1]};
    else if (wbr_capture_in || (!wbr_hold && accept && seq_valid))
      fields_q <= {seq_base, seq_index, seq_data, seq_mask, seq_width, seq_age};
  end

  assign {op_base, op_index, op_data, op_mask, op_width, op_age} = fields_q;
  assign op_valid = valid_q;

  // Ready cell
  // Ready rises only when the port registers will be empty or the address
  // stage takes their micro-op at the next edge, so nothing accepted is lost.
  assign ready_next = !core_reset && cfg_valid && (free_next || !valid_next);

  always_ff @(posedge clk) begin
    if (wbr_shift)
      ready_q <= fields_q[0];
    else if (wbr_capture_out || !wbr_hold)
      ready_q <= ready_next;
  end

  assign wbr_so = ready_q;

  // Acceptance and drop pulses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acc_valid <= 1'b0;
      err_drop_inc <= 1'b0;
    end else begin
      acc_valid <= accept && seq_valid;
      err_drop_inc <= accept && seq_valid && any_active && misaligned;
    end
  end

  assign acc_age = op_age;

endmodule
