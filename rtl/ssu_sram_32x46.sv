// One 32x46 register file macro behind its clock gates and BIST select
module ssu_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic [45:0] wr_mask,

  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,

  input  logic        bist_sel,
  input  logic        bist_wr_en,
  input  logic [4:0]  bist_wr_addr,
  input  logic [45:0] bist_wr_data,
  input  logic [45:0] bist_wr_mask,
  input  logic        bist_rd_en,
  input  logic [4:0]  bist_rd_addr
);

  logic        write_enable;
  logic [4:0]  write_addr;
  logic [45:0] write_data;
  logic [45:0] write_mask;
  logic        read_enable;
  logic [4:0]  read_addr;
  logic        write_clk;
  logic        read_clk;

  // BIST select
  assign write_enable = bist_sel ? bist_wr_en : wr_en;
  assign write_addr = bist_sel ? bist_wr_addr : wr_addr;
  assign write_data = bist_sel ? bist_wr_data : wr_data;
  assign write_mask = bist_sel ? bist_wr_mask : wr_mask;
  assign read_enable = bist_sel ? bist_rd_en : rd_en;
  assign read_addr = bist_sel ? bist_rd_addr : rd_addr;

  // Clock gates
  ssu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  ssu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out(rd_data),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wmask_in(write_mask),
    .rclk(read_clk),
    .wclk(write_clk)
  );

endmodule
