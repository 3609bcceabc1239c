// Load probe compare. Each probe is compared in the cycle after its port
// registers against every buffered entry (line, granule overlap, older age or
// old bit), the line in the merge registers and the micro-ops still in flight.
// Ages are compared by their distance behind the newest age of that cycle.
// The hits are reduced in the next cycle, and the answer leaves the port
// registers four cycles after the probe was sampled.
module ssu_probe (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          port_enable,

  input  logic [1:0]    probe_valid,
  input  logic [75:0]   probe_line,
  input  logic [15:0]   probe_granule,
  input  logic [15:0]   probe_age,
  output logic [1:0]    probe_answer_valid,
  output logic [1:0]    probe_replay,

  input  logic [31:0]   entry_valid,
  input  logic [31:0]   entry_old,
  input  logic [1215:0] entry_line,
  input  logic [255:0]  entry_age,
  input  logic [31:0]   entry_far,
  input  logic [255:0]  entry_granule,
  input  logic [7:0]    newest_age,
  input  logic          mrg_valid,
  input  logic [37:0]   mrg_line,
  input  logic [63:0]   mrg_bytes,
  input  logic [7:0]    mrg_age,
  input  logic          mrg_old,
  input  logic          flight_any,
  input  logic [7:0]    flight_oldest_age,
  input  logic          flight_old,
  input  logic          flight_fresh,
  output logic [31:0]   probe_hit,
  output logic [1:0]    probe_sample_valid,
  output logic [15:0]   probe_sample_age,

  input  logic          wbr_si,
  input  logic          wbr_shift,
  input  logic          wbr_capture_in,
  input  logic          wbr_capture_out,
  input  logic          wbr_hold,
  output logic          wbr_so
);

  // (b - a) mod 256 in 1 to 127
  function automatic logic precedes(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = b - a;
    return difference != 8'd0 && !difference[7];
  endfunction

  // 128 or more behind the newest age
  function automatic logic far(input logic [7:0] age, input logic [7:0] newest);
    return 8'(newest - age) >= 8'd128;
  endfunction

  logic [1:0]  sample_valid;
  logic [75:0] sample_line;
  logic [15:0] sample_granule;
  logic [15:0] sample_age;

  logic [1:0]  answer_valid;
  logic [1:0]  answer_replay;

  // Input boundary cells, probe_valid[1] nearest the serial input
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      sample_valid <= {wbr_si, sample_valid[1]};
      sample_line <= {sample_valid[0], sample_line[75:1]};
      sample_granule <= {sample_line[0], sample_granule[15:1]};
      sample_age <= {sample_granule[0], sample_age[15:1]};
    end else if (wbr_capture_in) begin
      sample_valid <= probe_valid;
      sample_line <= probe_line;
      sample_granule <= probe_granule;
      sample_age <= probe_age;
    end else if (!wbr_hold) begin
      sample_valid <= core_reset ? 2'b00 : probe_valid;
      sample_line <= probe_line;
      sample_granule <= probe_granule;
      sample_age <= probe_age;
    end
  end

  // Compare
  // A store is older than a probe when it is old or lies further behind the
  // newest age, with the probe's distance signed. We compute the same thing
  // as the modulo compare, or the store 128 or more behind, or the probe
  // ahead, so each term is one subtract from registers. A micro-op accepted
  // at the last edge is not yet in the newest age and has a signed distance
  // too, so for it the modulo compare decides only when the signs agree.
  logic [1:0][31:0] hit;
  logic [1:0]       side_hit;
  logic [7:0]       mrg_granule;
  logic [1:0]       probe_ahead;
  logic             mrg_far;
  logic             flight_far;
  logic [1:0]       flight_older;

  assign mrg_far = far(mrg_age, newest_age);
  assign flight_far = far(flight_oldest_age, newest_age);

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      mrg_granule[g] = |mrg_bytes[8*g +: 8];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      probe_ahead[p] = far(sample_age[8*p +: 8], newest_age);
      for (int e = 0; e < 32; e++) begin
        hit[p][e] = sample_valid[p] && entry_valid[e]
                    && entry_line[38*e +: 38] == sample_line[38*p +: 38]
                    && |(entry_granule[8*e +: 8] & sample_granule[8*p +: 8])
                    && (entry_old[e] || entry_far[e] || probe_ahead[p]
                        || precedes(entry_age[8*e +: 8], sample_age[8*p +: 8]));
      end
      if (flight_fresh && flight_far != probe_ahead[p]) begin
        flight_older[p] = probe_ahead[p];
      end else begin
        flight_older[p] = (!flight_fresh && (flight_far || probe_ahead[p]))
                          || precedes(flight_oldest_age, sample_age[8*p +: 8]);
      end
      side_hit[p] = sample_valid[p]
                    && ((flight_any && (flight_old || flight_older[p]))
                        || (mrg_valid && mrg_line == sample_line[38*p +: 38]
                            && |(mrg_granule & sample_granule[8*p +: 8])
                            && (mrg_old || mrg_far || probe_ahead[p]
                                || precedes(mrg_age, sample_age[8*p +: 8]))));
    end
  end

  logic [1:0][31:0] compare_hit;
  logic [1:0]       compare_side;
  logic [1:0]       compare_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_hit <= '0;
      compare_side <= '0;
      compare_valid <= '0;
    end else begin
      compare_hit <= hit;
      compare_side <= side_hit;
      compare_valid <= sample_valid;
    end
  end

  // Reduce
  logic [1:0] reduce_valid;
  logic [1:0] reduce_replay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reduce_valid <= '0;
      reduce_replay <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        reduce_valid[p] <= compare_valid[p];
        reduce_replay[p] <= compare_valid[p] && (|compare_hit[p] || compare_side[p]);
      end
    end
  end

  // Answer boundary cells
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      answer_valid <= {sample_age[0], answer_valid[1]};
      answer_replay <= {answer_valid[0], answer_replay[1]};
    end else if (wbr_capture_out) begin
      answer_valid <= reduce_valid;
      answer_replay <= reduce_replay;
    end else if (!wbr_hold) begin
      answer_valid <= core_reset ? 2'b00 : reduce_valid;
      answer_replay <= core_reset ? 2'b00 : reduce_replay;
    end
  end

  // probe_replay goes through the AND as well, so that it is never high at
  // the pins while probe_answer_valid is held low.
  assign probe_answer_valid = answer_valid & {2{port_enable}};
  assign probe_replay = answer_replay & {2{port_enable}};
  assign wbr_so = answer_replay[0];

  // Urgent entries and the newest age
  assign probe_hit = compare_hit[0] | compare_hit[1];
  assign probe_sample_valid = sample_valid;
  assign probe_sample_age = sample_age;

endmodule
