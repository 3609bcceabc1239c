// Four-state reset check: no control output is unknown once reset has acted
`timescale 1ns/1ps

module reset_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic wrck = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic wrstn = 1'b1;

    logic seq_valid = 1'b0;
    logic [47:0] seq_base = '0;
    logic [511:0] seq_index = '0;
    logic [511:0] seq_data = '0;
    logic [15:0] seq_mask = '0;
    logic [1:0] seq_width = '0;
    logic [7:0] seq_age = '0;
    wire seq_ready;
    wire tlb_req_valid;
    wire [15:0] tlb_req_mask;
    wire [575:0] tlb_req_vpn;
    logic [511:0] tlb_resp_ppn = '0;
    wire l1_valid;
    wire [37:0] l1_line;
    wire [511:0] l1_data;
    wire [63:0] l1_mask;
    logic l1_ready = 1'b1;
    logic [1:0] probe_valid = '0;
    logic [75:0] probe_line = '0;
    logic [15:0] probe_granule = '0;
    logic [15:0] probe_age = '0;
    wire [1:0] probe_answer_valid;
    wire [1:0] probe_replay;
    logic ring_shift = 1'b0;
    logic ring_capture = 1'b0;
    logic ring_update = 1'b0;
    logic ring_si = 1'b0;
    wire ring_so;
    logic wr_select_wir = 1'b0;
    logic wr_shift = 1'b0;
    logic wr_capture = 1'b0;
    logic wr_update = 1'b0;
    logic wr_si = 1'b0;
    wire wr_so;
    logic scan_en = 1'b0;
    logic [31:0] scan_in = '0;
    wire [31:0] scan_out;

    ssu dut (.*);

    always #0.625 clk = ~clk;
    always #5 ring_clk = ~ring_clk;
    always #10 wrck = ~wrck;

    wire [3:0] controls = {seq_ready, tlb_req_valid, l1_valid, probe_answer_valid[0] | probe_answer_valid[1]};

    integer errors = 0;

    task automatic expect_known(input string when);
        if ($isunknown({seq_ready, tlb_req_valid, l1_valid, probe_answer_valid})) begin
            $display("control output unknown %s: seq_ready=%b tlb_req_valid=%b l1_valid=%b probe_answer_valid=%b",
                     when, seq_ready, tlb_req_valid, l1_valid, probe_answer_valid);
            errors = errors + 1;
        end
    endtask

    initial begin
        // reset applied from an unknown start
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        wrstn = 1'b0;
        #0.2;
        expect_known("as rst_n falls");
        if (controls !== 4'b0000) begin
            $display("control outputs not low in reset: %b", controls);
            errors = errors + 1;
        end

        #60;
        expect_known("in reset");
        ring_rst_n = 1'b1;
        wrstn = 1'b1;
        #40;
        rst_n = 1'b1;

        // every cycle after release
        repeat (400) begin
            @(negedge clk);
            expect_known("after reset");
        end

        // rst_n alone with clk running
        @(negedge clk);
        rst_n = 1'b0;
        #0.1;
        if (controls !== 4'b0000) begin
            $display("control outputs not low at once after rst_n: %b", controls);
            errors = errors + 1;
        end
        #20;
        rst_n = 1'b1;
        repeat (200) begin
            @(negedge clk);
            expect_known("after second reset");
        end

        if (errors == 0) begin
            $display("RESET CHECK PASS");
        end
        else begin
            $error("RESET CHECK FAIL: %0d unknown or high control outputs", errors);
        end
        $finish;
    end

endmodule
