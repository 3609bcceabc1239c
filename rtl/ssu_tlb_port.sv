// DTLB port registers
//
// The request registers are the address stage's own register for the VPNs
// and mask, so a micro-op waiting for credits already shows its VPNs and
// only tlb_req_valid rises when it goes. The answer registers load in the
// cycle that the address stage marks as due (two cycles after the request)
// and then hold, so the matrix reads the PPNs straight from them.
module ssu_tlb_port
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic port_enable,

  // Pins
  output logic tlb_req_valid,
  output logic [SLOTS-1:0] tlb_req_mask,
  output logic [SLOTS*VPN_BITS-1:0] tlb_req_vpn,
  input  logic [SLOTS*PPN_BITS-1:0] tlb_resp_ppn,

  // Boundary register
  input  logic wbr_si,
  output logic wbr_so,
  input  logic wbr_shift,
  input  logic wbr_capture_in,
  input  logic wbr_capture_out,
  input  logic wbr_hold,

  // Address stage
  input  logic request_next,
  input  logic load,
  input  logic [SLOTS-1:0] request_mask_next,
  input  logic [SLOTS*VPN_BITS-1:0] request_vpn_next,
  output logic request,
  output logic [SLOTS-1:0] request_mask,
  input  logic answer_due,

  // To the conflict matrix
  output logic [SLOTS*PPN_BITS-1:0] xlt_ppn
);

  localparam int REQUEST_BITS = SLOTS + SLOTS * VPN_BITS;
  localparam int ANSWER_BITS = SLOTS * PPN_BITS;

  logic valid_q;
  logic [REQUEST_BITS-1:0] request_q;
  logic [ANSWER_BITS-1:0] answer_q;

  // Request valid cell
  // request_next is already low under core_reset.
  always_ff @(posedge clk) begin
    if (wbr_shift)
      valid_q <= wbr_si;
    else if (wbr_capture_out || !wbr_hold)
      valid_q <= request_next;
  end

  // Request mask and VPN cells
  always_ff @(posedge clk) begin
    if (wbr_shift)
      request_q <= {valid_q, request_q[REQUEST_BITS-1:1]};
    else if ((wbr_capture_out || !wbr_hold) && load)
      request_q <= {request_mask_next, request_vpn_next};
  end

  // Answer cells
  always_ff @(posedge clk) begin
    if (wbr_shift)
      answer_q <= {request_q[0], answer_q[ANSWER_BITS-1:1]};
    else if (wbr_capture_in || (!wbr_hold && answer_due))
      answer_q <= tlb_resp_ppn;
  end

  assign wbr_so = answer_q[0];

  // Pins and stage outputs
  assign tlb_req_valid = valid_q && port_enable;
  assign {tlb_req_mask, tlb_req_vpn} = request_q;
  assign request = valid_q;
  assign request_mask = request_q[REQUEST_BITS-1 -: SLOTS];
  assign xlt_ppn = answer_q;

endmodule
