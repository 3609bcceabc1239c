// Glitch-free test clock mux between clk and wrck. Each clock has an enable
// register on its falling edge, so a clock is only cut while it is low, and
// the other side turns on only after it has seen the first one off through a
// synchronizer. settled is low from the moment the select and the running
// clock disagree until the new clock has run two cycles.
module ssu_clock_mux (
  input  logic clk,
  input  logic wrck,
  input  logic wrstn,
  input  logic clock_sel_wrck,
  output logic core_clk,
  output logic settled
);

  logic clk_grant;
  logic clk_grant_sync;
  logic clk_on;
  logic clk_on_wrck;
  logic wrck_on;
  logic clk_gated;
  logic wrck_gated;
  logic steady;

  // clk side
  // The clk side has no reset on purpose: a wrapper reset must not stop clk
  // under a functional instruction, and a core reset must not stop it at all.
  ssu_sync u_sync_grant (
    .clk(clk),
    .rst_n(1'b1),
    .d(clk_grant),
    .q(clk_grant_sync)
  );

  always_ff @(negedge clk) begin
    clk_on <= clk_grant_sync;
  end

  // wrck side
  ssu_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_clk_on (
    .clk(wrck),
    .rst_n(wrstn),
    .d(clk_on),
    .q(clk_on_wrck)
  );

  // The grant to clk is a four-phase request answered by clk_on. It is only
  // withdrawn once the answer has been seen, so a stale low answer can never
  // let wrck on while clk still runs.
  // wrstn grants clk at once, so the core gets its clock in mission mode
  // with wrck stopped. wrck_on is cleared at once too; its clock gate's latch
  // holds a running high phase of wrck, so no pulse is cut.
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      clk_grant <= 1'b1;
    end else if (clk_grant) begin
      clk_grant <= !clock_sel_wrck || !clk_on_wrck;
    end else begin
      clk_grant <= !clock_sel_wrck && !wrck_on && !clk_on_wrck;
    end
  end

  always_ff @(negedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wrck_on <= 1'b0;
    end else begin
      wrck_on <= clock_sel_wrck && !clk_grant && !clk_on_wrck;
    end
  end

  // Gates and merge
  ssu_clock_gate u_gate_clk (
    .clk(clk),
    .enable(clk_on),
    .test_enable(1'b0),
    .gated_clk(clk_gated)
  );

  ssu_clock_gate u_gate_wrck (
    .clk(wrck),
    .enable(wrck_on),
    .test_enable(1'b0),
    .gated_clk(wrck_gated)
  );

  // The legs meet in a kit cell, so that synthesis can name its output as
  // the core clock and infer clock gates behind it.
  OR2x2_ASAP7_75t_R u_merge (
    .A(clk_gated),
    .B(wrck_gated),
    .Y(core_clk)
  );

  // Switch status
  // Only one of the three registers changes at a time during a switch, so
  // this reset term has no hazard.
  assign steady = clock_sel_wrck ? (wrck_on && !clk_on) : (clk_on && !wrck_on);

  ssu_sync u_sync_settled (
    .clk(core_clk),
    .rst_n(steady),
    .d(1'b1),
    .q(settled)
  );

endmodule
