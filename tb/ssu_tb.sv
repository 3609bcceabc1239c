// Self-checking top-level testbench of the scatter store unit
`timescale 1ns/1ps

module ssu_tb;
  import ssu_ref_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic wrck = 1'b0;
  logic wrstn = 1'b0;

  // Sequencer
  logic seq_valid = 1'b0;
  wire seq_ready;
  logic [47:0] seq_base = '0;
  logic [511:0] seq_index = '0;
  logic [511:0] seq_data = '0;
  logic [15:0] seq_mask = '0;
  logic [1:0] seq_width = '0;
  logic [7:0] seq_age = '0;

  // DTLB
  wire tlb_req_valid;
  wire [15:0] tlb_req_mask;
  wire [575:0] tlb_req_vpn;
  logic [511:0] tlb_resp_ppn = '0;

  // L1 store pipe
  wire l1_valid;
  logic l1_ready = 1'b0;
  wire [37:0] l1_line;
  wire [511:0] l1_data;
  wire [63:0] l1_mask;

  // Load probes
  logic [1:0] probe_valid = '0;
  logic [75:0] probe_line = '0;
  logic [15:0] probe_granule = '0;
  logic [15:0] probe_age = '0;
  wire [1:0] probe_answer_valid;
  wire [1:0] probe_replay;

  // Configuration ring
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_si = 1'b0;
  wire ring_so;

  // Wrapper
  logic wr_select_wir = 1'b0;
  logic wr_shift = 1'b0;
  logic wr_capture = 1'b0;
  logic wr_update = 1'b0;
  logic wr_si = 1'b0;
  wire wr_so;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  ssu dut (
    .clk(clk),
    .rst_n(rst_n),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_base(seq_base),
    .seq_index(seq_index),
    .seq_data(seq_data),
    .seq_mask(seq_mask),
    .seq_width(seq_width),
    .seq_age(seq_age),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_mask(tlb_req_mask),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_resp_ppn(tlb_resp_ppn),
    .l1_valid(l1_valid),
    .l1_ready(l1_ready),
    .l1_line(l1_line),
    .l1_data(l1_data),
    .l1_mask(l1_mask),
    .probe_valid(probe_valid),
    .probe_line(probe_line),
    .probe_granule(probe_granule),
    .probe_age(probe_age),
    .probe_answer_valid(probe_answer_valid),
    .probe_replay(probe_replay),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .wrck(wrck),
    .wrstn(wrstn),
    .wr_select_wir(wr_select_wir),
    .wr_shift(wr_shift),
    .wr_capture(wr_capture),
    .wr_update(wr_update),
    .wr_si(wr_si),
    .wr_so(wr_so),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.25;
  real ring_period_ns = 10.01;
  real wrck_period_ns = 20.0;

  // The monitor samples every port this long before each rising clk edge,
  // and no bench event is placed inside this window. Inputs change at a
  // fixed fraction of the period after the rising edge.
  localparam real STROBE_NS = 0.01;
  localparam real DRIVE_FRACTION = 0.3;

  // The ring runs 0.1% slow of 100 MHz, so its edges drift across clk and
  // every crossing phase is seen. wrck is placed between clk edges.
  localparam real RING_OFFSET_NS = 3.3;
  localparam real WRCK_OFFSET_NS = 1.025;

  // A one-line micro-op accepted at edge n, with nothing ahead of it, is
  // written at edge n+6+P and offered by the idle drain from cycle n+26+P.
  // Checks of the threshold end a few cycles before that, so that the idle
  // drain cannot stand in for it.
  localparam int WRITE_CYCLES = 6 + MATRIX_PASSES;
  localparam int IDLE_OFFER_CYCLES = WRITE_CYCLES + 20;
  localparam int QUIET_CYCLES = IDLE_OFFER_CYCLES - 3;

  // One-line rate: a micro-op every P cycles, measured over streams long
  // enough for the buffer to settle at the highest thresholds
  localparam int ONELINE_STREAM = 120;
  localparam int ONELINE_RATE_PCT = 100 / MATRIX_PASSES;

  localparam bit [47:0] REGION_A = 48'h0000_4000_0000;
  localparam bit [47:0] REGION_B = 48'h0000_7000_0000;
  localparam bit [47:0] REGION_C = 48'h0000_9000_0000;
  localparam bit [47:0] REGION_FAR = 48'h0000_B000_0000;
  localparam bit [47:0] REGION_PINNED = 48'h0000_D000_0000;

  ssu_model model;
  int errors = 0;
  bit finished = 0;
  real watchdog_ns = 150000.0;

  // Random stimulus of the bench's own, so runs repeat in every simulator. It
  // is a class because the simulator then compiles each function once instead
  // of inlining it at every call.
  class stimulus;
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
    bit [47:0] region = REGION_A;
    int pages = 8;
    page_map map;

    function longint unsigned random64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'((random64() >> 16) % longint'(limit));
    endfunction

    function bit [511:0] random512();
      bit [511:0] value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = random64();
      return value;
    endfunction

    // Micro-op generation
    function micro_op random_fields();
      micro_op op;
      op = new();
      op.base = 48'(random64());
      for (int slot = 0; slot < SLOTS; slot++) begin
        op.index[slot] = 32'(random64());
        op.data[slot] = 32'(random64());
      end
      op.mask = 16'(random64());
      op.width = 2'(random64());
      return op;
    endfunction

    function void set_element(micro_op op, int element, bit [47:0] target);
      longint difference;
      int size;
      int slot;
      size = (op.width == 2'd3) ? 8 : (1 << op.width);
      slot = (op.width == 2'd3) ? 2 * element : element;
      difference = longint'(target) - longint'(op.base);
      op.index[slot] = 32'(difference / size);
      op.mask[element] = 1'b1;
    endfunction

    function bit [47:0] line_address(bit [47:0] base_region, int page, int line);
      return base_region + 48'(page) * 48'h1000 + 48'(line) * 48'd64;
    endfunction

    // A micro-op whose active elements touch exactly `lines` virtual lines
    function micro_op build_op(int lines, int width, int active);
      micro_op op;
      bit [47:0] line_va [$];
      bit [47:0] candidate;
      int elements;
      int size;
      int count;
      int order [$];
      int swap;
      int other;
      bit seen;
      op = random_fields();
      op.width = width[1:0];
      elements = (width == 3) ? 8 : 16;
      size = (width == 3) ? 8 : (1 << width);
      if (lines > elements) lines = elements;
      if (lines < 1) lines = 1;
      while (line_va.size() < lines) begin
        candidate = line_address(region, random_below(pages), random_below(64));
        seen = 0;
        foreach (line_va[i]) if (line_va[i] == candidate) seen = 1;
        if (!seen) line_va.push_back(candidate);
      end
      count = (active > 0) ? active : lines + random_below(elements - lines + 1);
      if (count < lines) count = lines;
      if (count > elements) count = elements;
      for (int e = 0; e < elements; e++) order.push_back(e);
      for (int e = elements - 1; e > 0; e--) begin
        other = random_below(e + 1);
        swap = order[e];
        order[e] = order[other];
        order[other] = swap;
      end
      op.base = region + 48'(random_below(65536)) - 48'h8000;
      op.base[2:0] = 3'b000;
      op.mask = (width == 3) ? {8'(random64()), 8'h00} : 16'h0000;
      for (int i = 0; i < count; i++)
        set_element(op, order[i], line_va[(i < lines) ? i : random_below(lines)] + 48'(random_below(64 / size) * size));
      return op;
    endfunction

    // Sixteen words of one line
    function micro_op full_line_op(bit [47:0] line_va);
      micro_op op;
      int order [16];
      int other;
      int swap;
      op = random_fields();
      op.width = 2'd2;
      op.mask = 16'h0000;
      op.base = line_va - 48'h40;
      for (int e = 0; e < 16; e++) order[e] = e;
      for (int e = 15; e > 0; e--) begin
        other = random_below(e + 1);
        swap = order[e];
        order[e] = order[other];
        order[other] = swap;
      end
      for (int e = 0; e < 16; e++) set_element(op, e, line_va + 48'(4 * order[e]));
      return op;
    endfunction

    // One element at a byte offset of a line
    function micro_op small_op(bit [47:0] line_va, int offset, int width);
      micro_op op;
      int element;
      op = random_fields();
      op.width = width[1:0];
      op.mask = (width == 3) ? {8'(random64()), 8'h00} : 16'h0000;
      op.base = line_va - 48'h1000;
      element = random_below((width == 3) ? 8 : 16);
      set_element(op, element, line_va + 48'(offset));
      return op;
    endfunction

    // Two elements on synonym pages: two virtual lines, one physical line
    function micro_op synonym_op();
      micro_op op;
      int page;
      int line;
      int synonym_page;
      op = random_fields();
      op.width = 2'd2;
      op.mask = 16'h0000;
      page = random_below(pages);
      line = random_below(64);
      op.base = region;
      set_element(op, random_below(8), line_address(region, page, line) + 48'(4 * random_below(16)));
      synonym_page = page + (1 << SYNONYM_BIT);
      set_element(op, 8 + random_below(8), line_address(region, synonym_page, line) + 48'(4 * random_below(16)));
      return op;
    endfunction

    function void shuffle(ref int order [$], input int count);
      int other;
      int swap;
      order.delete();
      for (int i = 0; i < count; i++) order.push_back(i);
      for (int i = count - 1; i > 0; i--) begin
        other = random_below(i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    endfunction

    // Words on `lines` virtual lines, the last of them a synonym of the first
    function micro_op synonym_group_op(int lines);
      micro_op op;
      bit [47:0] line_va [$];
      bit [47:0] candidate;
      int order [$];
      bit seen;
      op = random_fields();
      op.width = 2'd2;
      op.mask = 16'h0000;
      op.base = region;
      while (line_va.size() < lines - 1) begin
        candidate = line_address(region, random_below(pages), random_below(64));
        seen = 0;
        foreach (line_va[i]) if (line_va[i] == candidate) seen = 1;
        if (!seen) line_va.push_back(candidate);
      end
      line_va.push_back(line_va[0] + (48'h1 << (12 + SYNONYM_BIT)));
      shuffle(order, 16);
      for (int i = 0; i < 16; i++)
        set_element(op, order[i], line_va[(i < lines) ? i : random_below(lines)] + 48'(4 * random_below(16)));
      return op;
    endfunction

    // The 16 slots in eight pairs, by one round of a round-robin. The lower
    // slot of a pair writes a byte in a word of low_va and the higher slot
    // the same byte of the word with word_flip applied, in high_va. Lower
    // slots take the words whose word_flip bits equal low_value.
    function micro_op paired_op(int round, bit [47:0] low_va, bit [47:0] high_va, bit [3:0] word_flip, bit low_value);
      micro_op op;
      int order [$];
      int words [$];
      int first;
      int second;
      int lane;
      op = random_fields();
      op.width = 2'd0;
      op.mask = 16'h0000;
      op.base = low_va;
      shuffle(order, 16);
      foreach (order[i])
        if ((4'(order[i]) & word_flip) == (low_value ? word_flip : 4'h0)) words.push_back(order[i]);
      for (int i = 0; i < 8; i++) begin
        first = (i == 0) ? 15 : (round + i) % 15;
        second = (i == 0) ? round : (round + 15 - i) % 15;
        lane = random_below(4);
        set_element(op, (first < second) ? first : second, low_va + 48'(4 * words[i] + lane));
        set_element(op, (first < second) ? second : first, high_va + 48'(4 * (words[i] ^ int'(word_flip)) + lane));
      end
      return op;
    endfunction

    // One word in each granule of a line that the mask selects
    function micro_op granule_op(bit [47:0] line_va, bit [7:0] granules);
      micro_op op;
      int order [$];
      int used;
      op = random_fields();
      op.width = 2'd2;
      op.mask = 16'h0000;
      op.base = line_va;
      shuffle(order, 16);
      used = 0;
      for (int g = 0; g < 8; g++) begin
        if (!granules[g]) continue;
        set_element(op, order[used], line_va + 48'(8 * g + 4 * random_below(2)));
        used++;
      end
      return op;
    endfunction

    function micro_op misalign(micro_op op);
      if (op.width == 2'd0) op.width = 2'd1;
      if (op.empty()) op.mask[0] = 1'b1;
      case (op.width)
        2'd1: op.base = op.base + 48'd1;
        2'd2: op.base = op.base + 48'd2;
        default: op.base = op.base + 48'd4;
      endcase
      return op;
    endfunction

    function micro_op build_hot(bit [47:0] line_va);
      micro_op op;
      int width;
      int size;
      int count;
      op = random_fields();
      width = random_below(3);
      size = 1 << width;
      count = 1 + random_below(4);
      op.width = width[1:0];
      op.mask = 16'h0000;
      op.base = line_va;
      for (int i = 0; i < count; i++)
        set_element(op, random_below(16), line_va + 48'(size * random_below(64 / size)));
      return op;
    endfunction

    function bit [WBR_LENGTH-1:0] random_wbr();
      bit [64*46-1:0] value;
      for (int i = 0; i < 46; i++) value[64*i +: 64] = random64();
      return value[WBR_LENGTH-1:0];
    endfunction
  endclass

  stimulus stim;

  // Verdict
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    if (errors >= 60) finish_run();
  endfunction

  function automatic void flush_model_errors();
    while (model.error_text.size() > 0) fail(model.error_text.pop_front());
  endfunction

  // Clocks
  bit clk_run = 1;
  longint cycle = 0;
  longint wrck_edges = 0;
  real ring_step_edge_ns = 0.0;
  bit wr_so_strobe = 1'b0;
  real wrck_fall_ns = -1.0;

  task automatic core_clock();
    longint rise;
    real next;
    rise = 0;
    forever begin
      if (!clk_run) begin
        wait (clk_run);
        rise = longint'($rtoi($realtime / period_ns));
        while ((real'(rise) + 0.5) * period_ns - STROBE_NS <= $realtime) rise++;
      end
      next = (real'(rise) + 0.5) * period_ns;
      if (next - STROBE_NS > $realtime) #(next - STROBE_NS - $realtime);
      strobe();
      #(STROBE_NS);
      cycle++;
      clk = 1'b1;
      #(DRIVE_FRACTION * period_ns);
      drive();
      #((0.5 - DRIVE_FRACTION) * period_ns);
      clk = 1'b0;
      rise++;
    end
  endtask

  task automatic ring_clock();
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  // wr_so is strobed in the time step of the rising edge, before the design
  // sees the edge, as the next wrapper on wrck would take it.
  task automatic wrapper_clock();
    #(WRCK_OFFSET_NS);
    forever begin
      wr_so_strobe = wr_so;
      wrck = 1'b1;
      wrck_edges++;
      #(wrck_period_ns / 2.0);
      wrck_fall_ns = $realtime;
      wrck = 1'b0;
      #(wrck_period_ns / 2.0);
    end
  endtask

  task automatic watchdog();
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  endtask

  // Bench state of the monitor, drivers and tests
  bit checks_on = 0;
  bit bench_drives_ports = 1;
  bit [2:0] instruction = WS_BYPASS;
  int epoch = 0;
  bit core_live = 0;
  longint live_edge = -1;
  real restart_guard_ns = 0.0;
  int age_now = 1000;

  // Sequencer driver
  typedef enum int {TRAFFIC_NONE, TRAFFIC_RANDOM, TRAFFIC_WORKLOAD} traffic_t;
  traffic_t traffic = TRAFFIC_NONE;
  micro_op seq_queue [$];
  micro_op offer;
  bit offer_active = 0;
  bit offer_taken = 0;
  longint offer_edge = 0;
  int knob_lines_max = 4;
  int knob_widths = 4'b1111;
  int knob_misaligned_pct = 0;
  int knob_empty_pct = 0;
  int knob_synonym_pct = 0;

  // Acceptance statistics
  int accept_count = 0;
  longint accept_first_edge = -1;
  longint accept_last_edge = -1;
  int accept_last_serial = 0;
  longint accept_wait_max = 0;
  int dropped_expected = 0;
  real drop_times [$];
  bit [37:0] recent_lines [$];

  // Lowest one-line rate. It is kept here because the simulator read a local
  // of test_oneline back at its initial value after the loops.
  int oneline_lowest = -1;

  // DTLB model
  bit tlb_pipe_valid [2];
  bit [15:0] tlb_pipe_mask [2];
  bit [575:0] tlb_pipe_vpn [2];
  micro_op tlb_expect [$];
  int tlb_expect_id [$];
  longint request_cycle [int];

  // Request spacing, checked from an empty unit that holds all its credits
  bit spacing_check = 0;
  longint spacing_start_edge = -1;
  longint spacing_last_request = -1;
  int spacing_last_lines = 0;
  int spacing_lines_sent = 0;
  int spacing_transfers_base = 0;
  int transfers_at_edge [longint];
  int spacing_exact = 0;
  int spacing_requests = 0;

  // L1 model
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_DROPS, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_pct = 70;
  longint ready_low_from = -1;
  longint ready_low_to = -1;
  bit l1_hold_check = 0;
  int l1_hold_epoch = 0;
  bit [37:0] held_line;
  bit [511:0] held_data;
  bit [63:0] held_mask;
  int transfers = 0;
  longint transfer_last_edge = -1;
  bit log_transfers = 0;
  bit [37:0] log_line [$];
  bit [63:0] log_mask [$];
  longint log_edge [$];
  bit [37:0] offer_log_line [$];
  longint offer_log_cycle [$];
  bit offer_held = 0;
  bit watch_offers = 0;
  longint offer_first_edge = -1;
  int store_transfer_first [int];

  // Probe model
  int probe_pct = 0;
  bit probe_same_line = 0;
  longint sched_edge [$];
  int sched_port [$];
  bit [37:0] sched_line [$];
  bit [7:0] sched_granules [$];
  int sched_serial [$];
  bit sched_replay [$];
  int probe_serial_driven [2];
  bit probe_replay_known [2];
  bit record_valid [8][2];
  longint record_edge [8][2];
  int record_epoch [8][2];
  bit record_live [8][2];
  bit record_must [8][2];
  bit record_may [8][2];
  longint latency_edge [2] = '{-1, -1};
  longint last_probe_edge [2] = '{-100, -100};
  int latency_worst = 0;
  int latency_samples = 0;
  int answers_checked = 0;
  int must_checked = 0;
  int clean_checked = 0;

  // Macro clocks. The counts are copied at every strobe, clear of any clk
  // edge, and a window is compared with the reference model only when it
  // starts from an empty, running core and ends drained.
  longint read_seen [MACROS];
  longint write_seen [MACROS];
  longint read_base [MACROS];
  longint write_base [MACROS];
  bit clocks_exact = 0;
  int clock_windows = 0;
  longint reads_checked = 0;
  longint writes_checked = 0;
  bit bist_exact = 0;
  longint bist_read_base [MACROS];
  longint bist_write_base [MACROS];
  int bist_windows = 0;

  // Offsets of single probes swept with the reset threshold, and ring values written
  int sweep_offsets [] = '{0, 3, 8, 16, 24, 26, 27, 30};
  bit [5:0] ring_thresholds [] = '{6'd37, 6'd0, 6'd5, 6'd32, 6'd63};
  int synonym_group_lines [] = '{4, 12, 5, 13, 6, 14, 7, 15};

  // Request spacing cases: one-line micro-ops held in the buffer, one-line
  // micro-ops right ahead of B, and B's width, lines and elements
  int spacing_cases [9][5] = '{'{24, 1, 2, 3, 10}, '{24, 1, 2, 7, 16}, '{24, 1, 3, 4, 8}, '{25, 2, 3, 5, 8},
                               '{20, 3, 2, 9, 12}, '{16, 4, 2, 2, 16}, '{28, 2, 3, 1, 8}, '{26, 1, 2, 4, 6},
                               '{22, 1, 1, 6, 14}};

  // Monitor: runs just before every rising clk edge
  function automatic void strobe();
    longint at_edge;
    at_edge = cycle + 1;

    for (int k = 0; k < MACROS; k++) begin
      read_seen[k] = macro_clock_pkg::read_edges[k];
      write_seen[k] = macro_clock_pkg::write_edges[k];
    end

    tlb_pipe_valid[1] = tlb_pipe_valid[0];
    tlb_pipe_mask[1] = tlb_pipe_mask[0];
    tlb_pipe_vpn[1] = tlb_pipe_vpn[0];
    tlb_pipe_valid[0] = 1'b0;
    model.begin_edge();
    if (!checks_on) return;

    if (!rst_n || instruction_isolates(instruction)) check_controls_low("reset or isolation");
    if ($realtime < restart_guard_ns) check_controls_low("the first two cycles after a test instruction ended");
    if (!instruction_functional(instruction) || !bench_drives_ports) begin
      l1_hold_check = 0;
      for (int p = 0; p < 2; p++) record_valid[at_edge % 8][p] = 1'b0;
      return;
    end

    if (rst_n && $isunknown({seq_ready, tlb_req_valid, l1_valid, probe_answer_valid, probe_replay}))
      fail("control output unknown after reset");
    if (rst_n && seq_ready === 1'b1 && !core_live) begin
      core_live = 1;
      live_edge = at_edge;
      start_clock_window();
    end

    monitor_l1(at_edge);
    monitor_sequencer(at_edge);
    monitor_tlb(at_edge);
    monitor_probes(at_edge);
    flush_model_errors();
  endfunction

  function automatic void check_controls_low(string when);
    if (seq_ready !== 1'b0 || tlb_req_valid !== 1'b0 || l1_valid !== 1'b0 || probe_answer_valid !== 2'b00)
      fail($sformatf("control outputs not low in %s: seq_ready %b tlb_req_valid %b l1_valid %b probe_answer_valid %b",
                     when, seq_ready, tlb_req_valid, l1_valid, probe_answer_valid));
  endfunction

  // Macro clock windows
  function automatic void start_clock_window();
    for (int k = 0; k < MACROS; k++) begin
      read_base[k] = read_seen[k];
      write_base[k] = write_seen[k];
    end
    model.clear_clocks();
    clocks_exact = 1;
  endfunction

  function automatic void check_clock_window(string when);
    longint reads;
    longint writes;
    if (!clocks_exact || !model.empty()) return;
    for (int k = 0; k < MACROS; k++) begin
      reads = read_seen[k] - read_base[k];
      writes = write_seen[k] - write_base[k];
      if (reads != model.expected_reads[k])
        fail($sformatf("macro %0d: %0d read clock edges %s, the lines taken imply %0d", k, reads, when, model.expected_reads[k]));
      if (writes != model.expected_writes[k])
        fail($sformatf("macro %0d: %0d write clock edges %s, the lines taken imply %0d", k, writes, when, model.expected_writes[k]));
      reads_checked += model.expected_reads[k];
      writes_checked += model.expected_writes[k];
    end
    clock_windows++;
    start_clock_window();
  endfunction

  // The BIST runs the same steps on every macro at once
  function automatic void start_bist_window(bit idle);
    bist_exact = idle;
    for (int k = 0; k < MACROS; k++) begin
      bist_read_base[k] = read_seen[k];
      bist_write_base[k] = write_seen[k];
    end
  endfunction

  function automatic void check_bist_window(string when);
    longint reads;
    longint writes;
    if (!bist_exact) return;
    bist_exact = 0;
    for (int k = 0; k < MACROS; k++) begin
      reads = read_seen[k] - bist_read_base[k];
      writes = write_seen[k] - bist_write_base[k];
      if (reads == 0 || writes == 0 || reads != read_seen[0] - bist_read_base[0] || writes != write_seen[0] - bist_write_base[0])
        fail($sformatf("BIST %s: macro %0d had %0d read and %0d write clock edges, macro 0 %0d and %0d", when, k, reads, writes,
                       read_seen[0] - bist_read_base[0], write_seen[0] - bist_write_base[0]));
    end
    $display("note: BIST %s: %0d read and %0d write clock edges on each macro", when,
             read_seen[0] - bist_read_base[0], write_seen[0] - bist_write_base[0]);
    bist_windows++;
  endfunction

  // Every macro model has found its number in its instance path
  function automatic void check_macro_models();
    if (macro_clock_pkg::unnumbered != 0)
      fail($sformatf("%0d macro models found no g_macro number in their instance paths", macro_clock_pkg::unnumbered));
    for (int k = 0; k < macro_clock_pkg::MACRO_SLOTS; k++)
      if (macro_clock_pkg::instances[k] != ((k < MACROS) ? 1 : 0))
        fail($sformatf("%0d macro models numbered %0d", macro_clock_pkg::instances[k], k));
  endfunction

  function automatic void monitor_l1(longint at_edge);
    if (l1_hold_check && l1_hold_epoch == epoch) begin
      if (l1_valid !== 1'b1 || l1_line !== held_line || l1_data !== held_data || l1_mask !== held_mask)
        fail("l1_ outputs changed while l1_valid was high and l1_ready low");
    end
    l1_hold_check = (l1_valid === 1'b1) && !l1_ready;
    l1_hold_epoch = epoch;
    held_line = l1_line;
    held_data = l1_data;
    held_mask = l1_mask;
    if (l1_valid === 1'b1) model.observe_line(l1_line, l1_data, l1_mask);
    if (l1_valid === 1'b1 && watch_offers && offer_first_edge < 0) offer_first_edge = at_edge;
    if (l1_valid === 1'b1 && log_transfers && !offer_held) begin
      offer_log_line.push_back(l1_line);
      offer_log_cycle.push_back(at_edge);
    end
    offer_held = (l1_valid === 1'b1) && !l1_ready;
    if (l1_valid === 1'b1 && l1_ready) begin
      model.take_line(l1_line, l1_data, l1_mask);
      transfers++;
      transfer_last_edge = at_edge;
      foreach (model.last_stores[i])
        if (!store_transfer_first.exists(model.last_stores[i])) store_transfer_first[model.last_stores[i]] = transfers;
      if (log_transfers) begin
        log_line.push_back(l1_line);
        log_mask.push_back(l1_mask);
        log_edge.push_back(at_edge);
      end
    end
    if (spacing_check) transfers_at_edge[at_edge] = transfers;
  endfunction

  function automatic void monitor_sequencer(longint at_edge);
    bit [37:0] line;
    int id;
    if (!(seq_valid && seq_ready === 1'b1)) return;
    if (!offer_active) begin
      fail("micro-op accepted that the bench did not offer");
      return;
    end
    id = model.accept(offer, at_edge);
    offer_taken = 1;
    accept_count++;
    if (accept_first_edge < 0) accept_first_edge = at_edge;
    accept_last_edge = at_edge;
    accept_last_serial = offer.serial;
    if (at_edge - offer_edge > accept_wait_max) accept_wait_max = at_edge - offer_edge;
    if (offer.misaligned()) begin
      dropped_expected++;
      drop_times.push_back($realtime);
    end else if (!offer.empty()) begin
      tlb_expect.push_back(offer);
      tlb_expect_id.push_back(id);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!offer.slot_active(slot)) continue;
        line = model.map.physical(offer.slot_address(slot)) >> 6;
        recent_lines.push_back(line);
        if (recent_lines.size() > 48) void'(recent_lines.pop_front());
      end
    end
  endfunction

  function automatic void monitor_tlb(longint at_edge);
    micro_op op;
    int id;
    bit [47:0] address;
    if (tlb_req_valid !== 1'b1) return;
    tlb_pipe_valid[0] = 1'b1;
    tlb_pipe_mask[0] = tlb_req_mask;
    tlb_pipe_vpn[0] = tlb_req_vpn;
    if (tlb_expect.size() == 0) begin
      fail("DTLB request with no accepted micro-op that writes");
      return;
    end
    op = tlb_expect.pop_front();
    id = tlb_expect_id.pop_front();
    request_cycle[id] = at_edge;
    if (spacing_check) check_spacing(op, model.store_edge[id], at_edge);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!op.slot_active(slot)) continue;
      address = op.slot_address(slot);
      if (!tlb_req_mask[slot])
        fail($sformatf("DTLB request of age %0d leaves active slot %0d out of tlb_req_mask", op.age, slot));
      else if (tlb_req_vpn[36*slot +: 36] !== address[47:12])
        fail($sformatf("DTLB request of age %0d slot %0d: VPN 0x%09h, expected 0x%09h",
                       op.age, slot, tlb_req_vpn[36*slot +: 36], address[47:12]));
    end
  endfunction

  // Lines that a micro-op counts at C1: its distinct virtual line addresses
  function automatic int counted_lines(micro_op op);
    bit seen [bit [41:0]];
    for (int slot = 0; slot < SLOTS; slot++)
      if (op.slot_active(slot)) seen[op.slot_address(slot) >> 6] = 1'b1;
    return seen.num();
  endfunction

  // Lines taken by the L1 up to edge `at_edge` since the spacing check began
  function automatic int taken_since_start(longint at_edge);
    if (at_edge < spacing_start_edge || !transfers_at_edge.exists(at_edge)) return 0;
    return transfers_at_edge[at_edge] - spacing_transfers_base;
  endfunction

  // A request leaves in the first cycle that is two after its acceptance
  // and max(L', P) after the previous request, once its L credits are free.
  // Free credits are bounded from below by the 32 of an empty unit, less the
  // lines of the requests sent, plus the lines the L1 has taken. Merges and
  // synonyms only add to them. A line taken at edge e is counted only for
  // requests from cycle e+4, a margin over its credit's return in the cycle
  // after the edge.
  function automatic void check_spacing(micro_op op, longint accepted, longint at_edge);
    int lines;
    int free_bound;
    longint earliest;
    lines = counted_lines(op);
    earliest = accepted + 2;
    if (spacing_last_request >= 0 && spacing_last_request + longint'((spacing_last_lines > MATRIX_PASSES) ? spacing_last_lines : MATRIX_PASSES) > earliest)
      earliest = spacing_last_request + longint'((spacing_last_lines > MATRIX_PASSES) ? spacing_last_lines : MATRIX_PASSES);
    free_bound = CREDITS - spacing_lines_sent + taken_since_start(earliest - 4);
    spacing_requests++;
    if (lines <= free_bound) spacing_exact++;
    if (at_edge < earliest)
      fail($sformatf("DTLB request of age %0d (%0d lines) in cycle %0d, before cycle %0d: accepted at edge %0d, previous request in cycle %0d with %0d lines",
                     op.age, lines, at_edge, earliest, accepted, spacing_last_request, spacing_last_lines));
    else if (at_edge > earliest && lines <= free_bound)
      fail($sformatf("DTLB request of age %0d (%0d lines) in cycle %0d, expected in cycle %0d: accepted at edge %0d, previous request in cycle %0d with %0d lines, at least %0d credits free",
                     op.age, lines, at_edge, earliest, accepted, spacing_last_request, spacing_last_lines, free_bound));
    spacing_lines_sent += lines;
    spacing_last_request = at_edge;
    spacing_last_lines = lines;
  endfunction

  function automatic void monitor_probes(longint at_edge);
    int slot;
    bit answer;
    bit replay;
    bit required;
    bit optional;
    bit must;
    bit may;
    slot = int'((at_edge - 4) % 8);
    for (int p = 0; p < 2; p++) begin
      answer = probe_answer_valid[p] === 1'b1;
      replay = probe_replay[p] === 1'b1;
      required = 0;
      optional = 0;
      if (record_valid[slot][p] && record_edge[slot][p] == at_edge - 4 && record_epoch[slot][p] == epoch) begin
        if (record_live[slot][p]) required = 1;
        else optional = 1;
      end
      if (replay && !answer) fail($sformatf("probe_replay[%0d] high without probe_answer_valid", p));
      if (required) begin
        answers_checked++;
        if (!answer)
          fail($sformatf("probe %0d sampled at edge %0d has no answer four cycles later", p, at_edge - 4));
        else if (record_must[slot][p] && !replay)
          fail($sformatf("probe %0d sampled at edge %0d overlaps an older store but did not replay", p, at_edge - 4));
        else if (!record_may[slot][p] && replay)
          fail($sformatf("probe %0d sampled at edge %0d replayed with no older store to its bytes", p, at_edge - 4));
        if (record_must[slot][p]) must_checked++;
        if (!record_may[slot][p]) clean_checked++;
      end else if (optional) begin
        if (answer && replay && !record_may[slot][p])
          fail($sformatf("probe %0d sampled at edge %0d, during restart, replayed on an empty unit", p, at_edge - 4));
      end else if (answer) begin
        fail($sformatf("probe_answer_valid[%0d] with no live probe sampled at edge %0d", p, at_edge - 4));
      end

      // latency of isolated probes
      if (latency_edge[p] >= 0) begin
        if (answer) begin
          if (at_edge - latency_edge[p] > latency_worst) latency_worst = int'(at_edge - latency_edge[p]);
          latency_samples++;
          latency_edge[p] = -1;
        end else if (at_edge - latency_edge[p] > 16) begin
          latency_edge[p] = -1;
        end
      end
    end

    slot = int'(at_edge % 8);
    for (int p = 0; p < 2; p++) begin
      record_valid[slot][p] = probe_valid[p] && rst_n;
      if (!record_valid[slot][p]) continue;
      record_edge[slot][p] = at_edge;
      record_epoch[slot][p] = epoch;
      record_live[slot][p] = core_live;
      model.probe_expect(probe_line[38*p +: 38], probe_granule[8*p +: 8], probe_serial_driven[p], at_edge, must, may);
      model.note_age(probe_serial_driven[p], core_live);
      if (probe_replay_known[p]) begin
        must = 1;
        may = 1;
      end
      record_must[slot][p] = must;
      record_may[slot][p] = may;
      if (latency_edge[p] >= 0) latency_edge[p] = -1;
      else if (core_live && last_probe_edge[p] < at_edge - 8) latency_edge[p] = at_edge;
      last_probe_edge[p] = at_edge;
    end
  endfunction

  // wr_so leaves on the falling wrck edge, or at once when wrstn falls
  always @(wr_so) begin
    if (checks_on && wrstn && $realtime != wrck_fall_ns)
      fail($sformatf("wr_so changed to %b away from a falling wrck edge (wrck %b)", wr_so, wrck));
  end

  // Drivers: run once a cycle, after the rising clk edge
  function automatic void drive();
    if (!bench_drives_ports) return;
    drive_sequencer();
    drive_tlb();
    drive_l1();
    drive_probes();
  endfunction

  function automatic void start_offer(micro_op op);
    offer = op.copy();
    age_now++;
    offer.serial = age_now;
    offer.age = age_now[7:0];
    model.make_distinct(offer);
    offer_active = 1;
    offer_edge = cycle + 1;
  endfunction

  function automatic void drive_sequencer();
    if (offer_active && offer_taken) offer_active = 0;
    offer_taken = 0;
    if (!offer_active) begin
      if (seq_queue.size() > 0) start_offer(seq_queue.pop_front());
      else if (traffic != TRAFFIC_NONE) start_offer(generate_op());
    end
    if (offer_active) begin
      seq_valid = 1'b1;
      seq_base = offer.base;
      seq_index = offer.index_bus();
      seq_data = offer.data_bus();
      seq_mask = offer.mask;
      seq_width = offer.width;
      seq_age = offer.age;
    end else begin
      seq_valid = 1'b0;
      seq_base = 48'(stim.random64());
      seq_index = stim.random512();
      seq_data = stim.random512();
      seq_mask = 16'(stim.random64());
      seq_width = 2'(stim.random64());
      seq_age = 8'(stim.random64());
    end
  endfunction

  function automatic void drive_tlb();
    bit [511:0] response;
    response = stim.random512();
    if (tlb_pipe_valid[1])
      for (int slot = 0; slot < SLOTS; slot++)
        if (tlb_pipe_mask[1][slot]) response[32*slot +: 32] = model.map.ppn(tlb_pipe_vpn[1][36*slot +: 36]);
    tlb_resp_ppn = response;
  endfunction

  function automatic void drive_l1();
    longint at_edge;
    at_edge = cycle + 1;
    case (ready_mode)
      READY_ALWAYS: l1_ready = 1'b1;
      READY_RANDOM: l1_ready = stim.random_below(100) < ready_pct;
      READY_DROPS: l1_ready = !l1_ready || stim.random_below(100) >= ready_pct;
      READY_LOW: l1_ready = 1'b0;
      default: l1_ready = 1'b1;
    endcase
    if (at_edge >= ready_low_from && at_edge <= ready_low_to) l1_ready = 1'b0;
  endfunction

  function automatic bit [37:0] random_probe_line();
    if (recent_lines.size() > 0 && stim.random_below(100) < 70) return recent_lines[stim.random_below(recent_lines.size())];
    return model.map.physical(stim.region + 48'(stim.random_below(stim.pages)) * 48'h1000 + 48'(stim.random_below(64)) * 48'd64) >> 6;
  endfunction

  function automatic void drive_probes();
    longint at_edge;
    bit [1:0] valid;
    bit [37:0] line [2];
    bit [7:0] granules [2];
    int serial [2];
    at_edge = cycle + 1;
    valid = 2'b00;
    while (sched_edge.size() > 0 && sched_edge[0] < at_edge) begin
      sched_edge.delete(0);
      sched_port.delete(0);
      sched_line.delete(0);
      sched_granules.delete(0);
      sched_serial.delete(0);
      sched_replay.delete(0);
    end
    for (int p = 0; p < 2; p++) begin
      line[p] = 38'(stim.random64());
      granules[p] = 8'(stim.random64());
      serial[p] = age_now;
      probe_replay_known[p] = 0;
      for (int i = 0; i < sched_edge.size(); i++) begin
        if (sched_edge[i] == at_edge && sched_port[i] == p) begin
          valid[p] = 1'b1;
          line[p] = sched_line[i];
          granules[p] = sched_granules[i];
          serial[p] = sched_serial[i];
          probe_replay_known[p] = sched_replay[i];
          sched_edge.delete(i);
          sched_port.delete(i);
          sched_line.delete(i);
          sched_granules.delete(i);
          sched_serial.delete(i);
          sched_replay.delete(i);
          break;
        end
      end
      if (!valid[p] && probe_pct > 0 && stim.random_below(100) < probe_pct) begin
        valid[p] = 1'b1;
        line[p] = (p == 1 && probe_same_line && valid[0]) ? line[0] : random_probe_line();
        granules[p] = 8'(stim.random64());
        serial[p] = age_now - 8 + stim.random_below(11);
        if (serial[p] > probe_age_limit()) serial[p] = probe_age_limit();
      end
      if (valid[p] && serial[p] > age_now) age_now = serial[p];
      probe_serial_driven[p] = serial[p];
    end
    probe_valid = valid;
    probe_line = {line[1], line[0]};
    probe_granule = {granules[1], granules[0]};
    probe_age = {serial[1][7:0], serial[0][7:0]};
  endfunction

  // Random loads stay within 100 ages of the oldest store that may still be
  // waiting or in flight, since ages compare modulo 256.
  function automatic int probe_age_limit();
    int limit;
    limit = model.oldest_pending_serial(age_now) + 100;
    if (offer_active && offer.serial + 100 < limit) limit = offer.serial + 100;
    return limit;
  endfunction

  // A test that knows an older micro-op is still in flight sets must_replay
  function automatic void schedule_probe(longint at_edge, int port, bit [37:0] line, bit [7:0] granules, int serial,
                                         bit must_replay = 0);
    sched_edge.push_back(at_edge);
    sched_port.push_back(port);
    sched_line.push_back(line);
    sched_granules.push_back(granules);
    sched_serial.push_back(serial);
    sched_replay.push_back(must_replay);
  endfunction

  function automatic micro_op generate_op();
    micro_op op;
    int width;
    int elements;
    if (traffic == TRAFFIC_WORKLOAD) return stim.build_op(16, 2, 16);
    if (stim.random_below(100) < knob_synonym_pct) return stim.synonym_op();
    do width = stim.random_below(4); while (!knob_widths[width]);
    elements = (width == 3) ? 8 : 16;
    op = stim.build_op(1 + stim.random_below((knob_lines_max < elements) ? knob_lines_max : elements), width, 0);
    if (stim.random_below(100) < knob_empty_pct) op.mask = (width == 3) ? {8'(stim.random64()), 8'h00} : 16'h0000;
    else if (stim.random_below(100) < knob_misaligned_pct) op = stim.misalign(op);
    return op;
  endfunction

  logic [WBR_LENGTH-1:0] wbr_pins;
  assign wbr_pins = {seq_valid, seq_base, seq_index, seq_data, seq_mask, seq_width, seq_age, seq_ready,
                     tlb_req_valid, tlb_req_mask, tlb_req_vpn, tlb_resp_ppn,
                     l1_valid, l1_line, l1_data, l1_mask, l1_ready,
                     probe_valid, probe_line, probe_granule, probe_age, probe_answer_valid, probe_replay};

  // Pins set by the procedures below. The simulator follows a pin change only
  // when a module process makes it, so every change goes through pin_server.
  logic [4:0] wrapper_pins_next = '0;
  logic [3:0] ring_pins_next = '0;
  logic [2:0] reset_pins_next = '0;
  logic [WBR_LENGTH-1:0] wbr_inputs_next = '0;
  bit wbr_inputs_pending = 0;
  int pin_requests = 0;
  int pin_updates = 0;

  task automatic pin_server();
    bit unused_1;
    bit unused_2;
    bit unused_3;
    bit [15:0] unused_16;
    bit [575:0] unused_576;
    bit [37:0] unused_38;
    bit [511:0] unused_512;
    bit [63:0] unused_64;
    bit [1:0] unused_answer;
    bit [1:0] unused_replay;
    forever begin
      wait (pin_requests != pin_updates);
      {wr_select_wir, wr_shift, wr_capture, wr_update, wr_si} = wrapper_pins_next;
      {ring_shift, ring_capture, ring_update, ring_si} = ring_pins_next;
      {rst_n, ring_rst_n, wrstn} = reset_pins_next;
      if (wbr_inputs_pending) begin
        {seq_valid, seq_base, seq_index, seq_data, seq_mask, seq_width, seq_age, unused_1,
         unused_2, unused_16, unused_576, tlb_resp_ppn,
         unused_3, unused_38, unused_512, unused_64, l1_ready,
         probe_valid, probe_line, probe_granule, probe_age, unused_answer, unused_replay} = wbr_inputs_next;
        wbr_inputs_pending = 0;
      end
      pin_updates = pin_requests;
    end
  endtask

  // Timed procedures of the bench. They sit in a class so that the simulator
  // compiles each one once instead of inlining it at every call.
  class procedures;

    task apply_pins();
      int ticket;
      pin_requests++;
      ticket = pin_requests;
      wait (pin_updates >= ticket);
    endtask

    task set_core_reset(bit value);
      reset_pins_next[2] = value;
      apply_pins();
    endtask

    task set_ring_reset(bit value);
      reset_pins_next[1] = value;
      apply_pins();
    endtask

    task set_wrapper_reset(bit value);
      reset_pins_next[0] = value;
      apply_pins();
    endtask

    // Waiting
    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Returns after the strobe of the edge
    task wait_until_edge(longint target);
      while (cycle < target) @(posedge clk);
    endtask

    task wait_offers_done(int limit);
      for (int i = 0; i < limit; i++) begin
        if (seq_queue.size() == 0 && !offer_active) return;
        @(posedge clk);
      end
      fail($sformatf("micro-ops still waiting at seq_ready after %0d cycles", limit));
    endtask

    task wait_drained(int limit);
      for (int i = 0; i < limit; i++) begin
        if (seq_queue.size() == 0 && !offer_active && model.empty() && tlb_expect.size() == 0) return;
        @(posedge clk);
      end
      fail($sformatf("unit not drained after %0d cycles: %0d bytes pending, %0d translations outstanding",
                     limit, model.pending_bytes, tlb_expect.size()));
    endtask

    task drain_and_check();
      longint reads_before [MACROS];
      longint writes_before [MACROS];
      int epoch_before;
      traffic = TRAFFIC_NONE;
      ready_mode = READY_ALWAYS;
      ready_low_from = -1;
      ready_low_to = -1;
      wait_drained(1500);

      // no macro clock while the unit is idle
      reads_before = read_seen;
      writes_before = write_seen;
      epoch_before = epoch;
      wait_cycles(20);
      if (clocks_exact && epoch == epoch_before && model.empty())
        for (int k = 0; k < MACROS; k++)
          if (read_seen[k] != reads_before[k] || write_seen[k] != writes_before[k])
            fail($sformatf("macro %0d: %0d read and %0d write clock edges in 20 idle cycles", k,
                           read_seen[k] - reads_before[k], write_seen[k] - writes_before[k]));

      model.check_drained();
      flush_model_errors();
      check_clock_window("since the last drain");
    endtask

    function int restart_limit();
      return 64 + $rtoi(16.0 * ring_period_ns / period_ns) + 8;
    endfunction

    task wait_core_ready(int limit, string after);
      for (int i = 0; i < limit; i++) begin
        if (core_live) return;
        @(posedge clk);
      end
      fail($sformatf("seq_ready did not rise within %0d cycles after %s", limit, after));
    endtask

    // A phase inside the clk period, clear of the monitor's strobe
    function real random_phase();
      return 0.02 + real'(stim.random_below(1000)) * (period_ns - 0.06) / 1000.0;
    endfunction

    // Reset or hold of the core
    function void disrupt(bit counters_cleared);
      epoch++;
      core_live = 0;
      clocks_exact = 0;
      model.discard();
      tlb_expect.delete();
      tlb_expect_id.delete();
      spacing_check = 0;
      l1_hold_check = 0;
      latency_edge[0] = -1;
      latency_edge[1] = -1;
      if (counters_cleared) begin
        dropped_expected = 0;
        drop_times.delete();
      end
    endfunction

    // Configuration ring
    // Ring and wrapper inputs change a quarter period after the rising edge,
    // and ring_so is read there too.
    task ring_step(input bit shift, input bit capture, input bit update, input bit serial_in, output bit serial_out);
      @(posedge ring_clk);
      ring_step_edge_ns = $realtime;
      #(ring_period_ns / 4.0);
      serial_out = ring_so;
      ring_pins_next = {shift, capture, update, serial_in};
      apply_pins();
    endtask

    task ring_access(input ring_register_t write_value, input bit update, output ring_register_t read_value,
                     output real capture_ns);
      bit serial_out;
      ring_step(0, 1, 0, 0, serial_out);
      for (int i = 0; i < RING_LENGTH; i++) begin
        ring_step(1, 0, 0, write_value[i], serial_out);
        if (i == 0) capture_ns = ring_step_edge_ns;
        read_value[i] = serial_out;
      end
      if (update) ring_step(0, 0, 1, 0, serial_out);
      ring_step(0, 0, 0, 0, serial_out);
    endtask

    task ring_read(output ring_register_t value, output real capture_ns);
      ring_register_t unused;
      unused = ring_register_t'(40'(stim.random64()));
      ring_access(unused, 0, value, capture_ns);
    endtask

    task ring_wait(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // Write the writable fields and wait until the core has applied them
    task ring_write(bit [5:0] threshold, bit ordered, bit clear);
      ring_register_t value;
      ring_register_t unused;
      real capture_ns;
      value = ring_register_t'(40'(stim.random64()));
      value.drain_threshold = threshold;
      value.ordering_mode = ordered;
      value.clear_errors = clear;
      ring_access(value, 1, unused, capture_ns);
      ring_wait(17);
      model.check_order = ordered;
      if (clear) begin
        dropped_expected = 0;
        drop_times.delete();
      end
    endtask

    task ring_expect(bit [5:0] threshold, bit ordered, string when);
      ring_register_t value;
      real capture_ns;
      ring_read(value, capture_ns);
      if (value.drain_threshold !== threshold || value.ordering_mode !== ordered || value.clear_errors !== 1'b0)
        fail($sformatf("ring read %s: threshold %0d ordering %b clear %b, expected %0d %b 0",
                       when, value.drain_threshold, value.ordering_mode, value.clear_errors, threshold, ordered));
    endtask

    // Shift a value into the ring register and stop
    task ring_load(ring_register_t value);
      bit serial_out;
      for (int i = 0; i < RING_LENGTH; i++) ring_step(1, 0, 0, value[i], serial_out);
      ring_step(0, 0, 0, 0, serial_out);
    endtask

    // Configuration seen at the pins: stores to X, Y and X again, then to
    // other lines, one line each. In the ordered mode the second store to X
    // takes an entry of its own, so `threshold` stores start the drain, one
    // fewer do not, and every store sends a line of its own.
    task check_config(int threshold, string when);
      bit [47:0] x_va;
      bit [47:0] y_va;
      int count_before;
      wait_drained(1500);
      count_before = transfers;
      x_va = stim.line_address(stim.region, 0, 60);
      y_va = stim.line_address(stim.region, 1, 60);
      seq_queue.push_back(stim.small_op(x_va, 4 * stim.random_below(16), 2));
      seq_queue.push_back(stim.small_op(y_va, 4 * stim.random_below(16), 2));
      seq_queue.push_back(stim.small_op(x_va, 4 * stim.random_below(16), 2));
      for (int i = 0; i < threshold - 4; i++)
        seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 2 + i % 6, 50 + i / 6), 4 * stim.random_below(16), 2));
      wait_offers_done(200);
      wait_until_edge(accept_last_edge + QUIET_CYCLES);
      if (transfers != count_before)
        fail($sformatf("%0d lines sent from %0d stores %s, expected threshold %0d", transfers - count_before, threshold - 1, when, threshold));
      seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 1, 61), 4 * stim.random_below(16), 2));
      wait_offers_done(100);
      while (cycle < accept_last_edge + QUIET_CYCLES && transfers == count_before) @(posedge clk);
      if (transfers == count_before)
        fail($sformatf("no line sent from %0d stores %s within %0d cycles, expected threshold %0d", threshold, when, QUIET_CYCLES, threshold));
      wait_drained(1500);
      if (transfers - count_before != threshold)
        fail($sformatf("%0d lines sent for %0d one-line stores with line X twice %s, expected %0d in the ordered mode",
                       transfers - count_before, threshold, when, threshold));
    endtask

    // One-line stores to keep_line_va every 12 cycles while keeping is set,
    // so that the idle flush stays off. The first one goes at once, because
    // the count runs out 16 cycles after the caller's last write.
    bit keeping = 0;
    bit [47:0] keep_line_va;

    task keep_writing();
      while (keeping) begin
        seq_queue.push_back(stim.small_op(keep_line_va, 4 * stim.random_below(16), 2));
        wait_cycles(12);
      end
    endtask

    // Wrapper
    // A step returns wr_so as strobed at its own rising edge, which is the bit
    // that the previous step's shift moves out at that edge.
    task wr_step(input bit select_wir, input bit shift, input bit capture, input bit update,
                 input bit serial_in, output bit serial_out);
      @(posedge wrck);
      serial_out = wr_so_strobe;
      #(wrck_period_ns / 4.0);
      wrapper_pins_next = {select_wir, shift, capture, update, serial_in};
      apply_pins();
    endtask

    function void instruction_changed(bit [2:0] code);
      if (code == WS_MBIST_RUN && instruction != WS_MBIST_RUN)
        start_bist_window(model.empty() && !offer_active && seq_queue.size() == 0 && tlb_expect.size() == 0);
      if (!instruction_functional(code)) begin
        disrupt(0);
      end else if (!instruction_functional(instruction)) begin
        core_live = 0;
        restart_guard_ns = $realtime + 2.0 * period_ns;
      end
      instruction = code;
    endfunction

    task wir_load(bit [2:0] code);
      bit serial_out;
      bit [2:0] captured;
      wr_step(1, 0, 1, 0, 0, serial_out);
      wr_step(1, 0, 0, 0, 1'(stim.random64()), serial_out);
      for (int i = 0; i < WIR_LENGTH; i++) begin
        wr_step(1, 1, 0, 0, code[i], serial_out);
        if (i > 0) captured[i-1] = serial_out;
      end
      wr_step(1, 0, 0, 1, 0, serial_out);
      captured[WIR_LENGTH-1] = serial_out;
      if (captured !== WIR_CAPTURE_VALUE)
        fail($sformatf("WIR capture shifted out %b, expected %b", captured, WIR_CAPTURE_VALUE));
      @(posedge wrck);
      instruction_changed(code);
      #(wrck_period_ns / 4.0);
      wrapper_pins_next = '0;
      apply_pins();
    endtask

    task wdr_scan(input int length, input bit capture, input bit [WBR_LENGTH-1:0] data_in,
                  output bit [WBR_LENGTH-1:0] data_out);
      bit serial_out;
      data_out = '0;

      // the register holds while neither shift nor capture is high
      if (capture) begin
        wr_step(0, 0, 1, 0, 0, serial_out);
        wr_step(0, 0, 0, 0, 1'(stim.random64()), serial_out);
        wr_step(0, 0, 0, 0, 1'(stim.random64()), serial_out);
      end
      for (int i = 0; i < length; i++) begin
        wr_step(0, 1, 0, 0, data_in[i], serial_out);
        if (i > 0) data_out[i-1] = serial_out;
      end
      wr_step(0, 0, 0, 0, 0, serial_out);
      data_out[length-1] = serial_out;
    endtask

    task read_status(output bit [STATUS_LENGTH-1:0] status);
      bit [WBR_LENGTH-1:0] shifted;
      wdr_scan(STATUS_LENGTH, 1, '0, shifted);
      status = shifted[STATUS_LENGTH-1:0];
    endtask

    task wait_bist(string when);
      bit [STATUS_LENGTH-1:0] status;
      repeat (100) @(posedge wrck);
      for (int poll = 0; poll < 40; poll++) begin
        read_status(status);
        if (&status[MACROS-1:0]) break;
      end
      if (!(&status[MACROS-1:0])) fail($sformatf("BIST %s: done %013b after polling", when, status[MACROS-1:0]));
      else if (!(&status[STATUS_LENGTH-1:MACROS])) fail($sformatf("BIST %s: pass %013b", when, status[STATUS_LENGTH-1:MACROS]));
      else check_bist_window(when);
    endtask

    task drive_wbr_inputs(bit [WBR_LENGTH-1:0] value);
      wbr_inputs_next = value;
      wbr_inputs_pending = 1;
      apply_pins();
    endtask

    // Core reset at a random phase, optionally with clk stopped
    task core_reset(int low_cycles, bit stop_clock);
      @(posedge clk);
      #(random_phase());
      if (stop_clock) begin
        clk_run = 0;
        #(3.0 * period_ns);
      end
      set_core_reset(1'b0);
      disrupt(1);
      #0.002;
      check_controls_low("the instant after rst_n fell");
      if (stop_clock) begin
        #20.0;
        check_controls_low("rst_n low with clk stopped");
        clk_run = 1;
      end
      repeat (low_cycles) @(posedge clk);
      #(random_phase());
      set_core_reset(1'b1);
      wait_core_ready(restart_limit(), "rst_n rose");
    endtask

    // Lines held or sent: one-line micro-ops into a drained unit
    task observe_fill(int entries, bit expect_flow, string when);
      int count_before;
      probe_pct = 0;
      traffic = TRAFFIC_NONE;
      wait_drained(1500);
      count_before = transfers;
      for (int i = 0; i < entries; i++)
        seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 8 * (i / 8) + stim.random_below(8)), 4 * stim.random_below(16), 2));
      wait_offers_done(200);
      while (cycle < accept_last_edge + QUIET_CYCLES && !(expect_flow && transfers != count_before)) @(posedge clk);
      if (expect_flow && transfers == count_before)
        fail($sformatf("no line sent from %0d entries %s within %0d cycles", entries, when, QUIET_CYCLES));
      if (!expect_flow && transfers != count_before)
        fail($sformatf("%0d lines sent from %0d entries %s, below the threshold", transfers - count_before, entries, when));
      wait_drained(1500);
    endtask

    task power_on_reset();
      set_core_reset(1'b0);
      set_ring_reset(1'b0);
      set_wrapper_reset(1'b0);
      instruction = WS_BYPASS;
      ready_mode = READY_ALWAYS;
      wait_cycles(4);
      checks_on = 1;
      repeat (3) @(posedge wrck);
      #(wrck_period_ns / 4.0);
      set_wrapper_reset(1'b1);
      @(posedge ring_clk);
      #(ring_period_ns / 4.0);
      set_ring_reset(1'b1);
      wait_cycles(8);
      #(random_phase());
      set_core_reset(1'b1);
      wait_core_ready(restart_limit(), "power-on reset");
    endtask

    // Tests

    task test_workload();
      real start_ns;
      real end_ns;
      int accepted_before;
      ring_write(6'd0, 1, 0);
      probe_pct = 100;
      traffic = TRAFFIC_WORKLOAD;
      accepted_before = accept_count;
      while (accept_count == accepted_before) @(posedge clk);
      start_ns = $realtime;
      $display("FIGURE dense_start_ns %0d", $rtoi(start_ns));
      accepted_before = accept_count;
      wait_cycles(2000);
      end_ns = $realtime;
      $display("FIGURE dense_end_ns %0d", $rtoi(end_ns));
      if (accept_count - accepted_before < 2000 / 18)
        fail($sformatf("only %0d sixteen-line micro-ops accepted in 2000 cycles", accept_count - accepted_before));
      probe_pct = 0;
      drain_and_check();
    endtask

    // One-line micro-ops back to back, each on a line that no other one of
    // the stream touches, with one active word or sixteen on the line
    task oneline_stream(int count, bit full, output int rate, output longint span);
      bit [47:0] line_va;
      int accepted_before;
      wait_drained(1500);
      for (int i = 0; i < count; i++) begin
        line_va = stim.line_address(stim.region, i % stim.pages, i / stim.pages);
        seq_queue.push_back(full ? stim.full_line_op(line_va) : stim.small_op(line_va, 4 * stim.random_below(16), 2));
      end
      accepted_before = accept_count;
      accept_first_edge = -1;
      wait_offers_done(8 * count);
      span = accept_last_edge - accept_first_edge;
      if (accept_count - accepted_before != count || span <= 0) begin
        fail($sformatf("%0d of %0d one-line micro-ops accepted", accept_count - accepted_before, count));
        rate = 0;
      end else begin
        rate = int'(100 * (count - 1) / span);
      end
    endtask

    // Every threshold from 0 to 32 in both modes, since the rate is promised
    // for any configuration and the buffer runs nearly full at the top ones
    task test_oneline();
      int rate;
      longint span;
      for (int ordered = 1; ordered >= 0; ordered--) begin
        for (int threshold = 0; threshold <= 32; threshold++) begin
          ring_write(6'(threshold), ordered[0], 0);
          for (int full = 0; full < 2; full++) begin
            oneline_stream(ONELINE_STREAM, full[0], rate, span);
            $display("note: oneline threshold %0d %s %0d slots: %0d in %0d cycles, %0d%%", threshold,
                     ordered ? "ordered" : "relaxed", full ? 16 : 1, ONELINE_STREAM, span, rate);
            if (rate < ONELINE_RATE_PCT)
              fail($sformatf("one-line micro-ops with %0d active slots at threshold %0d, %s mode, accepted at %0d%% of cycles, expected %0d%%",
                             full ? 16 : 1, threshold, ordered ? "ordered" : "relaxed", rate, ONELINE_RATE_PCT));
            if (oneline_lowest < 0 || rate < oneline_lowest) oneline_lowest = rate;
          end
        end
      end
      $display("FIGURE oneline_rate_pct %0d", oneline_lowest);
      ring_write(RESET_THRESHOLD, 1, 0);
      drain_and_check();
    endtask

    // A store and two probes to its line at one offset from its acceptance:
    // one younger to its bytes (must replay while the line is held), and
    // either an older one to its bytes or a younger one to other granules.
    task sweep_once(int offset, int low_from, int low_length, output int taken_offset);
      bit [47:0] line_va;
      bit [37:0] line;
      int granule;
      int serial;
      longint start_edge;
      int transfers_before;
      wait_drained(1500);
      wait_cycles(2);
      line_va = stim.line_address(stim.region, stim.random_below(stim.pages), stim.random_below(64));
      line = model.map.physical(line_va) >> 6;
      granule = stim.random_below(8);
      start_edge = cycle + 1;
      serial = age_now + 1;
      seq_queue.push_back(stim.small_op(line_va, 8 * granule + 4 * stim.random_below(2), 2));
      if (low_length > 0) begin
        ready_low_from = start_edge + low_from;
        ready_low_to = start_edge + low_from + low_length - 1;
      end
      schedule_probe(start_edge + offset, 0, line, 8'(1 << granule), serial + 1);
      if (offset % 2 == 0) schedule_probe(start_edge + offset, 1, line, 8'(1 << granule), serial - 1);
      else schedule_probe(start_edge + offset, 1, line, ~8'(1 << granule), serial + 1);
      transfers_before = transfers;
      wait_offers_done(100);
      if (accept_last_edge != start_edge) $display("note: sweep store accepted %0d cycles after its offer", accept_last_edge - start_edge);
      for (int i = 0; i < 300 && transfers == transfers_before; i++) @(posedge clk);
      taken_offset = int'(transfer_last_edge - start_edge);
      wait_cycles(offset + 6);
      ready_low_from = -1;
      ready_low_to = -1;
    endtask

    // A line no store of the run writes
    function bit [37:0] far_line(int number);
      return model.map.physical(stim.line_address(REGION_FAR, 8 + number % 8, number / 8)) >> 6;
    endfunction

    // A store buffered 63 behind the newest age is older than a probe 67
    // ahead of it, and younger than a probe 64 behind it.
    task probe_far_ahead(int spacing);
      bit [47:0] line_va;
      bit [37:0] line;
      int granule;
      int serial;
      longint start_edge;
      wait_drained(1500);
      wait_cycles(2);
      line_va = stim.line_address(stim.region, stim.random_below(stim.pages), stim.random_below(64));
      line = model.map.physical(line_va) >> 6;
      granule = stim.random_below(8);
      seq_queue.push_back(stim.small_op(line_va, 8 * granule + 4 * stim.random_below(2), 2));
      wait_offers_done(100);
      serial = accept_last_serial;
      wait_cycles(16);
      model.settle();
      start_edge = cycle + 1;

      // the idle drain offers the line just after these probes, so the L1 holds it for them
      ready_low_from = start_edge;
      ready_low_to = start_edge + spacing + 2;
      schedule_probe(start_edge, 0, far_line(spacing), 8'hFF, serial + 63);
      schedule_probe(start_edge + 1, 1, line, 8'(1 << granule), serial - 1);
      schedule_probe(start_edge + spacing, 0, line, 8'(1 << granule), serial + 130);
      schedule_probe(start_edge + spacing, 1, line, ~8'(1 << granule), serial + 130);
      wait_cycles(spacing + 8);
      ready_low_from = -1;
      ready_low_to = -1;
    endtask

    // A probe at the accepting edge of a micro-op 101 ahead of the newest
    // age: 20 behind it the probe is older, 105 ahead it is younger.
    task probe_first_cycle(int round);
      bit [47:0] line_va;
      bit [37:0] line;
      int base;
      longint start_edge;
      wait_drained(1500);
      wait_cycles(2);
      line_va = stim.line_address(stim.region, stim.random_below(stim.pages), stim.random_below(64));
      line = model.map.physical(line_va) >> 6;
      base = age_now + 1;
      schedule_probe(cycle + 1, round % 2, far_line(round), 8'hFF, base);
      wait_cycles(4);
      age_now = base + 100;
      start_edge = cycle + 1;
      seq_queue.push_back(stim.small_op(line_va, 4 * stim.random_below(16), 2));
      schedule_probe(start_edge, round % 2, line, 8'hFF, base - 20);
      schedule_probe(start_edge, 1 - round % 2, line, 8'hFF, base + 105);
      wait_offers_done(20);
      if (accept_last_edge != start_edge)
        fail($sformatf("store of age %0d accepted at edge %0d, offered for edge %0d", base + 101, accept_last_edge, start_edge));
      wait_cycles(8);
    endtask

    // Probes against a full buffer held by the L1, on both ports: each
    // entry's own line by granule, by a younger and an older load, and its
    // line with one bit flipped. The second fill holds the complement of
    // every line and granule set, so each tag and granule bit is seen both
    // ways.
    task probe_entries();
      bit [35:0] vpn;
      bit [37:0] lines [32];
      bit [7:0] granules [32];
      bit [37:0] probe_lines [$];
      bit [7:0] probe_granules [$];
      int probe_serials [$];
      int first_id;
      int younger;
      int serial;
      longint start_edge;
      for (int fill = 0; fill < 2; fill++) begin
        wait_drained(1500);
        ready_mode = READY_LOW;
        vpn = REGION_PINNED[47:12] + 36'(32 * fill);
        first_id = model.next_id;
        for (int e = 0; e < 32; e++) begin
          if (fill == 0) begin
            lines[e] = {32'(stim.random64()), 6'(stim.random64())};
            granules[e] = 8'(1 << (e % 8));
          end else begin
            lines[e] = ~lines[e];
            granules[e] = ~granules[e];
          end
          model.map.pinned[vpn + 36'(e)] = lines[e][37:6];
          seq_queue.push_back(stim.granule_op({vpn + 36'(e), lines[e][5:0], 6'h00}, granules[e]));
        end
        wait_offers_done(200);
        wait_cycles(30);
        model.settle();
        younger = age_now + 1;

        for (int e = 0; e < 32; e++) begin
          serial = model.store_serial[first_id + e];
          probe_lines.delete();
          probe_granules.delete();
          probe_serials.delete();
          for (int g = 0; g < 8; g++) begin
            if (!granules[e][g]) continue;
            probe_lines.push_back(lines[e]);
            probe_granules.push_back(8'(1 << g));
            probe_serials.push_back(younger);
          end
          probe_lines.push_back(lines[e]);
          probe_granules.push_back(~granules[e]);
          probe_serials.push_back(younger);
          probe_lines.push_back(lines[e]);
          probe_granules.push_back(granules[e]);
          probe_serials.push_back(serial - 1);
          for (int b = 0; b < 38; b++) begin
            probe_lines.push_back(lines[e] ^ (38'h1 << b));
            probe_granules.push_back(8'hFF);
            probe_serials.push_back(younger);
          end
          start_edge = cycle + 2;
          foreach (probe_lines[i])
            for (int p = 0; p < 2; p++)
              schedule_probe(start_edge + i, p, probe_lines[i], probe_granules[i], probe_serials[i]);
          wait_cycles(probe_lines.size() + 1);
        end
        wait_cycles(8);
        ready_mode = READY_ALWAYS;
      end
      drain_and_check();
      model.map.pinned.delete();
    endtask

    task test_probes();
      int taken;
      int must_before;
      int clean_before;
      int serial;
      bit [47:0] line_va;
      bit [37:0] line;

      // idle and empty
      for (int i = 0; i < 16; i++) begin
        schedule_probe(cycle + 3, i % 2, random_probe_line(), 8'(stim.random64()), age_now + stim.random_below(3));
        wait_cycles(12);
      end

      // offset sweeps
      must_before = must_checked;
      ring_write(6'd0, 1, 0);
      for (int variant = 0; variant < 4; variant++) begin
        for (int offset = 0; offset < 64; offset++) begin
          case (variant)
            0: sweep_once(offset, 0, 0, taken);
            1: sweep_once(offset, 3, 9, taken);
            2: sweep_once(offset, 6, 2, taken);
            default: sweep_once(offset, 1, 30, taken);
          endcase
          if (offset > taken + 1) break;
        end
      end
      ring_write(RESET_THRESHOLD, 1, 0);
      foreach (sweep_offsets[i]) sweep_once(sweep_offsets[i], 0, 0, taken);
      if (must_checked == must_before) fail("the offset sweep checked no probe that must replay");

      // probes every cycle from acceptance until the line is taken
      for (int round = 0; round < 4; round++) begin
        wait_drained(1500);
        line_va = stim.line_address(stim.region, stim.random_below(stim.pages), stim.random_below(64));
        line = model.map.physical(line_va) >> 6;
        serial = age_now + 1;
        for (int i = 0; i < 90; i++) schedule_probe(cycle + 1 + i, 0, line, 8'hFF, serial + 1);
        seq_queue.push_back(stim.small_op(line_va, 4 * stim.random_below(16), 2));
        wait_cycles(95);
      end

      // age wrap: an entry 200 ages behind still replays
      ring_write(6'd32, 1, 0);
      wait_drained(1500);
      ready_mode = READY_LOW;
      line_va = stim.line_address(stim.region, stim.random_below(stim.pages), stim.random_below(64));
      line = model.map.physical(line_va) >> 6;
      seq_queue.push_back(stim.small_op(line_va, 0, 2));
      wait_offers_done(100);
      serial = accept_last_serial;
      must_before = must_checked;
      for (int i = 0; i < 50; i++)
        schedule_probe(cycle + 2 + i, 0, model.map.physical(stim.line_address(REGION_FAR, i % 8, i)) >> 6, 8'hFF, serial + 4 * (i + 1));
      wait_cycles(56);
      schedule_probe(cycle + 2, 0, line, 8'h01, serial + 201);
      schedule_probe(cycle + 2, 1, line, 8'h01, serial + 130);
      wait_cycles(10);
      if (must_checked - must_before < 2) fail("the age wrap probes were not checked");
      ready_mode = READY_ALWAYS;
      wait_drained(1500);

      // probes far ahead of the newest age
      must_before = must_checked;
      clean_before = clean_checked;
      for (int spacing = 2; spacing < 6; spacing++) probe_far_ahead(spacing);
      if (must_checked - must_before < 4 || clean_checked - clean_before < 8)
        fail($sformatf("far ahead probes: %0d checked to replay, %0d checked clean",
                       must_checked - must_before, clean_checked - clean_before));
      ring_write(RESET_THRESHOLD, 1, 0);

      // probes in the first cycle of a micro-op
      must_before = must_checked;
      clean_before = clean_checked;
      for (int round = 0; round < 4; round++) probe_first_cycle(round);
      if (must_checked - must_before < 4 || clean_checked - clean_before < 4)
        fail($sformatf("first cycle probes: %0d checked to replay, %0d checked clean",
                       must_checked - must_before, clean_checked - clean_before));

      // both probes on one line, with traffic
      probe_pct = 80;
      probe_same_line = 1;
      knob_lines_max = 6;
      traffic = TRAFFIC_RANDOM;
      ready_mode = READY_RANDOM;
      wait_cycles(800);
      probe_same_line = 0;
      wait_cycles(800);
      probe_pct = 0;
      drain_and_check();

      for (int i = 0; i < 8; i++) begin
        schedule_probe(cycle + 3, i % 2, random_probe_line(), 8'(stim.random64()), age_now + 1);
        wait_cycles(12);
      end

      must_before = must_checked;
      clean_before = clean_checked;
      probe_entries();
      if (must_checked - must_before < 2 * 32 * 8 || clean_checked - clean_before < 2 * 32 * 2 * 40)
        fail($sformatf("full buffer probes: %0d checked to replay, %0d checked clean",
                       must_checked - must_before, clean_checked - clean_before));

      if (latency_samples == 0) fail("no isolated probe was measured");
      $display("FIGURE probe_answer_cycles %0d", latency_worst);
      $display("note: %0d answers checked, %0d had to replay, %0d had to be clean, %0d latencies measured",
               answers_checked, must_checked, clean_checked, latency_samples);
    endtask

    task test_wrapper();
      bit [WBR_LENGTH-1:0] captured;
      bit [WBR_LENGTH-1:0] shifted;
      bit [WBR_LENGTH-1:0] pins_pattern;
      bit [WBR_LENGTH-1:0] first_pattern;
      bit [WBR_LENGTH-1:0] second_pattern;
      bit [WBR_LENGTH-1:0] outputs;
      bit [WBR_LENGTH-1:0] bypass_in;
      bit [WBR_LENGTH-1:0] bypass_out;
      bit [STATUS_LENGTH-1:0] status;
      longint start_cycles;
      int wrapper_cycles;

      outputs = wbr_output_cells();

      // lines buffered before the sequence are discarded
      for (int i = 0; i < 6; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i, stim.random_below(64)), 0, 2));
      wait_offers_done(200);
      wait_cycles(10);

      start_cycles = wrck_edges;
      wir_load(WS_BYPASS);

      // bypass
      bypass_in = stim.random_wbr();
      wdr_scan(32, 1, bypass_in, bypass_out);
      if (bypass_out[0] !== 1'b0) fail("WBY capture did not load 0");
      for (int i = 1; i < 32; i++)
        if (bypass_out[i] !== bypass_in[i-1]) fail($sformatf("WBY bit %0d shifted out %b, expected %b", i, bypass_out[i], bypass_in[i-1]));

      // boundary register under EXTEST
      wir_load(WS_EXTEST);
      repeat (8) @(posedge wrck);
      clk_run = 0;
      bench_drives_ports = 0;
      pins_pattern = stim.random_wbr();
      first_pattern = stim.random_wbr();
      second_pattern = stim.random_wbr();
      drive_wbr_inputs(pins_pattern);
      wdr_scan(WBR_LENGTH, 1, first_pattern, captured);
      for (int i = 0; i < WBR_LENGTH; i++)
        if (!outputs[i] && captured[i] !== pins_pattern[i]) begin
          fail($sformatf("EXTEST capture: input cell %0d holds %b, pin %b", i, captured[i], pins_pattern[i]));
          break;
        end
      #1.0;
      for (int i = 0; i < WBR_LENGTH; i++)
        if (outputs[i] && wbr_pins[i] !== first_pattern[i]) begin
          fail($sformatf("EXTEST: output pin of cell %0d shows %b, cell holds %b", i, wbr_pins[i], first_pattern[i]));
          break;
        end
      wdr_scan(WBR_LENGTH, 0, second_pattern, shifted);
      for (int i = 0; i < WBR_LENGTH; i++)
        if (shifted[i] !== first_pattern[i]) begin
          fail($sformatf("WBR shift: bit %0d came out %b, %b went in", i, shifted[i], first_pattern[i]));
          break;
        end
      #1.0;
      for (int i = 0; i < WBR_LENGTH; i++)
        if (outputs[i] && wbr_pins[i] !== second_pattern[i]) begin
          fail($sformatf("EXTEST: output pin of cell %0d shows %b after the second shift, cell holds %b", i, wbr_pins[i], second_pattern[i]));
          break;
        end
      bench_drives_ports = 1;
      clk_run = 1;
      repeat (8) @(posedge wrck);

      // memory BIST
      wir_load(WS_MBIST_RUN);
      wait_bist("after EXTEST");
      if (bist_windows == 0) fail("macro clocks of the BIST after EXTEST were not compared");
      wrapper_cycles = int'(wrck_edges - start_cycles);
      $display("FIGURE wrapper_cycles %0d", wrapper_cycles);
      if (wrapper_cycles >= 20000) fail($sformatf("wrapper sequence took %0d wrck cycles", wrapper_cycles));

      // functional again
      stim.region = REGION_B;
      wir_load(WS_BYPASS);
      wait_core_ready(restart_limit() + 256, "WS_BYPASS after BIST");
      knob_lines_max = 4;
      probe_pct = 40;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(300);
      probe_pct = 0;
      drain_and_check();

      // status register left full of ones by a read under WS_MBIST_STATUS
      wir_load(WS_MBIST_STATUS);
      wdr_scan(STATUS_LENGTH, 1, {WBR_LENGTH{1'b1}}, shifted);
      if (shifted[STATUS_LENGTH-1:0] !== {STATUS_LENGTH{1'b1}})
        fail($sformatf("WS_MBIST_STATUS read 0x%07h after the first BIST, expected all done and pass", shifted[STATUS_LENGTH-1:0]));

      // BIST with lines buffered, its status cleared at the start
      for (int i = 0; i < 10; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, stim.random_below(64)), 8, 2));
      wait_offers_done(200);
      wait_cycles(12);
      wir_load(WS_MBIST_RUN);
      wdr_scan(STATUS_LENGTH, 0, '0, shifted);
      if (shifted[STATUS_LENGTH-1:0] !== '0)
        fail($sformatf("status shifted out 0x%07h after the second WS_MBIST_RUN, expected it cleared", shifted[STATUS_LENGTH-1:0]));
      wait_bist("with lines buffered");
      stim.region = REGION_C;
      wir_load(WS_MBIST_STATUS);
      read_status(status);
      if (status !== {STATUS_LENGTH{1'b1}}) fail($sformatf("WS_MBIST_STATUS read 0x%07h, expected all done and pass", status));
      wait_core_ready(restart_limit() + 256, "WS_MBIST_STATUS after BIST");
      probe_pct = 40;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(400);
      probe_pct = 0;
      drain_and_check();

      // isolation
      traffic = TRAFFIC_RANDOM;
      wait_cycles(50);
      wir_load(WS_ISOLATE);
      repeat (10) @(posedge wrck);
      wir_load(WS_BYPASS);
      wait_core_ready(restart_limit() + 256, "WS_BYPASS after WS_ISOLATE");
      wait_cycles(300);
      drain_and_check();

      // straight from WS_EXTEST to WS_BYPASS with every control cell set
      traffic = TRAFFIC_RANDOM;
      probe_pct = 40;
      wait_cycles(50);
      wir_load(WS_EXTEST);
      repeat (8) @(posedge wrck);
      clk_run = 0;
      wdr_scan(WBR_LENGTH, 0, stim.random_wbr() | wbr_control_cells(), shifted);
      clk_run = 1;
      repeat (8) @(posedge wrck);
      wir_load(WS_BYPASS);
      wait_core_ready(restart_limit() + 256, "WS_BYPASS after WS_EXTEST");
      wait_cycles(300);
      probe_pct = 0;
      drain_and_check();
    endtask

    task ring_reset_check(int updates, bit during_update);
      ring_register_t value;
      real capture_ns;
      int dropped_before;
      bit serial_out;

      // configuration from one or more updates, and a few dropped micro-ops
      for (int i = 0; i < updates; i++) ring_write((i == updates - 1) ? 6'd4 : 6'd8, 1, 0);
      for (int i = 0; i < 3; i++) seq_queue.push_back(stim.misalign(stim.build_op(1, 2, 1)));
      wait_offers_done(100);
      observe_fill(10, 1, "with threshold 4");
      dropped_before = dropped_expected;

      if (during_update) begin
        value = ring_register_t'(40'(stim.random64()));
        value.drain_threshold = 6'd8;
        value.ordering_mode = 1'b1;
        value.clear_errors = 1'b0;
        for (int i = 0; i < RING_LENGTH; i++) ring_step(1, 0, 0, value[i], serial_out);
        ring_step(0, 0, 1, 0, serial_out);
        #(real'(stim.random_below(int'(3.0 * ring_period_ns * 10.0))) / 10.0 + 0.3);
      end else begin
        traffic = TRAFFIC_RANDOM;
        knob_lines_max = 4;
        wait_cycles(50 + stim.random_below(100));
        #(random_phase());
      end
      ring_pins_next = '0;
      set_ring_reset(1'b0);
      if (!during_update) observe_fill(10, 1, "while the ring is in reset");
      ring_wait(4 + stim.random_below(8));
      #(real'(stim.random_below(90)) / 10.0 + 0.2);
      set_ring_reset(1'b1);

      // access in the first ring cycle after the synchronizer releases
      ring_wait(1);
      ring_expect(RESET_THRESHOLD, 1, "in the first cycle after ring_rst_n rose");
      ring_wait(17);
      model.check_order = 1;
      observe_fill(10, 0, "after the ring reset");
      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'(dropped_before))
        fail($sformatf("err_dropped reads %0d after a ring reset, the core counted %0d", value.err_dropped, dropped_before));
    endtask

    task wrapper_reset(real delay_ns);
      #(delay_ns);
      set_wrapper_reset(1'b0);
      instruction_changed(WS_BYPASS);
      #(wrck_period_ns * 2.3);
      set_wrapper_reset(1'b1);

      // the synchronizer releases the wrapper after two edges, and the next
      // step acts at the third
      @(posedge wrck);
    endtask

    // Update A (14, relaxed, clear_errors), one shift that turns the ring
    // register into B (7, ordered), and update B while A's handshake runs.
    // rst_n falls for two clk cycles `offset` cycles after update A. The core
    // may apply A and then B, and must end with B.
    task core_reset_in_update(int offset);
      ring_register_t value;
      bit serial_out;
      value = ring_register_t'(40'(stim.random64()));
      value[8:0] = 9'b0_1000_1110;
      ring_load(value);
      ring_step(0, 0, 1, 0, serial_out);
      fork
        begin
          ring_step(1, 0, 0, 1'(stim.random64()), serial_out);
          ring_step(0, 0, 1, 0, serial_out);
          ring_step(0, 0, 0, 0, serial_out);
        end
        begin
          @(posedge ring_clk);
          repeat (offset + 1) @(posedge clk);
          #(random_phase());
          set_core_reset(1'b0);
          disrupt(1);
          #(2.0 * period_ns);
          set_core_reset(1'b1);
        end
      join

      // update B is applied within 16 ring cycles
      ring_wait(17);
      wait_core_ready(restart_limit(), $sformatf("a core reset %0d cycles into an update", offset));
      model.check_order = 1;
      check_config(7, $sformatf("after a core reset %0d cycles into an update", offset));
    endtask

    // The node copies the counters only from a snapshot that the core has
    // acknowledged, so with clk stopped a ring reset leaves zero counts in
    // every capture, never the counts from before the reset. A first ring
    // reset with clk running restarts the node's handshakes, and clk then
    // stops `offset` ring cycles later, so the offsets 0 to 7 stop the core
    // at every point of a snapshot.
    task ring_reset_with_clk_stopped(int offset);
      ring_register_t value;
      real capture_ns;
      int drops;

      // a few dropped micro-ops, seen in a capture
      drops = 2 + stim.random_below(3);
      for (int i = 0; i < drops; i++) seq_queue.push_back(stim.misalign(stim.build_op(1, 2, 1)));
      wait_offers_done(100);
      ring_wait(17);
      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'(dropped_expected))
        fail($sformatf("err_dropped reads %0d before the ring resets, the core counted %0d", value.err_dropped, dropped_expected));

      // ring reset with clk running
      @(posedge ring_clk);
      #(ring_period_ns / 4.0);
      set_ring_reset(1'b0);
      ring_wait(2);
      set_ring_reset(1'b1);

      // clk stops and rst_n falls
      ring_wait(offset + 1);
      #(random_phase());
      clk_run = 0;
      #(3.0 * period_ns);
      set_core_reset(1'b0);
      disrupt(1);

      // ring reset with clk stopped
      ring_wait(2);
      set_ring_reset(1'b0);
      ring_wait(3);
      set_ring_reset(1'b1);
      ring_wait(20);
      ring_read(value, capture_ns);
      if (value !== ring_register_t'({16'd0, 16'd0, 1'b0, 1'b1, RESET_THRESHOLD}))
        fail($sformatf("ring read 0x%010h after a ring reset with clk stopped %0d ring cycles after the first one, expected the reset value",
                       value, offset));

      // clk back, rst_n rises
      clk_run = 1;
      wait_cycles(4);
      #(random_phase());
      set_core_reset(1'b1);
      wait_core_ready(restart_limit(), "rst_n rose after a ring reset with clk stopped");
      model.check_order = 1;
      ring_wait(17);
      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'd0 || value.err_old !== 16'd0)
        fail($sformatf("counters read %0d and %0d after rst_n with clk stopped, expected zero", value.err_dropped, value.err_old));
    endtask

    task test_resets();
      bit serial_out;
      bit [WBR_LENGTH-1:0] shifted;

      knob_lines_max = 8;
      probe_pct = 50;
      ready_mode = READY_RANDOM;
      ready_pct = 80;
      traffic = TRAFFIC_RANDOM;

      // rst_n in mid-traffic, also with clk stopped
      for (int i = 0; i < 4; i++) begin
        wait_cycles(100 + stim.random_below(200));
        core_reset(1 + stim.random_below(12), 0);
      end
      wait_cycles(150);
      core_reset(5, 1);
      wait_cycles(200);
      drain_and_check();

      // ring_rst_n after an odd and an even number of updates, and during an update
      ring_reset_check(1, 0);
      ring_reset_check(2, 0);
      ring_reset_check(1, 1);
      drain_and_check();

      // ring_rst_n while rst_n holds the core with clk stopped
      for (int offset = 0; offset < 8; offset++) ring_reset_with_clk_stopped(offset);
      drain_and_check();

      // rst_n during an update with the next one waiting
      probe_pct = 0;
      for (int offset = 0; offset < 64; offset++) core_reset_in_update(offset);
      ring_write(RESET_THRESHOLD, 1, 0);

      // wrstn during a WIR shift under WS_BYPASS leaves the core running
      traffic = TRAFFIC_RANDOM;
      probe_pct = 50;
      wait_cycles(100);
      wr_step(1, 0, 1, 0, 0, serial_out);
      wr_step(1, 1, 0, 0, 1, serial_out);
      fork
        wrapper_reset(real'(stim.random_below(150)) / 10.0 + 2.0);
        wr_step(1, 1, 0, 0, 1, serial_out);
      join
      wir_load(WS_BYPASS);
      wait_cycles(200);

      // wrstn during a boundary shift under WS_EXTEST
      wir_load(WS_EXTEST);
      repeat (8) @(posedge wrck);
      fork
        wdr_scan(120, 1, stim.random_wbr(), shifted);
        wrapper_reset(wrck_period_ns * 40.0 + real'(stim.random_below(200)) / 10.0);
      join
      wir_load(WS_BYPASS);
      wait_core_ready(restart_limit() + 256, "wrstn under WS_EXTEST");
      wait_cycles(300);

      // wrstn during BIST
      wir_load(WS_MBIST_RUN);
      repeat (30) @(posedge wrck);
      wrapper_reset(real'(stim.random_below(200)) / 10.0);
      wir_load(WS_BYPASS);
      wait_core_ready(restart_limit() + 256, "wrstn during BIST");
      wait_cycles(300);
      probe_pct = 0;
      drain_and_check();
    endtask

    // From (9, ordered) an update to (5, relaxed), and ring_rst_n low for
    // three ring cycles from `offset` clk cycles after it. Eight entries wait
    // below the threshold, and a ninth is written while the ring is in
    // reset. The core holds 9 or 5 until the defaults come, so exactly one
    // line leaves, or five with the update applied. It must end at the
    // defaults.
    task ring_reset_in_update(int offset);
      ring_register_t value;
      bit serial_out;
      int count_before;
      int sent;
      ring_write(6'd9, 1, 0);
      wait_drained(1500);
      value = ring_register_t'(40'(stim.random64()));
      value.drain_threshold = 6'd5;
      value.ordering_mode = 1'b0;
      value.clear_errors = 1'b0;
      ring_load(value);
      count_before = transfers;
      for (int i = 0; i < 8; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i, 40), 4 * stim.random_below(16), 2));
      wait_offers_done(100);
      keep_line_va = stim.line_address(stim.region, 7, 40);
      keeping = 1;
      fork
        keep_writing();
        begin
          wait_cycles(10);
          ring_step(0, 0, 1, 0, serial_out);
          @(posedge ring_clk);
          fork
            begin
              #(ring_period_ns / 4.0);
              ring_pins_next = '0;
              apply_pins();
            end
            begin
              repeat (offset + 1) @(posedge clk);
              #(random_phase());
              set_ring_reset(1'b0);
              keep_line_va = stim.line_address(stim.region, 0, 41);
              seq_queue.push_back(stim.small_op(keep_line_va, 4 * stim.random_below(16), 2));
              #(3.0 * ring_period_ns);
              set_ring_reset(1'b1);
            end
          join
          ring_wait(20);
          keeping = 0;
        end
      join
      sent = transfers - count_before;
      if (sent != 1 && sent != 5)
        fail($sformatf("ring reset %0d cycles into an update: %0d lines sent from nine entries, expected 1 or 5", offset, sent));
      check_config(RESET_THRESHOLD, $sformatf("after a ring reset %0d cycles into an update", offset));
    endtask

    // Ten entries of ages a to a+9 wait with the L1 held off. A probe of age
    // a+100 to another line turns them old together at edge start+delay+2,
    // and the clear_errors update already shifted in is sampled at a ring
    // edge 32 to 41 cycles after the start. The read of err_old that follows
    // also shifts in `next_value`. Returns the edge at which the entries
    // turned old less the first clk edge after the update.
    task old_at_clear(int delay, ring_register_t next_value, output int offset, output int count);
      ring_register_t value;
      real capture_ns;
      bit serial_out;
      int first_id;
      int serial;
      longint start;
      longint old_edge;
      longint update_edge;
      wait_drained(1500);
      ready_mode = READY_LOW;
      first_id = model.next_id;
      for (int i = 0; i < 10; i++)
        seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 48 + i / 8), 4 * stim.random_below(16), 2));
      wait_offers_done(100);
      wait_until_edge(accept_last_edge + 8);
      serial = model.store_serial[first_id];
      start = cycle + 1;
      old_edge = start + delay + 2;
      schedule_probe(start + delay, 0, far_line(delay), 8'hFF, serial + 100);

      // update sampled at the second ring edge of this pair
      ring_wait(3);
      ring_step(0, 0, 1, 0, serial_out);
      @(posedge ring_clk);
      update_edge = cycle + 1;
      #(ring_period_ns / 4.0);
      ring_pins_next = '0;
      apply_pins();
      dropped_expected = 0;
      drop_times.delete();

      ring_wait(17);
      wait_until_edge(old_edge + 4);
      ring_wait(17);
      ready_mode = READY_ALWAYS;
      ring_access(next_value, 0, value, capture_ns);
      offset = int'(old_edge - update_edge);
      count = value.err_old;
    endtask

    task test_ring();
      ring_register_t value;
      ring_register_t previous;
      real capture_ns;
      int low;
      int high;
      int old_before;
      int serial;
      int first_id;
      int window;
      int offset;
      int count;
      int last_zero;
      int first_ten;
      int lowest_offset;
      longint taken_edge;
      bit [47:0] x_va;
      bit [47:0] y_va;

      // reset values
      ring_read(value, capture_ns);
      if (value !== ring_register_t'({16'd0, 16'd0, 1'b0, 1'b1, RESET_THRESHOLD}))
        fail($sformatf("ring reset value 0x%010h", value));

      // writable fields read back, read-only fields ignore writes
      foreach (ring_thresholds[i]) begin
        ring_write(ring_thresholds[i], i % 2 == 0, 0);
        ring_read(value, capture_ns);
        if (value.drain_threshold !== ring_thresholds[i] || value.ordering_mode !== (i % 2 == 0) || value.clear_errors !== 1'b0)
          fail($sformatf("ring read after writing threshold %0d: 0x%010h", ring_thresholds[i], value));
        if (value.err_dropped !== 16'd0 || value.err_old !== 16'd0)
          fail($sformatf("counters changed by a ring write: 0x%010h", value));
      end
      // A threshold above 32 acts as 32. The drain also picks while fewer
      // than 8 entries are free, so 24 entries are the most that can wait
      // below it with the L1 ready.
      ring_write(6'd40, 1, 0);
      observe_fill(24, 0, "with threshold 40");
      observe_fill(32, 1, "with threshold 40");
      ring_write(RESET_THRESHOLD, 1, 0);

      // error burst, read while it runs
      knob_misaligned_pct = 60;
      knob_lines_max = 2;
      traffic = TRAFFIC_RANDOM;
      previous = '0;
      for (int read = 0; read < 5; read++) begin
        ring_read(value, capture_ns);
        low = 0;
        high = 0;
        foreach (drop_times[i]) begin
          if (drop_times[i] <= capture_ns - 16.0 * ring_period_ns) low++;
          if (drop_times[i] <= capture_ns) high++;
        end
        if (value.err_dropped < low || value.err_dropped > high)
          fail($sformatf("err_dropped read %0d during the burst, the core counted %0d to %0d in the last 16 ring cycles",
                         value.err_dropped, low, high));
        if (value.err_dropped < previous.err_dropped)
          fail($sformatf("err_dropped went down from %0d to %0d", previous.err_dropped, value.err_dropped));
        previous = value;
      end
      if (dropped_expected < 20) fail($sformatf("the error burst dropped only %0d micro-ops", dropped_expected));
      traffic = TRAFFIC_NONE;
      wait_offers_done(300);
      ring_wait(17);
      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'(dropped_expected))
        fail($sformatf("err_dropped reads %0d after the burst, %0d were dropped", value.err_dropped, dropped_expected));
      knob_misaligned_pct = 0;
      drain_and_check();

      // clear_errors
      ring_write(RESET_THRESHOLD, 1, 1);
      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'd0 || value.err_old !== 16'd0 || value.clear_errors !== 1'b0)
        fail($sformatf("ring read after clear_errors: 0x%010h", value));
      for (int i = 0; i < 5; i++) seq_queue.push_back(stim.misalign(stim.build_op(1 + stim.random_below(4), 1 + stim.random_below(3), 0)));
      wait_offers_done(100);
      ring_wait(17);
      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'd5) fail($sformatf("err_dropped reads %0d after five dropped micro-ops", value.err_dropped));

      // ages of micro-ops alone: a store to X, then 64 younger ones that all
      // merge into the newest entry, line Y. This runs before the first probe
      // since reset, so no probe age has been seen.
      ring_write(6'd32, 1, 0);
      wait_drained(1500);
      ring_read(value, capture_ns);
      old_before = value.err_old;
      x_va = stim.line_address(stim.region, 6, 50);
      y_va = stim.line_address(stim.region, 7, 51);
      first_id = model.next_id;
      seq_queue.push_back(stim.small_op(x_va, 4 * stim.random_below(16), 2));
      for (int i = 0; i < 64; i++) seq_queue.push_back(stim.small_op(y_va, 4 * stim.random_below(16), 2));
      taken_edge = -1;
      for (int i = 0; i < 300 && taken_edge < 0; i++) begin
        @(posedge clk);
        if (store_transfer_first.exists(first_id)) begin
          taken_edge = transfer_last_edge;
          if (model.next_id - first_id < 65)
            fail($sformatf("line X sent with %0d younger stores accepted, before it was 64 ages behind", model.next_id - first_id - 1));
        end
      end
      if (taken_edge < 0 || taken_edge - accept_last_edge > QUIET_CYCLES)
        fail($sformatf("line X not sent within %0d cycles of becoming old (sent at edge %0d, last store at %0d)",
                       QUIET_CYCLES, taken_edge, accept_last_edge));
      wait_drained(1500);
      ring_wait(17);
      ring_read(value, capture_ns);
      if (value.err_old !== 16'(old_before + 1))
        fail($sformatf("err_old reads %0d, expected %0d after line X became old", value.err_old, old_before + 1));

      // entries that become old
      ring_write(6'd32, 1, 0);
      wait_drained(1500);
      ring_read(value, capture_ns);
      old_before = value.err_old;
      ready_mode = READY_LOW;
      for (int i = 0; i < 5; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i, stim.random_below(64)), 0, 2));
      wait_offers_done(100);
      serial = accept_last_serial;
      for (int i = 0; i < 30; i++)
        schedule_probe(cycle + 2 + i, 0, model.map.physical(stim.line_address(REGION_FAR, 0, i)) >> 6, 8'hFF, serial + 4 * (i + 1));
      wait_cycles(60);
      ready_mode = READY_ALWAYS;
      wait_drained(1500);
      ring_wait(17);
      ring_read(value, capture_ns);
      if (value.err_old !== 16'(old_before + 5))
        fail($sformatf("err_old reads %0d, expected %0d after five entries became old", value.err_old, old_before + 5));

      // Entries turning old across a clear_errors update. The core applies
      // it somewhere from the update to 16 ring cycles later, so offsets in
      // that window, with a clk cycle more at each end for an edge that
      // falls together with the clear, may read 0 or 10. Earlier ones must
      // read 0 and later ones 10, and ten entries that turn old at one edge
      // are never counted apart.
      ring_write(6'd32, 1, 0);
      value = ring_register_t'(40'(stim.random64()));
      value.drain_threshold = 6'd32;
      value.ordering_mode = 1'b1;
      value.clear_errors = 1'b1;
      ring_load(value);
      window = int'($ceil(16.0 * ring_period_ns / period_ns));
      last_zero = -1000;
      first_ten = 1000;
      for (int delay = 2; delay <= 190; delay++) begin
        if (delay == 190) value.clear_errors = 1'b0;
        old_at_clear(delay, value, offset, count);
        if (count != 0 && count != 10)
          fail($sformatf("err_old reads %0d after ten entries turned old together %0d cycles from a clear_errors update, expected 0 or 10", count, offset));
        else if (offset < -1 && count != 0)
          fail($sformatf("err_old reads %0d after ten entries turned old %0d cycles before a clear_errors update, expected 0", count, -offset));
        else if (offset > window + 1 && count != 10)
          fail($sformatf("err_old reads %0d after ten entries turned old %0d cycles after a clear_errors update, expected 10", count, offset));
        if (delay == 2) lowest_offset = offset;
        if (count == 0 && offset > last_zero) last_zero = offset;
        if (count == 10 && offset < first_ten) first_ten = offset;
      end
      $display("note: err_old across clear_errors, offsets %0d to %0d: 0 up to %0d, 10 from %0d, either allowed from -1 to %0d",
               lowest_offset, offset, last_zero, first_ten, window + 1);
      ring_write(RESET_THRESHOLD, 1, 0);
      drain_and_check();

      // ring reset during an update
      ring_write(6'd9, 1, 0);
      check_config(9, "with threshold 9");
      for (int offset = 0; offset < 48; offset += (offset < 16) ? 1 : 4) ring_reset_in_update(offset);
      ring_write(RESET_THRESHOLD, 1, 0);
      drain_and_check();
    endtask

    // A micro-op waits at C1 while the L1 holds a full buffer and the probe
    // ages run a full turn past it. It stays in flight and older than every
    // probe, and its line stays older until the L1 takes it.
    task held_while_ages_wrap();
      bit [47:0] line_va;
      bit [37:0] line;
      bit [7:0] granule;
      int serial;
      int id;
      int must_before;
      int probes_sent;
      ring_write(6'd32, 1, 0);
      wait_drained(1500);
      ready_mode = READY_LOW;
      for (int i = 0; i < 32; i++)
        seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 8 + i / 8), 4 * stim.random_below(16), 2));
      wait_offers_done(200);
      line_va = stim.line_address(stim.region, stim.random_below(8), 20 + stim.random_below(40));
      line = model.map.physical(line_va) >> 6;
      granule = 8'(1 << stim.random_below(8));
      id = model.next_id;
      seq_queue.push_back(stim.small_op(line_va, 8 * $clog2(granule) + 4 * stim.random_below(2), 2));
      wait_offers_done(100);
      serial = accept_last_serial;
      wait_cycles(10);
      must_before = must_checked;

      // ahead by 60 to 240, then its own line 250 ahead
      for (int i = 0; i < 4; i++) schedule_probe(cycle + 1 + i, 0, far_line(i), 8'hFF, serial + 60 * (i + 1), 1);
      schedule_probe(cycle + 5, 0, line, granule, serial + 250);
      wait_cycles(10);

      // the newest age a full turn past it
      schedule_probe(cycle + 1, 1, far_line(4), 8'hFF, serial + 260, 1);
      for (int i = 0; i < 20; i++) schedule_probe(cycle + 3 + i, 0, line, granule, serial + 250);
      wait_cycles(30);

      // until the L1 takes it
      ready_mode = READY_ALWAYS;
      probes_sent = 0;
      while (!store_transfer_first.exists(id) && probes_sent < 200) begin
        schedule_probe(cycle + 1, 0, line, granule, serial + 250);
        probes_sent++;
        @(posedge clk);
      end
      if (!store_transfer_first.exists(id)) fail("held store not sent within 200 cycles of l1_ready rising");
      wait_cycles(8);
      if (must_checked - must_before < 26 + probes_sent - 1)
        fail($sformatf("held store: %0d probes checked to replay, %0d sent", must_checked - must_before, 26 + probes_sent));
      drain_and_check();
      ring_write(RESET_THRESHOLD, 1, 0);
    endtask

    task test_backpressure();
      // random ready with one-cycle drops
      ready_mode = READY_DROPS;
      ready_pct = 20;
      knob_lines_max = 16;
      probe_pct = 30;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(2000);
      probe_pct = 0;
      drain_and_check();

      // sixteen lines, then one-line micro-ops while the L1 holds off
      for (int round = 0; round < 3; round++) begin
        if (round == 1) ring_write(6'd0, 1, 0);
        if (round == 2) ring_write(RESET_THRESHOLD, 0, 0);
        wait_drained(1500);
        seq_queue.push_back(stim.build_op(16, 2, 16));
        for (int i = 0; i < 40; i++) seq_queue.push_back(stim.build_op(1, stim.random_below(4), 0));
        ready_low_from = cycle + 3 + stim.random_below(6);
        ready_low_to = ready_low_from + 80;
        wait_offers_done(1000);
        ready_mode = (round == 2) ? READY_RANDOM : READY_ALWAYS;
        ready_pct = 50;
        drain_and_check();
      end
      ring_write(RESET_THRESHOLD, 1, 0);

      held_while_ages_wrap();
    endtask

    task test_malformed();
      micro_op op;
      ring_register_t value;
      real capture_ns;
      bit [37:0] line;
      int transfers_before;

      // misaligned micro-ops among good ones
      log_transfers = 1;
      for (int i = 0; i < 24; i++) begin
        op = stim.build_op(1 + stim.random_below(4), 1 + stim.random_below(3), 0);
        seq_queue.push_back((i % 2 == 0) ? stim.misalign(op) : op);
      end

      // no active element, with a misaligned base too
      op = stim.build_op(2, 2, 0);
      op.mask = 16'h0000;
      seq_queue.push_back(op);
      op = stim.build_op(2, 1, 0);
      op.base[0] = 1'b1;
      op.mask = 16'h0000;
      seq_queue.push_back(op);
      op = stim.build_op(2, 3, 0);
      op.mask = 16'hFF00;
      seq_queue.push_back(op);
      wait_offers_done(500);

      // overlapping 64-bit elements
      for (int i = 0; i < 20; i++) begin
        op = stim.build_op(1 + stim.random_below(2), 3, 8);
        seq_queue.push_back(op);
        seq_queue.push_back(stim.build_op(1, stim.random_below(3), 0));
      end
      wait_offers_done(500);
      drain_and_check();

      // sign extension: base 0x0000_1000_0000, word, index 0xFFFF_FFFF
      op = stim.random_fields();
      op.base = 48'h0000_1000_0000;
      op.width = 2'd2;
      op.mask = 16'h0020;
      op.index[5] = 32'hFFFF_FFFF;
      if (op.slot_address(5) !== 48'h0000_0FFF_FFFC) fail("reference model address of the sign extension case");
      line = model.map.physical(48'h0000_0FFF_FFFC) >> 6;
      transfers_before = log_line.size();
      seq_queue.push_back(op);

      // address wraps modulo 2^48
      op = stim.random_fields();
      op.base = 48'hFFFF_FFFF_F000;
      op.width = 2'd3;
      op.mask = 16'h0001;
      op.index[0] = 32'h0000_0300;
      if (op.slot_address(0) !== 48'h0000_0000_0800) fail("reference model address of the wrap case");
      seq_queue.push_back(op);
      drain_and_check();
      if (log_line.size() <= transfers_before || log_line[transfers_before] !== line || log_mask[transfers_before] !== 64'hF000_0000_0000_0000)
        fail("sign-extended store did not reach line 0x0FFF_FFC0 bytes 60 to 63");

      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'(dropped_expected))
        fail($sformatf("err_dropped reads %0d, %0d micro-ops were misaligned", value.err_dropped, dropped_expected));
      if (dropped_expected != 12) fail($sformatf("bench dropped %0d micro-ops, expected 12", dropped_expected));

      line_bit_pairs();

      // random mix with malformed micro-ops
      knob_misaligned_pct = 10;
      knob_empty_pct = 10;
      knob_lines_max = 8;
      probe_pct = 30;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(1000);
      probe_pct = 0;
      drain_and_check();
      ring_wait(17);
      ring_read(value, capture_ns);
      if (value.err_dropped !== 16'(dropped_expected))
        fail($sformatf("err_dropped reads %0d, %0d micro-ops were misaligned", value.err_dropped, dropped_expected));
    endtask

    // Every slot pair of a micro-op on two lines whose addresses differ in
    // one bit (PPN or address bits 11:6), with the lower slot on either side,
    // and every pair on one line in words that differ in one bit. Each
    // micro-op has pages of its own, because a later store to a lost byte
    // would hide the loss.
    task line_bit_pairs();
      bit [35:0] vpn;
      bit [31:0] ppn;
      bit [47:0] low_va;
      bit [47:0] high_va;
      vpn = REGION_PINNED[47:12];
      for (int k = 0; k < 42; k++) begin
        for (int side = 0; side < 2; side++) begin
          for (int round = 0; round < 15; round++) begin
            ppn = 32'(stim.random64());
            if (k < 32) ppn[k] = side[0];
            model.map.pinned[vpn] = ppn;
            low_va = {vpn, 12'h000} + 48'(64 * stim.random_below(64));
            if (k < 32) begin
              model.map.pinned[vpn + 1] = ppn ^ (32'h1 << k);
              high_va = low_va + 48'h1000;
              seq_queue.push_back(stim.paired_op(round, low_va, high_va, 4'h0, 1'b0));
            end else if (k < 38) begin
              low_va[k - 26] = side[0];
              high_va = low_va ^ (48'h40 << (k - 32));
              seq_queue.push_back(stim.paired_op(round, low_va, high_va, 4'h0, 1'b0));
            end else begin
              seq_queue.push_back(stim.paired_op(round, low_va, low_va, 4'(1 << (k - 38)), side[0]));
            end
            vpn = vpn + 2;
          end
        end
      end
      wait_offers_done(8000);
      drain_and_check();
      model.map.pinned.delete();
    endtask

    // Start the spacing check on an empty unit that holds all its credits
    task spacing_start();
      wait_drained(1500);
      wait_cycles(8);
      transfers_at_edge.delete();
      spacing_start_edge = cycle + 1;
      spacing_transfers_base = transfers;
      spacing_last_request = -1;
      spacing_last_lines = 0;
      spacing_lines_sent = 0;
      spacing_check = 1;
    endtask

    // At threshold 32 with the L1 ready, `held` one-line micro-ops fill the
    // buffer, and `ahead` one-line micro-ops, B and a one-line C follow back
    // to back. At least 32 credits less the lines requested before are
    // free, which B's lines fit and its elements need not. Each request
    // must leave in the cycle that its acceptance and the request before it
    // give, as long as the lines requested so far fit in 32 credits.
    task spacing_case(int held, int ahead, int width, int lines, int elements);
      micro_op op;
      bit [47:0] region;
      int first_id;
      int id;
      int sent;
      int op_lines [$];
      longint earliest;
      longint previous;
      string what;
      string name;
      wait_drained(1500);
      wait_cycles(8);
      first_id = model.next_id;
      for (int i = 0; i < held + ahead; i++) begin
        seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 32 + i / 8), 4 * stim.random_below(16), 2));
        op_lines.push_back(1);
      end
      region = stim.region;
      stim.region = REGION_C;
      op = stim.build_op(lines, width, elements);
      stim.region = region;
      seq_queue.push_back(op);
      op_lines.push_back(counted_lines(op));
      seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 7, 63), 4 * stim.random_below(16), 2));
      op_lines.push_back(1);
      wait_offers_done(300);
      wait_drained(1500);

      what = $sformatf("%0d held, %0d one-line ahead of B (width %0d, %0d lines, %0d elements)", held, ahead, width, lines, elements);
      sent = 0;
      previous = -1;
      foreach (op_lines[i]) begin
        id = first_id + i;
        if (i < held) name = $sformatf("held micro-op %0d", i);
        else if (i < held + ahead) name = $sformatf("one-line micro-op %0d ahead of B", held + ahead - i);
        else if (i == held + ahead) name = "B";
        else name = "C behind B";
        if (!request_cycle.exists(id)) begin
          fail($sformatf("%s: %s sent no DTLB request", what, name));
          return;
        end
        earliest = model.store_edge[id] + 2;
        if (previous >= 0 && previous + longint'((op_lines[i-1] > MATRIX_PASSES) ? op_lines[i-1] : MATRIX_PASSES) > earliest)
          earliest = previous + longint'((op_lines[i-1] > MATRIX_PASSES) ? op_lines[i-1] : MATRIX_PASSES);
        if (request_cycle[id] < earliest || (request_cycle[id] != earliest && sent + op_lines[i] <= CREDITS))
          fail($sformatf("%s: %s requested in cycle %0d, expected %0d (accepted at edge %0d, previous request in cycle %0d, %0d credits free)",
                         what, name, request_cycle[id], earliest, model.store_edge[id], previous, CREDITS - sent));
        previous = request_cycle[id];
        sent += op_lines[i];
      end
      if (op_lines[held + ahead] != lines) fail($sformatf("%s: B was built with %0d lines", what, op_lines[held + ahead]));
    endtask

    task test_multiline();
      int accepted_before;

      // request spacing behind one-line micro-ops
      ring_write(6'd32, 1, 0);
      foreach (spacing_cases[i])
        spacing_case(spacing_cases[i][0], spacing_cases[i][1], spacing_cases[i][2], spacing_cases[i][3], spacing_cases[i][4]);
      ring_write(RESET_THRESHOLD, 1, 0);

      // the rest of the run has its request cycles checked
      spacing_start();

      // one to six lines with the L1 always ready, so that most requests
      // have their credits surely free
      knob_lines_max = 6;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(1500);
      drain_and_check();

      // sixteen-line micro-ops, then one-line ones
      for (int i = 0; i < 8; i++) seq_queue.push_back(stim.build_op(16, stim.random_below(3), 16));
      for (int i = 0; i < 40; i++) seq_queue.push_back(stim.build_op(1, stim.random_below(4), 0));
      wait_offers_done(1500);
      drain_and_check();

      // synonyms return their extra credit
      model.map.synonyms = 1;
      for (int round = 0; round < 2; round++) begin
        ready_mode = (round == 0) ? READY_ALWAYS : READY_RANDOM;
        ready_pct = 60;
        for (int i = 0; i < 45; i++) seq_queue.push_back(stim.synonym_op());
        wait_offers_done(1500);
        accept_wait_max = 0;
        for (int i = 0; i < 6; i++) seq_queue.push_back(stim.build_op(16, 2, 16));
        wait_offers_done(1500);
        if (accept_wait_max > 400) fail($sformatf("a sixteen-line micro-op waited %0d cycles after the synonyms", accept_wait_max));
        drain_and_check();
      end

      // four to seven and twelve to fifteen counted lines, one of them a
      // synonym, filling the buffer while the L1 holds off
      ring_write(6'd32, 1, 0);
      for (int round = 0; round < 3; round++) begin
        foreach (synonym_group_lines[i]) seq_queue.push_back(stim.synonym_group_op(synonym_group_lines[i]));
        ready_low_from = cycle + 4;
        ready_low_to = cycle + 60;
        wait_offers_done(1500);
        wait_drained(1500);
      end

      // every credit came back, so an empty buffer takes 32 lines
      ready_mode = READY_LOW;
      accepted_before = accept_count;
      for (int i = 0; i < 32; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, i / 8), 4 * stim.random_below(16), 2));
      wait_cycles(100);
      if (accept_count - accepted_before != 32)
        fail($sformatf("%0d of 32 one-line stores accepted into an empty buffer while the L1 held off", accept_count - accepted_before));
      drain_and_check();
      ring_write(RESET_THRESHOLD, 1, 0);

      // random mix with synonyms
      knob_synonym_pct = 20;
      knob_lines_max = 16;
      probe_pct = 30;
      ready_mode = READY_RANDOM;
      traffic = TRAFFIC_RANDOM;
      wait_cycles(1500);
      probe_pct = 0;
      drain_and_check();
      knob_synonym_pct = 0;
      model.map.synonyms = 0;
      spacing_check = 0;
      $display("note: %0d DTLB requests checked for spacing, %0d of them with their credits surely free", spacing_requests, spacing_exact);
      if (spacing_exact < 300)
        fail($sformatf("only %0d of %0d DTLB requests had their credits surely free", spacing_exact, spacing_requests));
    endtask

    task test_reuse();
      int first;
      bit [47:0] line_va;

      // every entry holds a full line
      ring_write(6'd0, 1, 0);
      log_transfers = 1;
      ready_mode = READY_LOW;
      for (int i = 0; i < 32; i++) seq_queue.push_back(stim.full_line_op(stim.line_address(stim.region, i % 8, i)));
      wait_offers_done(300);
      wait_cycles(20);
      ready_mode = READY_ALWAYS;
      wait_drained(500);

      // reused for a few bytes only
      first = log_mask.size();
      for (int i = 0; i < 32; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 32 + i), 0, 2));
      wait_drained(500);
      for (int i = first; i < log_mask.size(); i++)
        if (log_mask[i] !== 64'h0000_0000_0000_000F) fail($sformatf("reused entry sent l1_mask 0x%016h, expected 0x000000000000000F", log_mask[i]));
      if (log_mask.size() - first != 32) fail($sformatf("%0d lines sent for 32 small stores", log_mask.size() - first));

      first = log_mask.size();
      for (int i = 0; i < 32; i++) seq_queue.push_back(stim.full_line_op(stim.line_address(stim.region, i % 8, i)));
      for (int i = 0; i < 32; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 32 + i), 63, 0));
      wait_drained(800);
      for (int i = first + 32; i < log_mask.size(); i++)
        if (log_mask[i] !== 64'h8000_0000_0000_0000) fail($sformatf("reused entry sent l1_mask 0x%016h, expected byte 63 only", log_mask[i]));
      drain_and_check();
      log_transfers = 0;

      // a hot line stored every cycle while the drain runs
      for (int mode = 0; mode < 2; mode++) begin
        ring_write(6'd0, mode == 0, 0);
        ready_mode = READY_DROPS;
        ready_pct = 15;
        line_va = stim.line_address(stim.region, 3, 17);
        for (int i = 0; i < 300; i++) seq_queue.push_back(stim.build_hot(line_va));
        wait_offers_done(1500);
        drain_and_check();
      end
      ring_write(RESET_THRESHOLD, 1, 0);
    endtask

    // Flag in line X, data in line Y, flag in X again
    task flag_sequence(output int transfers_seen, output int data_transfer, output int flag_transfer);
      bit [47:0] x_va;
      bit [47:0] y_va;
      micro_op op;
      int first_id;
      int count_before;
      wait_drained(1500);
      x_va = stim.line_address(stim.region, stim.random_below(8), stim.random_below(64));
      do y_va = stim.line_address(stim.region, stim.random_below(8), stim.random_below(64)); while (y_va == x_va);
      first_id = model.next_id;
      count_before = transfers;
      op = stim.small_op(x_va, 0, 2);
      foreach (op.data[slot]) op.data[slot] = 32'h0000_0000;
      seq_queue.push_back(op);
      seq_queue.push_back(stim.full_line_op(y_va));
      op = stim.small_op(x_va, 0, 2);
      foreach (op.data[slot]) op.data[slot] = 32'h0000_0001;
      seq_queue.push_back(op);
      wait_offers_done(100);
      wait_drained(1500);
      transfers_seen = transfers - count_before;
      data_transfer = store_transfer_first.exists(first_id + 1) ? store_transfer_first[first_id + 1] : -1;
      flag_transfer = store_transfer_first.exists(first_id + 2) ? store_transfer_first[first_id + 2] : -1;
    endtask

    // X, Y and X again in the ordered mode leave two waiting entries of line
    // X. After the switch to the relaxed mode the next store to byte 0 of X
    // must join the newer one, or the older byte reaches the L1 last.
    task relaxed_after_ordered(int spacers);
      bit [47:0] x_va;
      bit [47:0] y_va;
      bit [43:0] x_byte;
      bit [7:0] expected;
      ring_write(6'd32, 1, 0);
      wait_drained(1500);
      x_va = stim.line_address(stim.region, 4, 30 + stim.random_below(30));
      y_va = stim.line_address(stim.region, 5, 30 + stim.random_below(30));
      for (int i = 0; i < spacers; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 6, i), 0, 2));
      seq_queue.push_back(stim.small_op(x_va, 0, 0));
      seq_queue.push_back(stim.small_op(y_va, 0, 0));
      seq_queue.push_back(stim.small_op(x_va, 0, 0));
      wait_offers_done(100);

      // other writes keep the idle flush from picking X's entries during the switch
      keep_line_va = stim.line_address(stim.region, 7, 0);
      keeping = 1;
      fork
        begin
          ring_write(6'd32, 0, 0);
          keeping = 0;
        end
        keep_writing();
      join

      seq_queue.push_back(stim.small_op(x_va, 0, 0));
      wait_offers_done(100);
      x_byte = model.map.physical(x_va);
      expected = model.model_memory[x_byte];
      drain_and_check();
      if (model.l1_memory[x_byte] !== expected)
        fail($sformatf("relaxed store to line X after X, Y, X: the L1 holds 0x%02h in byte 0, the last store wrote 0x%02h",
                       model.l1_memory[x_byte], expected));
    endtask

    task test_ordering();
      int seen;
      int data_transfer;
      int flag_transfer;
      bit [47:0] line_va;
      bit [37:0] line;
      int first_id;
      int count_before;
      int serial;
      longint first_probe;
      longint taken_edge;

      // ordered mode keeps the flag behind the data
      ring_write(6'd32, 1, 0);
      for (int round = 0; round < 3; round++) begin
        flag_sequence(seen, data_transfer, flag_transfer);
        if (seen != 3) fail($sformatf("ordered mode sent %0d lines for flag, data, flag; expected 3", seen));
        if (data_transfer < 0 || flag_transfer < 0 || data_transfer >= flag_transfer)
          fail($sformatf("ordered mode: data line sent as line %0d, set flag as line %0d", data_transfer, flag_transfer));
      end

      // ordered mode merges into the newest entry
      wait_drained(1500);
      line_va = stim.line_address(stim.region, 2, 9);
      first_id = model.next_id;
      count_before = transfers;
      seq_queue.push_back(stim.small_op(line_va, 0, 2));
      seq_queue.push_back(stim.small_op(line_va, 8, 2));
      wait_drained(1500);
      if (transfers - count_before != 1) fail($sformatf("two stores to the newest entry sent %0d lines", transfers - count_before));

      // relaxed mode merges the set flag into the older entry
      ring_write(6'd32, 0, 0);
      for (int round = 0; round < 3; round++) begin
        flag_sequence(seen, data_transfer, flag_transfer);
        if (seen != 2) fail($sformatf("relaxed mode sent %0d lines for flag, data, flag; expected 2 after merging", seen));
      end

      // threshold 20 with 18 entries, then a sixteen-line micro-op
      ring_write(6'd20, 1, 0);
      wait_drained(1500);
      for (int i = 0; i < 18; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 40 + i), 0, 2));
      wait_offers_done(200);
      accept_wait_max = 0;
      seq_queue.push_back(stim.build_op(16, 2, 16));
      wait_offers_done(600);
      if (accept_wait_max > 300) fail($sformatf("sixteen-line micro-op waited %0d cycles above 18 entries", accept_wait_max));
      wait_drained(1500);

      // a younger load replaying on a held line makes it drain
      ring_write(6'd32, 1, 0);
      wait_drained(1500);
      line_va = stim.line_address(stim.region, 5, 5);
      line = model.map.physical(line_va) >> 6;
      first_id = model.next_id;
      seq_queue.push_back(stim.small_op(line_va, 0, 2));
      wait_offers_done(100);
      serial = accept_last_serial;
      wait_cycles(10);
      first_probe = cycle + 2;
      for (int i = 0; i < 120; i++) schedule_probe(cycle + 2 + i, 0, line, 8'h01, serial + 1);
      taken_edge = -1;
      for (int i = 0; i < 120; i++) begin
        if (i % 10 == 0) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, i / 10), 16, 2));
        @(posedge clk);
        if (taken_edge < 0 && store_transfer_first.exists(first_id)) taken_edge = transfer_last_edge;
      end
      if (taken_edge < 0 || taken_edge - first_probe > 60)
        fail($sformatf("line under a replaying younger load not sent within 60 cycles (edge %0d, first probe %0d)", taken_edge, first_probe));
      wait_cycles(10);
      drain_and_check();

      // the idle flush, once started, runs until the buffer is empty, also
      // after a new store is written into it
      ring_write(6'd32, 1, 0);
      wait_drained(1500);
      ready_mode = READY_LOW;
      for (int i = 0; i < 10; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 20 + i), 4 * stim.random_below(16), 2));
      wait_offers_done(100);
      wait_until_edge(accept_last_edge + IDLE_OFFER_CYCLES + 12);
      if (l1_valid !== 1'b1)
        fail($sformatf("idle flush: no line offered %0d cycles after the last store", IDLE_OFFER_CYCLES + 12));
      ready_mode = READY_RANDOM;
      ready_pct = 30;
      wait_cycles(12);

      // hold the L1 off while the store reaches the buffer, so the flush is
      // still running when it is written
      seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 7, 40), 0, 2));
      ready_mode = READY_LOW;
      wait_offers_done(100);
      wait_until_edge(accept_last_edge + 10);
      ready_mode = READY_ALWAYS;

      // a restarted count would hold the rest until the store's own idle offer
      taken_edge = -1;
      while (taken_edge < 0 && cycle < accept_last_edge + 100) begin
        @(posedge clk);
        if (model.empty()) taken_edge = cycle;
      end
      if (taken_edge < 0 || taken_edge >= accept_last_edge + IDLE_OFFER_CYCLES)
        fail($sformatf("idle flush: buffer not empty before edge %0d, a store accepted at edge %0d having restarted the count (empty at %0d)",
                       accept_last_edge + IDLE_OFFER_CYCLES, accept_last_edge, taken_edge));
      ring_write(RESET_THRESHOLD, 1, 0);
      drain_and_check();

      // relaxed merge with two waiting entries of a line
      for (int spacers = 0; spacers < 4; spacers++) relaxed_after_ordered(spacers);

      // random traffic in both modes
      for (int mode = 0; mode < 2; mode++) begin
        ring_write(6'(stim.random_below(33)), mode == 0, 0);
        knob_lines_max = 8;
        probe_pct = 30;
        ready_mode = READY_RANDOM;
        traffic = TRAFFIC_RANDOM;
        wait_cycles(800);
        probe_pct = 0;
        drain_and_check();
      end
      ring_write(RESET_THRESHOLD, 1, 0);
    endtask

    // Idle drain at the pins. At threshold 32 a few entries leave only by
    // the idle drain.
    task idle_arm();
      wait_drained(1500);
      wait_cycles(4);
      offer_first_edge = -1;
      watch_offers = 1;
    endtask

    task offer_at(longint target, micro_op op);
      if (cycle >= target - 1) fail($sformatf("bench too late to offer a micro-op for edge %0d", target));
      wait_until_edge(target - 1);
      seq_queue.push_back(op);
      wait_offers_done(100);
      if (accept_last_edge != target)
        fail($sformatf("micro-op offered for edge %0d accepted at edge %0d", target, accept_last_edge));
    endtask

    // Two micro-ops back to back, accepted at edges `target` and target+1
    task offer_pair_at(longint target, micro_op first_op, micro_op second_op);
      if (cycle >= target - 1) fail($sformatf("bench too late to offer micro-ops for edges %0d and %0d", target, target + 1));
      wait_until_edge(target - 1);
      seq_queue.push_back(first_op);
      seq_queue.push_back(second_op);
      wait_offers_done(100);
      if (accept_last_edge != target + 1)
        fail($sformatf("micro-ops offered for edges %0d and %0d, the second accepted at edge %0d", target, target + 1, accept_last_edge));
    endtask

    // The first line since idle_arm() is offered in cycle `expected`
    task expect_first_offer(longint expected, string what);
      while (offer_first_edge < 0 && cycle < expected + 80) @(posedge clk);
      if (offer_first_edge < 0)
        fail($sformatf("%s: no line offered by cycle %0d, expected from cycle %0d", what, cycle, expected));
      else if (offer_first_edge != expected)
        fail($sformatf("%s: first line offered in cycle %0d, expected from cycle %0d (%0d cycles %s)", what,
                       offer_first_edge, expected, (offer_first_edge > expected) ? offer_first_edge - expected : expected - offer_first_edge,
                       (offer_first_edge > expected) ? "late" : "early"));
      watch_offers = 0;
    endtask

    // Lines taken since log entry `first` match `lines` in order, at `edges`
    function void expect_taken(int first, bit [37:0] lines [$], longint edges [$], string what);
      if (log_line.size() - first != lines.size()) begin
        fail($sformatf("%s: %0d lines taken, expected %0d", what, log_line.size() - first, lines.size()));
        return;
      end
      foreach (lines[i]) begin
        if (log_line[first + i] !== lines[i])
          fail($sformatf("%s: line %0d taken is 0x%010h, expected 0x%010h", what, i, log_line[first + i], lines[i]));
        if (edges.size() > i && log_edge[first + i] != edges[i])
          fail($sformatf("%s: line %0d taken at edge %0d, expected edge %0d", what, i, log_edge[first + i], edges[i]));
      end
    endfunction

    // Lines offered since offer log entry `first` match `lines` in order, each
    // new on the l1_ pins in its cycle of `cycles`, and no other line is
    // offered up to cycle `quiet_until`
    task expect_offers(int first, bit [37:0] lines [$], longint cycles [$], longint quiet_until, string what);
      string seen;
      wait_until_edge(quiet_until);
      seen = "";
      for (int i = first; i < offer_log_line.size(); i++)
        seen = {seen, $sformatf(" 0x%010h in cycle %0d", offer_log_line[i], offer_log_cycle[i])};
      if (offer_log_line.size() - first != lines.size())
        fail($sformatf("%s: %0d lines offered by cycle %0d, expected %0d; offered:%s", what,
                       offer_log_line.size() - first, cycle, lines.size(), seen));
      foreach (lines[i]) begin
        if (first + i >= offer_log_line.size()) break;
        if (offer_log_line[first + i] !== lines[i])
          fail($sformatf("%s: line %0d offered is 0x%010h, expected 0x%010h", what, i, offer_log_line[first + i], lines[i]));
        else if (offer_log_cycle[first + i] != cycles[i])
          fail($sformatf("%s: line %0d offered from cycle %0d, expected from cycle %0d", what, i,
                         offer_log_cycle[first + i], cycles[i]));
      end
      wait_drained(200);
    endtask

    function bit [37:0] physical_line(bit [47:0] line_va);
      return model.map.physical(line_va) >> 6;
    endfunction

    task test_idle_drain();
      micro_op op;
      bit [47:0] line_va [$];
      bit [37:0] lines [$];
      longint edges [$];
      longint accepted;
      longint written;
      longint released;
      int first;

      ring_write(6'd32, 1, 0);
      log_transfers = 1;

      // one line alone: written at n+6+P, offered from n+26+P
      for (int round = 0; round < 2; round++) begin
        idle_arm();
        first = log_line.size();
        line_va = '{stim.line_address(stim.region, round, 10)};
        seq_queue.push_back(stim.small_op(line_va[0], 4 * stim.random_below(16), 2));
        wait_offers_done(100);
        accepted = accept_last_edge;
        expect_first_offer(accepted + IDLE_OFFER_CYCLES, "one-line store alone");
        wait_drained(200);
        expect_taken(first, '{physical_line(line_va[0])}, '{accepted + IDLE_OFFER_CYCLES}, "one-line store alone");
      end

      // four lines written at n+6+P to n+9+P: the count starts at the last write
      idle_arm();
      first = log_line.size();
      op = stim.build_op(4, 2, 0);
      seq_queue.push_back(op);
      wait_offers_done(100);
      written = accept_last_edge + WRITE_CYCLES + 3;
      expect_first_offer(written + 20, "four-line store alone");
      wait_drained(200);
      if (log_line.size() - first != 4)
        fail($sformatf("four-line store alone: %0d lines taken", log_line.size() - first));
      else
        for (int i = 0; i < 4; i++)
          if (log_edge[first + i] != written + 20 + i)
            fail($sformatf("four-line store alone: line %0d taken at edge %0d, expected %0d", i, log_edge[first + i], written + 20 + i));

      // a write at w+16, the last edge of the count, restarts it
      idle_arm();
      first = log_line.size();
      line_va = '{stim.line_address(stim.region, 2, 11), stim.line_address(stim.region, 3, 11)};
      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
      wait_offers_done(100);
      accepted = accept_last_edge;
      written = accepted + WRITE_CYCLES;
      offer_at(written + 16 - WRITE_CYCLES, stim.small_op(line_va[1], 0, 2));
      expect_first_offer(written + 16 + 20, "second write at w+16");
      wait_drained(200);
      expect_taken(first, '{physical_line(line_va[0]), physical_line(line_va[1])},
                   '{written + 36, written + 37}, "second write at w+16");

      // a write at w+17 comes after the pick, and its line leaves with the flush
      idle_arm();
      first = log_line.size();
      line_va = '{stim.line_address(stim.region, 4, 11), stim.line_address(stim.region, 5, 11)};
      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
      wait_offers_done(100);
      accepted = accept_last_edge;
      written = accepted + WRITE_CYCLES;
      offer_at(written + 17 - WRITE_CYCLES, stim.small_op(line_va[1], 0, 2));
      expect_first_offer(written + 20, "second write at w+17");
      wait_drained(200);
      expect_taken(first, '{physical_line(line_va[0]), physical_line(line_va[1])}, '{written + 20}, "second write at w+17");
      if (log_line.size() - first == 2 && log_edge[first + 1] >= written + 17 + 20)
        fail($sformatf("second write at w+17: its line taken at edge %0d, not before its own idle offer at %0d",
                       log_edge[first + 1], written + 17 + 20));

      // The flush ends in cycle w+21, the first with no line waiting or
      // picked once A has been taken at edge w+20. A second line written at
      // that edge is missed by the empty test, so it waits for a new count
      // of 16 and is offered from w+41.
      idle_arm();
      first = offer_log_line.size();
      line_va = '{stim.line_address(stim.region, 0, 14), stim.line_address(stim.region, 1, 14)};
      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
      wait_offers_done(100);
      written = accept_last_edge + WRITE_CYCLES;
      offer_at(written + 21 - WRITE_CYCLES, stim.small_op(line_va[1], 0, 2));
      expect_first_offer(written + 20, "second write as the flush ends");
      expect_offers(first, '{physical_line(line_va[0]), physical_line(line_va[1])}, '{written + 20, written + 21 + 20},
                    written + 21 + 28, "second write as the flush ends");

      // rst_n eight cycles into the count, and a store in the first cycle of
      // seq_ready: the old line is gone and the new one waits a full count
      idle_arm();
      first = log_line.size();
      line_va = '{stim.line_address(stim.region, 6, 12), stim.line_address(stim.region, 7, 12)};
      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
      wait_offers_done(100);
      written = accept_last_edge + WRITE_CYCLES;
      wait_until_edge(written + 8);
      #(random_phase());
      set_core_reset(1'b0);
      disrupt(1);
      wait_cycles(4);
      #(random_phase());
      seq_queue.push_back(stim.small_op(line_va[1], 0, 2));
      set_core_reset(1'b1);
      released = cycle;
      wait_core_ready(restart_limit(), "rst_n rose during the idle count");
      wait_offers_done(10);
      accepted = accept_last_edge;
      $display("note: seq_ready rose %0d cycles after rst_n", live_edge - released);
      if (accepted != live_edge)
        fail($sformatf("first store after rst_n accepted at edge %0d, seq_ready first high for edge %0d", accepted, live_edge));
      expect_first_offer(accepted + IDLE_OFFER_CYCLES, "store in the first cycle after rst_n");
      wait_drained(200);
      expect_taken(first, '{physical_line(line_va[1])}, '{accepted + IDLE_OFFER_CYCLES}, "store in the first cycle after rst_n");

      // l1_ready low when the flush starts, high for two edges, low for
      // four: every line waits, and the flush goes on each time ready returns.
      // The six stores are written P cycles apart from n+6+P, where n is the
      // first acceptance.
      idle_arm();
      first = log_line.size();
      line_va.delete();
      lines.delete();
      for (int i = 0; i < 6; i++) begin
        line_va.push_back(stim.line_address(stim.region, i, 13));
        lines.push_back(physical_line(line_va[i]));
        seq_queue.push_back(stim.small_op(line_va[i], 4 * stim.random_below(16), 2));
      end
      accept_first_edge = -1;
      wait_offers_done(100);
      written = accept_first_edge + WRITE_CYCLES + 5 * MATRIX_PASSES;
      ready_low_from = written + 13;
      ready_low_to = written + 29;
      expect_first_offer(written + 20, "six stores with l1_ready low");
      wait_until_edge(written + 31);
      ready_low_from = written + 32;
      ready_low_to = written + 35;
      wait_drained(200);
      ready_low_from = -1;
      ready_low_to = -1;
      edges.delete();
      foreach (lines[i]) edges.push_back(written + 20 + ((i < 2) ? 10 + i : 14 + i));
      expect_taken(first, lines, edges, "six stores with l1_ready low");

      // Threshold 2, A and B accepted back to back and written at w-P and w.
      // Both wait in cycle w+1, so A is picked at that edge and offered from
      // w+4. Picked entries no longer count, so B waits alone for the idle
      // pick at w+17. A line picked at edge p is on the l1_ pins from cycle
      // p+3.
      ring_write(6'd2, 1, 0);
      idle_arm();
      first = offer_log_line.size();
      line_va = '{stim.line_address(stim.region, 2, 14), stim.line_address(stim.region, 3, 14)};
      accepted = cycle + 4;
      offer_pair_at(accepted, stim.small_op(line_va[0], 0, 2), stim.small_op(line_va[1], 0, 2));
      written = accepted + WRITE_CYCLES + MATRIX_PASSES;
      expect_first_offer(written + 4, "threshold 2, writes at w-P and w");
      expect_offers(first, '{physical_line(line_va[0]), physical_line(line_va[1])}, '{written + 4, written + 20},
                    written + 28, "threshold 2, writes at w-P and w");

      // Threshold 0 and 1: the threshold picks the line at w+1, and the idle
      // drain finds nothing left at w+17.
      for (int threshold = 0; threshold < 2; threshold++) begin
        ring_write(6'(threshold), 1, 0);
        idle_arm();
        first = offer_log_line.size();
        line_va = '{stim.line_address(stim.region, 4 + threshold, 14)};
        seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
        wait_offers_done(100);
        written = accept_last_edge + WRITE_CYCLES;
        expect_first_offer(written + 4, $sformatf("threshold %0d, one write", threshold));
        expect_offers(first, '{physical_line(line_va[0])}, '{written + 4}, written + 28,
                      $sformatf("threshold %0d, one write", threshold));
      end

      log_transfers = 0;
      drain_and_check();
      ring_write(RESET_THRESHOLD, 1, 0);
    endtask

    task test_random();
      model.map.synonyms = 1;
      for (int phase = 0; phase < 6; phase++) begin
        ring_write(6'(stim.random_below(40)), stim.random_below(3) != 0, 0);
        knob_lines_max = 1 + stim.random_below(16);
        knob_misaligned_pct = stim.random_below(6);
        knob_empty_pct = stim.random_below(6);
        knob_synonym_pct = stim.random_below(10);
        probe_pct = stim.random_below(100);
        probe_same_line = stim.random_below(2);
        ready_pct = 30 + stim.random_below(70);
        case (stim.random_below(4))
          0: ready_mode = READY_ALWAYS;
          1: ready_mode = READY_RANDOM;
          2: ready_mode = READY_DROPS;
          default: ready_mode = READY_RANDOM;
        endcase
        traffic = TRAFFIC_RANDOM;
        for (int step = 0; step < 6; step++) begin
          if (stim.random_below(4) == 0) begin
            ready_low_from = cycle + 2;
            ready_low_to = cycle + 2 + stim.random_below(60);
          end
          wait_cycles(200);
        end
        probe_pct = 0;
        drain_and_check();
      end
      model.map.synonyms = 0;
    endtask
  endclass

  procedures run;

  // Main
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model = new();
    stim = new();
    run = new();
    stim.map = model.map;
    stim.state = stim.state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (stim.state == 0) stim.state = 64'h1;
    for (int slot = 0; slot < 8; slot++) begin
      record_valid[slot] = '{1'b0, 1'b0};
    end
    tlb_pipe_valid = '{1'b0, 1'b0};
    case (test_name)
      "wrapper": watchdog_ns = 400000.0;
      "resets": watchdog_ns = 400000.0;
      "ring": watchdog_ns = 300000.0;
      "oneline": watchdog_ns = 400000.0;
      default: watchdog_ns = 150000.0;
    endcase
    fork
      core_clock();
      ring_clock();
      wrapper_clock();
      watchdog();
      pin_server();
    join_none
    run.power_on_reset();
    check_macro_models();
    case (test_name)
      "workload": run.test_workload();
      "oneline": run.test_oneline();
      "probes": run.test_probes();
      "wrapper": run.test_wrapper();
      "resets": run.test_resets();
      "ring": run.test_ring();
      "backpressure": run.test_backpressure();
      "malformed": run.test_malformed();
      "multiline": run.test_multiline();
      "reuse": run.test_reuse();
      // The bench keeps to 12 runs, so the ordering run starts with the idle drain.
      "ordering": begin
        run.test_idle_drain();
        run.test_ordering();
      end
      "idle_drain": run.test_idle_drain();
      "random": run.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run.wait_cycles(20);
    flush_model_errors();
    $display("note: test %s seed %0d: %0d micro-ops accepted, %0d lines taken, %0d probe answers checked",
             test_name, seed, model.next_id, transfers, answers_checked);
    $display("note: macro clocks: %0d read and %0d write edges compared in %0d windows, %0d BIST runs compared",
             reads_checked, writes_checked, clock_windows, bist_windows);
    if (transfers > 0 && reads_checked == 0) fail("no macro clock window was compared");
    finish_run();
  end

endmodule
