// The core wrapper holds the WIR, the bypass and the BIST status on wrck, and
// drives the boundary register controls and the static mode decodes. The
// decodes are registers loaded at the same edge as the WIR update stage, so
// they never glitch when several instruction bits change at once. BIST done
// and pass come in through synchronizers, and after each BIST start the
// status reads them only once both have been seen cleared.
module ssu_wrapper #(
  parameter int MACROS = 13
) (
  input  logic              wrck,
  input  logic              wrstn,
  input  logic              wr_select_wir,
  input  logic              wr_shift,
  input  logic              wr_capture,
  input  logic              wr_update,
  input  logic              wr_si,
  output logic              wr_so,
  output logic              wbr_si,
  input  logic              wbr_so,
  output logic              wbr_shift,
  output logic              wbr_capture_in,
  output logic              wbr_capture_out,
  output logic              wbr_hold,
  output logic              clock_sel_wrck,
  output logic              isolate,
  output logic              hold_core,
  output logic              scan_mode,
  output logic              mbist_run,
  input  logic [MACROS-1:0] mbist_done,
  input  logic [MACROS-1:0] mbist_pass
);

  localparam logic [2:0] WS_BYPASS = 3'd0;
  localparam logic [2:0] WS_EXTEST = 3'd1;
  localparam logic [2:0] WS_INTEST = 3'd2;
  localparam logic [2:0] WP_INTEST = 3'd3;
  localparam logic [2:0] WS_MBIST_RUN = 3'd4;
  localparam logic [2:0] WS_MBIST_STATUS = 3'd5;
  localparam logic [2:0] WS_ISOLATE = 3'd6;

  localparam int STATUS_BITS = 2 * MACROS;

  // Reset
  logic wr_rst_n;

  ssu_sync u_sync_reset (
    .clk(wrck),
    .rst_n(wrstn),
    .d(1'b1),
    .q(wr_rst_n)
  );

  // Instruction register
  logic [2:0] wir_shift_stage;
  logic [2:0] instruction;
  logic       wir_update;

  assign wir_update = wr_select_wir && wr_update;

  always_ff @(posedge wrck or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wir_shift_stage <= WS_BYPASS;
    end else if (wr_select_wir && wr_capture) begin
      wir_shift_stage <= 3'b001;
    end else if (wr_select_wir && wr_shift) begin
      wir_shift_stage <= {wr_si, wir_shift_stage[2:1]};
    end
  end

  always_ff @(posedge wrck or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      instruction <= WS_BYPASS;
    end else if (wir_update) begin
      instruction <= wir_shift_stage;
    end
  end

  // Decodes
  logic select_wbr;
  logic select_status;
  logic serial_next;
  logic isolate_next;
  logic hold_next;
  logic scan_next;
  logic mbist_next;
  logic mbist_start;

  always_comb begin
    serial_next = 1'b0;
    isolate_next = 1'b0;
    hold_next = 1'b0;
    scan_next = 1'b0;
    mbist_next = 1'b0;
    case (wir_shift_stage)
      WS_EXTEST: begin
        serial_next = 1'b1;
        hold_next = 1'b1;
      end
      WS_INTEST: begin
        serial_next = 1'b1;
        isolate_next = 1'b1;
      end
      WP_INTEST: begin
        isolate_next = 1'b1;
        scan_next = 1'b1;
      end
      WS_MBIST_RUN: begin
        isolate_next = 1'b1;
        hold_next = 1'b1;
        mbist_next = 1'b1;
      end
      WS_ISOLATE: begin
        isolate_next = 1'b1;
        hold_next = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge wrck or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      clock_sel_wrck <= 1'b0;
      isolate <= 1'b0;
      hold_core <= 1'b0;
      scan_mode <= 1'b0;
      mbist_run <= 1'b0;
    end else if (wir_update) begin
      clock_sel_wrck <= serial_next;
      isolate <= isolate_next;
      hold_core <= hold_next;
      scan_mode <= scan_next;
      mbist_run <= mbist_next;
    end
  end

  assign mbist_start = wir_update && mbist_next && !mbist_run;
  assign select_wbr = (instruction == WS_EXTEST) || (instruction == WS_INTEST);
  assign select_status = (instruction == WS_MBIST_RUN) || (instruction == WS_MBIST_STATUS);

  // Boundary register control
  logic data_shift;
  logic data_capture;

  assign data_shift = !wr_select_wir && wr_shift;
  assign data_capture = !wr_select_wir && wr_capture;
  assign wbr_si = wr_si;
  assign wbr_hold = clock_sel_wrck;
  assign wbr_shift = clock_sel_wrck && data_shift;
  assign wbr_capture_in = data_capture && (instruction == WS_EXTEST);
  assign wbr_capture_out = data_capture && (instruction == WS_INTEST);

  // Bypass
  logic bypass;

  always_ff @(posedge wrck or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      bypass <= 1'b0;
    end else if (data_capture && !select_wbr && !select_status) begin
      bypass <= 1'b0;
    end else if (data_shift && !select_wbr && !select_status) begin
      bypass <= wr_si;
    end
  end

  // BIST status
  logic [MACROS-1:0] done_sync;
  logic [MACROS-1:0] pass_sync;
  logic              armed;
  logic [STATUS_BITS-1:0] status;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_status_sync
    ssu_sync u_sync_done (
      .clk(wrck),
      .rst_n(wr_rst_n),
      .d(mbist_done[macro]),
      .q(done_sync[macro])
    );

    ssu_sync u_sync_pass (
      .clk(wrck),
      .rst_n(wr_rst_n),
      .d(mbist_pass[macro]),
      .q(pass_sync[macro])
    );
  end

  // The synchronizers still show the last run for a few cycles after a
  // start, so the status stays clear until they have been seen low.
  always_ff @(posedge wrck or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      armed <= 1'b1;
    end else if (mbist_start) begin
      armed <= 1'b0;
    end else if ((done_sync == '0) && (pass_sync == '0)) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge wrck or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      status <= '0;
    end else if (mbist_start) begin
      status <= '0;
    end else if (data_capture && select_status) begin
      status <= armed ? {pass_sync, done_sync} : '0;
    end else if (data_shift && select_status) begin
      status <= {wr_si, status[STATUS_BITS-1:1]};
    end
  end

  // Serial output
  logic serial_out;

  always_comb begin
    if (wr_select_wir) begin
      serial_out = wir_shift_stage[0];
    end else if (select_wbr) begin
      serial_out = wbr_so;
    end else if (select_status) begin
      serial_out = status[0];
    end else begin
      serial_out = bypass;
    end
  end

  // wr_so is launched on the falling edge of wrck, as IEEE 1500 asks of WSO, so the next
  // core's wrapper on the same wrck keeps half a period of margin against clock skew.
  always_ff @(negedge wrck or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_so <= 1'b0;
    end else begin
      wr_so <= serial_out;
    end
  end

endmodule
