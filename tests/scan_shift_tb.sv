// Parallel scan shift through every chain of the netlist, against the chain listing
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 32;
    localparam int MARKER = 96;
    localparam int WINDOW = 1024;
    localparam int LONGEST = WINDOW - MARKER;
    localparam bit [2:0] WP_INTEST = 3'd3;
    localparam bit [2:0] WIR_CAPTURE = 3'b001;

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

    // Clocks
    // ring_clk is driven in the same statement as clk so that both branches see their edge in the
    // same time step. wr_so is strobed in the time step of each rising wrck edge, before the
    // design sees the edge, as the next wrapper on wrck would take it.
    logic wr_so_strobe = 1'b0;

    always begin
        #10;
        if (!wrck) wr_so_strobe = wr_so;
        wrck = ~wrck;
    end

    always #5 {clk, ring_clk} = {~clk, ~clk};

    int errors = 0;

    // Listing
    int listed_length [CHAINS];
    int listed_inversions [CHAINS];
    int rows [CHAINS];

    task automatic read_listing(string path);
        int file;
        string line;
        string cell_name;
        string branch;
        int chain;
        int position;
        int inversions;
        int line_number = 1;

        file = $fopen(path, "r");
        if (file == 0) begin
            $error("cannot open chain listing %s", path);
            $finish;
        end
        foreach (listed_length[k]) begin
            listed_length[k] = 0;
            listed_inversions[k] = -1;
            rows[k] = 0;
        end

        void'($fgets(line, file));
        while ($fgets(line, file)) begin
            line_number++;
            if (line.len() <= 1) continue;
            if ($sscanf(line, "%d %d %s %s %d", chain, position, cell_name, branch, inversions) != 5
                || chain < 0 || chain >= CHAINS || position < 0) begin
                $display("listing line %0d not understood: %s", line_number, line);
                errors++;
                continue;
            end
            rows[chain]++;
            if (position + 1 > listed_length[chain]) begin
                listed_length[chain] = position + 1;
                listed_inversions[chain] = inversions;
            end
        end
        $fclose(file);

        foreach (listed_length[k]) begin
            if (rows[k] == 0) begin
                $display("chain %0d is missing from the listing", k);
                errors++;
            end
            else if (rows[k] != listed_length[k]) begin
                $display("chain %0d has %0d rows in the listing but its last position is %0d",
                         k, rows[k], listed_length[k] - 1);
                errors++;
            end
            else if (listed_length[k] > LONGEST) begin
                $display("chain %0d is listed with %0d cells, more than the %0d this bench can measure",
                         k, listed_length[k], LONGEST);
                errors++;
            end
        end
    endtask

    // Wrapper serial port
    // Inputs change on the falling edge. wr_so changes there too, so a step returns it as the
    // next rising edge sees it, which is the bit that this step's shift moves out.
    task automatic wir_step(input bit capture, input bit shift, input bit update, input bit serial_in,
                            output bit serial_out);
        @(negedge wrck);
        {wr_select_wir, wr_capture, wr_shift, wr_update, wr_si} = {1'b1, capture, shift, update, serial_in};
        @(posedge wrck);
        serial_out = wr_so_strobe;
    endtask

    task automatic wir_load(bit [2:0] code);
        bit [2:0] shifted_out;
        bit unused;

        wir_step(1, 0, 0, 0, unused);
        for (int i = 0; i < 3; i++) begin
            wir_step(0, 1, 0, code[i], shifted_out[i]);
        end
        wir_step(0, 0, 1, 0, unused);
        @(negedge wrck);
        {wr_select_wir, wr_capture, wr_shift, wr_update, wr_si} = '0;

        if (shifted_out !== WIR_CAPTURE) begin
            $display("WIR capture shifted out %b, expected %b", shifted_out, WIR_CAPTURE);
            errors++;
        end
    endtask

    // Markers
    // Every chain gets its own pseudo-random marker, so a chain that carries another chain's
    // marker is told apart from a broken one.
    logic [CHAINS-1:0] applied [WINDOW];
    logic [CHAINS-1:0] seen [WINDOW];

    function automatic logic [CHAINS-1:0] marker_bits(int cycle);
        logic [CHAINS-1:0] bits;
        for (int k = 0; k < CHAINS; k++) begin
            logic [31:0] state = {16'(k), 16'(cycle)};
            state ^= state >> 16;
            state *= 32'h85eb_ca6b;
            state ^= state >> 13;
            state *= 32'hc2b2_ae35;
            state ^= state >> 16;
            bits[k] = state[0];
        end
        return bits;
    endfunction

    // Two chains whose markers were equal or complementary could be swapped unnoticed
    task automatic check_markers();
        logic [CHAINS-1:0] bits [MARKER];
        for (int t = 0; t < MARKER; t++) bits[t] = marker_bits(t);
        for (int j = 0; j < CHAINS; j++) begin
            for (int k = j + 1; k < CHAINS; k++) begin
                int equal = 0;
                for (int t = 0; t < MARKER; t++) equal += int'(bits[t][j] == bits[t][k]);
                if (equal == 0 || equal == MARKER) begin
                    $display("markers of chains %0d and %0d cannot be told apart", j, k);
                    errors++;
                end
            end
        end
    endtask

    // scan_out[out_chain] against scan_in[in_chain], delayed and inverted
    // The whole window is compared when a chain is measured, and the marker alone when we look
    // for a marker that arrived on the wrong output.
    function automatic bit follows(int out_chain, int in_chain, int delay, bit parity, bit whole_window);
        int first = whole_window ? 0 : delay;
        int last = whole_window ? WINDOW : delay + MARKER;
        for (int t = first; t < last; t++) begin
            logic expected = (t >= delay ? applied[t - delay][in_chain] : 1'b0) ^ parity;
            if (seen[t][out_chain] !== expected) return 0;
        end
        return 1;
    endfunction

    function automatic string polarity_name(bit parity);
        return parity ? "inverted" : "straight";
    endfunction

    // Measurement
    int length_count [int];

    task automatic measure_chain(int k);
        int found_delay = -1;
        bit found_parity;
        bit listed_parity = 1'(listed_inversions[k]);
        int zeros = 0;
        int ones = 0;
        int unknowns = 0;

        for (int delay = 1; delay <= LONGEST && found_delay < 0; delay++) begin
            for (int parity = 0; parity < 2; parity++) begin
                if (follows(k, k, delay, 1'(parity), 1)) begin
                    found_delay = delay;
                    found_parity = 1'(parity);
                    break;
                end
            end
        end

        if (found_delay > 0) begin
            length_count[found_delay]++;
            if (found_delay == listed_length[k] && found_parity == listed_parity) begin
                $display("chain %2d  listed %0d %s  measured %0d %s  ok", k, listed_length[k],
                         polarity_name(listed_parity), found_delay, polarity_name(found_parity));
                return;
            end
            $display("chain %2d  listed %0d %s  measured %0d %s  %s", k, listed_length[k],
                     polarity_name(listed_parity), found_delay, polarity_name(found_parity),
                     found_delay > listed_length[k] ? "TOO LONG" :
                     found_delay < listed_length[k] ? "TOO SHORT" : "WRONG POLARITY");
            errors++;
            return;
        end

        // No clean delay, so look for another chain's marker and describe the output
        for (int other = 0; other < CHAINS; other++) begin
            if (other == k) continue;
            for (int delay = 1; delay <= LONGEST; delay++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    if (follows(k, other, delay, 1'(parity), 0)) begin
                        $display("chain %2d  listed %0d  BROKEN, scan_out[%0d] carries the marker of scan_in[%0d] after %0d cycles",
                                 k, listed_length[k], k, other, delay);
                        errors++;
                        return;
                    end
                end
            end
        end
        foreach (seen[t]) begin
            case (seen[t][k])
                1'b0: zeros++;
                1'b1: ones++;
                default: unknowns++;
            endcase
        end
        $display("chain %2d  listed %0d  BROKEN, no marker at scan_out[%0d] (%0d cycles at 0, %0d at 1, %0d unknown)",
                 k, listed_length[k], k, zeros, ones, unknowns);
        errors++;
    endtask

    initial begin
        string listing;
        real shift_start;

        if (!$value$plusargs("chains=%s", listing)) begin
            $error("no chain listing given (+chains=FILE)");
            $finish;
        end
        read_listing(listing);
        check_markers();

        // Resets from an unknown start
        #1;
        wrstn = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #100;
        @(negedge wrck);
        wrstn = 1'b1;
        repeat (2) @(negedge wrck);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(negedge wrck);

        wir_load(WP_INTEST);
        repeat (4) @(negedge wrck);

        // Flush, then marker
        // The flush is as long as the longest chain the window can measure, so no chain
        // still holds its unknown start when the window opens.
        @(negedge clk);
        shift_start = $realtime;
        scan_en = 1'b1;
        scan_in = '0;
        repeat (LONGEST) @(negedge clk);

        for (int t = 0; t < WINDOW; t++) begin
            seen[t] = scan_out;
            applied[t] = t < MARKER ? marker_bits(t) : '0;
            scan_in = applied[t];
            @(negedge clk);
        end
        scan_en = 1'b0;
        $display("shifted %0d cycles at 100 MHz from %0.1f ns", LONGEST + WINDOW, shift_start);

        // Results
        for (int k = 0; k < CHAINS; k++) begin
            if (rows[k] > 0) measure_chain(k);
        end
        foreach (length_count[length]) begin
            $display("length %0d: %0d chains", length, length_count[length]);
        end

        if (errors == 0) $display("SCAN SHIFT PASS: %0d chains flushed and measured as listed", CHAINS);
        else $error("SCAN SHIFT FAIL: %0d errors", errors);
        $finish;
    end

endmodule
