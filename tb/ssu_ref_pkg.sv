// Reference model of the scatter store unit, used by the testbench as its scoreboard

package ssu_ref_pkg;

  localparam int SLOTS = 16;
  localparam int LINE_BYTES = 64;
  localparam int GRANULE_BYTES = 8;
  localparam int SYNONYM_BIT = 20;

  // Matrix passes P of the built design
  localparam int MATRIX_SLOTS = ssu_pkg::MATRIX_SLOTS;
  localparam int MATRIX_PASSES = (SLOTS + MATRIX_SLOTS - 1) / MATRIX_SLOTS;
  localparam int CREDITS = 32;

  // Wrapper instruction register
  localparam int WIR_LENGTH = 3;
  localparam bit [2:0] WIR_CAPTURE_VALUE = 3'b001;
  localparam bit [2:0] WS_BYPASS = 3'd0;
  localparam bit [2:0] WS_EXTEST = 3'd1;
  localparam bit [2:0] WS_INTEST = 3'd2;
  localparam bit [2:0] WP_INTEST = 3'd3;
  localparam bit [2:0] WS_MBIST_RUN = 3'd4;
  localparam bit [2:0] WS_MBIST_STATUS = 3'd5;
  localparam bit [2:0] WS_ISOLATE = 3'd6;
  localparam bit [2:0] WS_RESERVED = 3'd7;

  // Wrapper data registers
  localparam int WBR_LENGTH = 2935;
  localparam int MACROS = 13;
  localparam int STATUS_LENGTH = 2 * MACROS;

  function automatic bit instruction_functional(bit [2:0] code);
    return code == WS_BYPASS || code == WS_MBIST_STATUS || code == WS_RESERVED;
  endfunction

  function automatic bit instruction_isolates(bit [2:0] code);
    return code == WS_INTEST || code == WP_INTEST || code == WS_MBIST_RUN || code == WS_ISOLATE;
  endfunction

  // Boundary register cells that belong to output ports, in WBR bit order
  function automatic bit [WBR_LENGTH-1:0] wbr_output_cells();
    return {1'b0, 48'b0, 512'b0, 512'b0, 16'b0, 2'b0, 8'b0,
            1'b1,
            1'b1, {16{1'b1}}, {576{1'b1}},
            512'b0,
            1'b1, {38{1'b1}}, {512{1'b1}}, {64{1'b1}},
            1'b0,
            2'b0, 76'b0, 16'b0, 16'b0,
            2'b11, 2'b11};
  endfunction

  // Cells of the four control outputs
  function automatic bit [WBR_LENGTH-1:0] wbr_control_cells();
    return {1'b0, 48'b0, 512'b0, 512'b0, 16'b0, 2'b0, 8'b0,
            1'b1,
            1'b1, 16'b0, 576'b0,
            512'b0,
            1'b1, 38'b0, 512'b0, 64'b0,
            1'b0,
            2'b0, 76'b0, 16'b0, 16'b0,
            2'b11, 2'b00};
  endfunction

  // Configuration ring register
  localparam int RING_LENGTH = 40;
  localparam bit [5:0] RESET_THRESHOLD = 6'd16;

  typedef struct packed {
    bit [15:0] err_old;
    bit [15:0] err_dropped;
    bit clear_errors;
    bit ordering_mode;
    bit [5:0] drain_threshold;
  } ring_register_t;

  // Micro-op as offered on the sequencer port, with its unwrapped age
  class micro_op;
    bit [47:0] base;
    bit [31:0] index [SLOTS];
    bit [31:0] data [SLOTS];
    bit [15:0] mask;
    bit [1:0] width;
    bit [7:0] age;
    int serial;

    function micro_op copy();
      micro_op op;
      op = new();
      op.base = base;
      op.index = index;
      op.data = data;
      op.mask = mask;
      op.width = width;
      op.age = age;
      op.serial = serial;
      return op;
    endfunction

    function bit [511:0] index_bus();
      bit [511:0] bus;
      for (int slot = 0; slot < SLOTS; slot++) bus[32*slot +: 32] = index[slot];
      return bus;
    endfunction

    function bit [511:0] data_bus();
      bit [511:0] bus;
      for (int slot = 0; slot < SLOTS; slot++) bus[32*slot +: 32] = data[slot];
      return bus;
    endfunction

    // Address generation
    function bit slot_active(int slot);
      if (width == 2'd3) return mask[slot / 2];
      return mask[slot];
    endfunction

    function int slot_bytes();
      if (width == 2'd3) return 4;
      return 1 << width;
    endfunction

    function bit [47:0] slot_address(int slot);
      int index_slot;
      bit [47:0] index_sext;
      index_slot = (width == 2'd3) ? (slot & ~1) : slot;
      index_sext = {{16{index[index_slot][31]}}, index[index_slot]};
      if (width == 2'd3) return base + (index_sext << 3) + ((slot & 1) ? 48'd4 : 48'd0);
      return base + (index_sext << width);
    endfunction

    function bit misaligned();
      bit [47:0] address;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!slot_active(slot)) continue;
        if (width == 2'd3 && (slot & 1)) continue;
        address = slot_address(slot);
        if (width == 2'd1 && address[0] != 1'b0) return 1;
        if (width == 2'd2 && address[1:0] != 2'b0) return 1;
        if (width == 2'd3 && address[2:0] != 3'b0) return 1;
      end
      return 0;
    endfunction

    function bit empty();
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_active(slot)) return 0;
      return 1;
    endfunction
  endclass

  // Page map of the DTLB model. With synonyms on, pages that differ only in
  // SYNONYM_BIT share one physical page. A test can pin a page to a PPN of
  // its choice.
  class page_map;
    bit synonyms = 0;
    bit [31:0] pinned [bit [35:0]];

    function bit [31:0] ppn(bit [35:0] vpn);
      bit [35:0] folded;
      if (pinned.exists(vpn)) return pinned[vpn];
      folded = vpn;
      if (synonyms) folded[SYNONYM_BIT] = 1'b0;
      return folded[31:0] ^ {folded[35:32], 28'h0} ^ 32'h0A5A_5000;
    endfunction

    function bit [43:0] physical(bit [47:0] address);
      return {ppn(address[47:12]), address[11:0]};
    endfunction
  endclass

  // Writes to one byte that the L1 has not yet received, oldest first
  class byte_writes;
    bit [7:0] value [$];
    int store [$];
  endclass

  // Lines of a store not yet seen on the L1 port
  class line_list;
    bit [37:0] lines [$];
  endclass

  // Bytes that a store writes into each of its lines
  class line_masks;
    bit [63:0] mask [bit [37:0]];
  endclass

  // Byte lanes 5k to 5k+4 of macro k, the last macro holding four
  function automatic bit [MACROS-1:0] macros_of(bit [63:0] bytes);
    bit [MACROS-1:0] macros;
    macros = '0;
    for (int b = 0; b < LINE_BYTES; b++)
      if (bytes[b]) macros[b / 5] = 1'b1;
    return macros;
  endfunction

  function automatic bit [63:0] granule_bytes(bit [7:0] granules);
    bit [63:0] bytes;
    for (int g = 0; g < 8; g++) bytes[8*g +: 8] = {8{granules[g]}};
    return bytes;
  endfunction

  function automatic bit [7:0] granules_of(bit [63:0] bytes);
    bit [7:0] granules;
    for (int g = 0; g < 8; g++) granules[g] = |bytes[8*g +: 8];
    return granules;
  endfunction

  typedef enum bit [1:0] {STORE_ACTIVE, STORE_EMPTY, STORE_DROPPED} store_kind_t;

  // Scoreboard. Every accepted micro-op is a store with an id in acceptance
  // order. Each byte it finally writes is kept as a pending write until a line
  // at the L1 carries that value or a newer one.
  class ssu_model;
    page_map map;

    bit [7:0] model_memory [longint];
    bit [7:0] l1_memory [longint];
    byte_writes pending [longint];
    int line_pending [longint];

    int store_serial [int];
    longint store_edge [int];
    store_kind_t store_kind [int];
    int store_pending [int];
    line_list store_unseen [int];
    line_masks store_masks [int];

    // Macro clock edges, by macro, that the lines taken since clear_clocks() imply
    longint expected_reads [MACROS];
    longint expected_writes [MACROS];

    int next_id = 0;
    int first_live_id = 0;
    int low_pending_id = 0;
    int max_id_written = -1;
    int settled_id = -1;
    int pending_bytes = 0;

    bit check_order = 1;
    string error_text [$];

    // Newest age N, by serial, -1 while unknown. Index 0 holds the ages that
    // the unit surely counted, index 1 also the probes it may have counted
    // while it came out of reset. During the strobe of edge m, newest is N
    // in cycle m+1 (ages up to edge m-1) and newest_before is N in cycle m.
    int newest [2] = '{-1, -1};
    int newest_before [2] = '{-1, -1};
    int arriving_low [2] = '{-1, -1};
    int arriving_high [2] = '{-1, -1};

    // Ids matched by the last line taken, for tests that look at order
    int last_stores [$];

    function new();
      map = new();
      clear_clocks();
    endfunction

    function void add_error(string text);
      error_text.push_back(text);
    endfunction

    function bit [43:0] byte_address(bit [37:0] line, int offset);
      return {line, offset[5:0]};
    endfunction

    // Final bytes of a micro-op after the higher slot wins
    function void op_bytes(micro_op op, ref bit [7:0] bytes [longint], ref int writer [longint]);
      bit [47:0] address;
      bit [43:0] physical;
      int size;
      size = op.slot_bytes();
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!op.slot_active(slot)) continue;
        address = op.slot_address(slot);
        for (int b = 0; b < size; b++) begin
          physical = map.physical(address + 48'(b));
          bytes[physical] = op.data[slot][8*b +: 8];
          writer[physical] = 4 * slot + b;
        end
      end
    endfunction

    // Change data bytes that equal a value still pending at the same address,
    // so that every line at the L1 can be matched to exactly one store.
    function void make_distinct(micro_op op);
      bit [7:0] bytes [longint];
      int writer [longint];
      bit [7:0] value;
      bit clash;
      if (op.misaligned()) return;
      op_bytes(op, bytes, writer);
      foreach (bytes[address]) begin
        if (!pending.exists(address)) continue;
        value = bytes[address];
        for (int attempt = 0; attempt < 256; attempt++) begin
          clash = 0;
          foreach (pending[address].value[i]) if (pending[address].value[i] == value) clash = 1;
          if (!clash) break;
          value = value + 8'd37;
        end
        op.data[writer[address] / 4][8*(writer[address] % 4) +: 8] = value;
      end
    endfunction

    function void advance_low();
      while (low_pending_id < next_id && store_pending[low_pending_id] == 0) low_pending_id++;
    endfunction

    // Ages seen at the ports
    function void begin_edge();
      for (int k = 0; k < 2; k++) begin
        newest_before[k] = newest[k];
        if (arriving_high[k] < 0) continue;
        if (arriving_high[k] - arriving_low[k] > 127
            || (newest[k] >= 0 && (arriving_high[k] - newest[k] > 127 || newest[k] - arriving_low[k] > 127)))
          add_error($sformatf("bench drove ages %0d to %0d into a newest age of %0d, more than 127 apart",
                              arriving_low[k], arriving_high[k], newest[k]));
        if (arriving_high[k] > newest[k]) newest[k] = arriving_high[k];
        arriving_low[k] = -1;
        arriving_high[k] = -1;
      end
    endfunction

    function void note_age(int serial, bit sure);
      for (int k = sure ? 0 : 1; k < 2; k++) begin
        if (arriving_high[k] < 0 || serial > arriving_high[k]) arriving_high[k] = serial;
        if (arriving_low[k] < 0 || serial < arriving_low[k]) arriving_low[k] = serial;
      end
    endfunction

    // A store is old from the compare after the first cycle, two or more
    // after its acceptance, in which it was 64 or more behind N.
    function bit store_old(int id, longint at_edge, int k);
      if (at_edge < store_edge[id] + 2 || newest_before[k] < 0) return 0;
      return newest_before[k] - store_serial[id] >= 64;
    endfunction

    // Store id older than a probe sampled at an at_edge, by the distances
    // behind N of the compare cycle. A store accepted at the same edge is
    // not yet part of N, and its distance is signed as well. With no N at
    // all the answer is open.
    function bit older(int id, int serial, longint at_edge, int k);
      int store_distance;
      int probe_distance;
      if (store_old(id, at_edge, k)) return 1;
      if (newest[k] < 0) return k == 1;
      if (store_edge[id] == at_edge) store_distance = int'($signed(8'(newest[k] - store_serial[id])));
      else store_distance = int'(8'(newest[k] - store_serial[id]));
      probe_distance = int'($signed(8'(newest[k] - serial)));
      return store_distance > probe_distance;
    endfunction

    // A micro-op accepted at an at_edge. Returns its id.
    function int accept(micro_op op, longint at_edge);
      bit [7:0] bytes [longint];
      int writer [longint];
      bit [37:0] line;
      int id;
      id = next_id++;
      note_age(op.serial, 1);
      store_serial[id] = op.serial;
      store_edge[id] = at_edge;
      store_pending[id] = 0;
      if (op.misaligned()) begin
        store_kind[id] = STORE_DROPPED;
      end else if (op.empty()) begin
        store_kind[id] = STORE_EMPTY;
      end else begin
        store_kind[id] = STORE_ACTIVE;
        store_unseen[id] = new();
        store_masks[id] = new();
        op_bytes(op, bytes, writer);
        foreach (bytes[address]) begin
          if (!(address[43:6] inside {store_unseen[id].lines})) store_unseen[id].lines.push_back(address[43:6]);
          if (!store_masks[id].mask.exists(address[43:6])) store_masks[id].mask[address[43:6]] = '0;
          store_masks[id].mask[address[43:6]][address[5:0]] = 1'b1;
          if (!pending.exists(address)) pending[address] = new();
          pending[address].value.push_back(bytes[address]);
          pending[address].store.push_back(id);
          model_memory[address] = bytes[address];
          line = address[43:6];
          if (!line_pending.exists(line)) line_pending[line] = 0;
          line_pending[line]++;
          store_pending[id]++;
          pending_bytes++;
        end
      end
      advance_low();
      return id;
    endfunction

    // A line offered on the L1 port. Its entry has been written, and since
    // micro-ops are written in order, so has every line of an older one.
    function void observe_line(bit [37:0] line, bit [511:0] data, bit [63:0] mask);
      bit [43:0] address;
      int id;
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (!mask[b]) continue;
        address = byte_address(line, b);
        if (!pending.exists(address)) continue;
        foreach (pending[address].value[i]) begin
          if (pending[address].value[i] != data[8*b +: 8]) continue;
          id = pending[address].store[i];
          if (id > max_id_written) max_id_written = id;
          foreach (store_unseen[id].lines[j])
            if (store_unseen[id].lines[j] == line) begin
              store_unseen[id].lines.delete(j);
              break;
            end
          break;
        end
      end
    endfunction

    // Macro clocks of one entry, from the stores merged into it in order. A
    // store's line opens the write clock of every macro with a byte of it and,
    // for each granule that the entry did not hold yet, of every macro with a
    // byte of that granule, because all eight valid bits are written. The
    // drain reads each macro with a byte in the entry's granules.
    function void count_entry_clocks(bit [37:0] line, int stores [$]);
      bit [7:0] granules;
      bit [7:0] touched;
      bit [63:0] written;
      bit [MACROS-1:0] macros;
      stores.sort();
      granules = '0;
      foreach (stores[i]) begin
        if (!store_masks.exists(stores[i]) || !store_masks[stores[i]].mask.exists(line)) begin
          add_error($sformatf("line 0x%010h carries store %0d, which has no write to it", line, stores[i]));
          continue;
        end
        written = store_masks[stores[i]].mask[line];
        touched = granules_of(written);
        macros = macros_of(written | granule_bytes(touched & ~granules));
        for (int k = 0; k < MACROS; k++) if (macros[k]) expected_writes[k]++;
        granules = granules | touched;
        store_masks[stores[i]].mask.delete(line);
        if (store_masks[stores[i]].mask.size() == 0) store_masks.delete(stores[i]);
      end
      macros = macros_of(granule_bytes(granules));
      for (int k = 0; k < MACROS; k++) if (macros[k]) expected_reads[k]++;
    endfunction

    function void clear_clocks();
      for (int k = 0; k < MACROS; k++) begin
        expected_reads[k] = 0;
        expected_writes[k] = 0;
      end
    endfunction

    // A line taken by the L1
    function void take_line(bit [37:0] line, bit [511:0] data, bit [63:0] mask);
      bit [43:0] address;
      bit [7:0] value;
      int match;
      int newest;
      int entry_stores [$];
      string text;
      last_stores.delete();
      newest = -1;
      if (mask == 64'b0) add_error($sformatf("line 0x%010h taken with an empty byte mask", line));
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (!mask[b]) continue;
        address = byte_address(line, b);
        value = data[8*b +: 8];
        match = -1;
        if (pending.exists(address))
          foreach (pending[address].value[i])
            if (match < 0 && pending[address].value[i] == value) match = i;
        if (match < 0) begin
          text = $sformatf("line 0x%010h byte %0d = 0x%02h matches no store that the line can hold", line, b, value);
          if (pending.exists(address) && pending[address].value.size() > 0)
            text = {text, $sformatf(" (oldest pending 0x%02h)", pending[address].value[0])};
          add_error(text);
          continue;
        end
        for (int i = 0; i <= match; i++) begin
          int id;
          id = pending[address].store.pop_front();
          void'(pending[address].value.pop_front());
          store_pending[id]--;
          line_pending[line]--;
          pending_bytes--;
          if (!(id inside {entry_stores})) entry_stores.push_back(id);
          if (i == match) begin
            if (id > newest) newest = id;
            if (!(id inside {last_stores})) last_stores.push_back(id);
          end
        end
        if (pending[address].value.size() == 0) pending.delete(address);
        l1_memory[address] = value;
      end
      if (line_pending.exists(line) && line_pending[line] == 0) line_pending.delete(line);
      if (entry_stores.size() > 0) count_entry_clocks(line, entry_stores);
      advance_low();
      if (check_order && newest >= 0 && low_pending_id < newest)
        add_error($sformatf("line 0x%010h carries store %0d while older store %0d has not reached the L1",
                            line, newest, low_pending_id));
    endfunction

    // Replay expected for a probe sampled at an at_edge: must replay, may replay
    function void probe_expect(bit [37:0] line, bit [7:0] granules, int serial, longint at_edge,
                               output bit must, output bit may);
      bit [43:0] address;
      bit [7:0] line_granules;
      bit line_older;
      int id;
      must = 0;
      may = 0;

      // in flight: accepted in the last three edges
      for (id = next_id - 1; id >= first_live_id && store_edge[id] >= at_edge - 2; id--) begin
        if (store_kind[id] != STORE_ACTIVE) continue;
        if (older(id, serial, at_edge, 0)) must = 1;
        if (older(id, serial, at_edge, 1)) may = 1;
      end

      // buffered; an entry's granules may come from any store merged into it
      line_older = 0;
      line_granules = 8'h00;
      if (line_pending.exists(line)) begin
        for (int b = 0; b < LINE_BYTES; b++) begin
          address = byte_address(line, b);
          if (!pending.exists(address)) continue;
          line_granules[b / GRANULE_BYTES] = 1'b1;
          foreach (pending[address].store[i]) begin
            id = pending[address].store[i];
            if (!older(id, serial, at_edge, 1)) continue;
            line_older = 1;
            if (granules[b / GRANULE_BYTES] && older(id, serial, at_edge, 0)) must = 1;
          end
        end
      end
      if (line_older && (granules & line_granules) != 8'h00) may = 1;

      // possibly still in flight: some line of it not yet seen on the L1 port,
      // and no line of a younger store seen either
      id = (max_id_written > first_live_id) ? max_id_written : first_live_id;
      if (id < next_id && store_kind[id] == STORE_ACTIVE && store_unseen[id].lines.size() == 0) id++;
      if (id <= settled_id) id = settled_id + 1;
      for (; id < next_id; id++) begin
        if (store_kind[id] != STORE_ACTIVE) continue;
        if (older(id, serial, at_edge, 1)) may = 1;
        break;
      end
      for (id = next_id - 1; id >= first_live_id && store_edge[id] >= at_edge - 64; id--)
        if (store_kind[id] == STORE_EMPTY && older(id, serial, at_edge, 1) && id > max_id_written && id > settled_id) may = 1;

      may = may | must;
    endfunction

    // Reset or hold of the core: buffered lines and micro-ops in flight are lost
    function void discard();
      pending.delete();
      line_pending.delete();
      store_masks.delete();
      for (int id = first_live_id; id < next_id; id++) store_pending[id] = 0;
      first_live_id = next_id;
      low_pending_id = next_id;
      max_id_written = next_id - 1;
      pending_bytes = 0;
      model_memory = l1_memory;
      newest = '{-1, -1};
      newest_before = '{-1, -1};
      arriving_low = '{-1, -1};
      arriving_high = '{-1, -1};
    endfunction

    // Called by a test that has kept the unit idle long enough for every
    // accepted micro-op to have written all of its lines
    function void settle();
      settled_id = next_id - 1;
    endfunction

    // Age of the oldest store with bytes not yet at the L1
    function int oldest_pending_serial(int otherwise);
      advance_low();
      if (low_pending_id < next_id) return store_serial[low_pending_id];
      return otherwise;
    endfunction

    function bit empty();
      return pending_bytes == 0;
    endfunction

    // After a full drain the L1 image must equal the model's image exactly
    function void check_drained();
      int shown;
      shown = 0;
      if (pending_bytes != 0) begin
        foreach (pending[address]) begin
          if (shown < 4)
            add_error($sformatf("byte 0x%011h of store %0d never reached the L1", address, pending[address].store[0]));
          shown++;
        end
        add_error($sformatf("%0d written bytes never reached the L1", pending_bytes));
      end
      shown = 0;
      foreach (model_memory[address]) begin
        if (!l1_memory.exists(address) || l1_memory[address] != model_memory[address]) begin
          if (shown < 4)
            add_error($sformatf("L1 image byte 0x%011h differs from the model (0x%02h)", address, model_memory[address]));
          shown++;
        end
      end
      foreach (l1_memory[address])
        if (!model_memory.exists(address)) add_error($sformatf("L1 image byte 0x%011h was never stored", address));
    endfunction
  endclass

endpackage
