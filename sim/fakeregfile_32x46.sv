// Simulation model of the ASAP7 platform register file, with masked writes

// Clock edges seen by each macro, for the testbench. A macro takes its number
// from the g_macro[k] generate block in its instance path, which the netlists
// keep inside their escaped flat names.
/* verilator lint_off DECLFILENAME */
package macro_clock_pkg;

  localparam int MACRO_SLOTS = 16;

  longint read_edges [MACRO_SLOTS];
  longint write_edges [MACRO_SLOTS];
  int instances [MACRO_SLOTS] = '{default: 0};
  int unnumbered = 0;

  function automatic int macro_number(string path);
    string key;
    byte character;
    int number;
    int digits;
    key = "g_macro[";
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) != key) continue;
      number = 0;
      digits = 0;
      for (int j = i + key.len(); j < path.len(); j++) begin
        character = path[j];
        if (character < "0" || character > "9") break;
        number = 10 * number + int'(character) - int'("0");
        digits++;
      end
      if (digits > 0 && number < MACRO_SLOTS) return number;
      return -1;
    end
    return -1;
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] words [32];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

  // Clock edges
  int number;

  initial begin
    number = macro_clock_pkg::macro_number($sformatf("%m"));
    if (number < 0) macro_clock_pkg::unnumbered++;
    else macro_clock_pkg::instances[number]++;
  end

  always @(posedge rclk) begin
    if (number >= 0) macro_clock_pkg::read_edges[number] <= macro_clock_pkg::read_edges[number] + 1;
  end

  always @(posedge wclk) begin
    if (number >= 0) macro_clock_pkg::write_edges[number] <= macro_clock_pkg::write_edges[number] + 1;
  end

endmodule
