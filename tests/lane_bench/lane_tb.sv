// Lane testbench at its own ports, standing in for the top's bank, allocator and record FIFO
module lane_tb;
  localparam int TILES = 152;
  localparam int EVALUATORS = 6;

  // Header operations
  localparam bit [1:0] OP_FILL = 2'd0;
  localparam bit [1:0] OP_PUSH = 2'd1;
  localparam bit [1:0] OP_POP = 2'd2;
  localparam bit [1:0] OP_FRAME = 2'd3;

  // Record words
  localparam bit [1:0] RECORD_TILE = 2'd2;
  localparam bit [31:0] END_MARK = 32'hC000_0000;

  // Record FIFO and node writes
  localparam int RECORD_FIFO_DEPTH = 32;
  localparam int RECORD_ALMOST_FULL = 20;
  localparam int LINK_CREDITS = 4;

  localparam bit [1:0] LEVEL_EMPTY = 2'd0;
  localparam bit [1:0] LEVEL_FULL = 2'd1;
  localparam bit [1:0] LEVEL_PARTIAL = 2'd2;
  localparam bit [1:0] LEVEL_LINKED = 2'd3;

  int lane = 0;
  logic [1:0] lane_index = '0;

  logic clk = 0;
  logic rst_n = 0;
  logic [binner_pkg::LANE_SCAN_CHAINS-1:0] scan_out;
  logic cmd_valid = 0;
  logic [63:0] cmd_data = '0;
  logic cmd_ready;
  logic state_read;
  logic [7:0] state_read_addr;
  logic [31:0] state_read_data = '0;
  logic state_write;
  logic [7:0] state_write_addr;
  logic [31:0] state_write_data;
  logic link_grant_valid = 0;
  logic [9:0] link_grant_addr = '0;
  logic link_exhausted = 0;
  logic link_valid;
  logic [9:0] link_addr;
  logic [31:0] link_data;
  logic link_done = 0;
  logic record_valid;
  logic [31:0] record_data;
  logic record_almost_full = 0;
  logic status_busy;
  logic status_frame;
  logic status_push_error;
  logic status_pop_error;
  logic status_pool_error;

  lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_index(lane_index),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .state_read(state_read),
    .state_read_addr(state_read_addr),
    .state_read_data(state_read_data),
    .state_write(state_write),
    .state_write_addr(state_write_addr),
    .state_write_data(state_write_data),
    .link_grant_valid(link_grant_valid),
    .link_grant_addr(link_grant_addr),
    .link_exhausted(link_exhausted),
    .link_valid(link_valid),
    .link_addr(link_addr),
    .link_data(link_data),
    .link_done(link_done),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_almost_full(record_almost_full),
    .status_busy(status_busy),
    .status_frame(status_frame),
    .status_push_error(status_push_error),
    .status_pop_error(status_pop_error),
    .status_pool_error(status_pool_error)
  );

  bit failed = 0;
  int cycle = 0;
  int seed = 1;
  longint unsigned stimulus_state = 1;
  longint unsigned environment_state = 1;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (lane %0d, seed %0d, time %0.1f ns, cycle %0d)", reason, lane, seed, $realtime,
               cycle);
      $finish;
    end
  endfunction

  function automatic int unsigned next_word(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_word(stimulus_state) % 32'(high - low + 1));
  endfunction

  function automatic int environment_range(int low, int high);
    return low + int'(next_word(environment_state) % 32'(high - low + 1));
  endfunction

  // Clock and watchdog
  initial begin
    real period;
    period = 12.0;
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(20ms);
    fail("watchdog: the run did not end");
  end

  // Outputs in reset, judged from the second falling edge of a reset on
  bit in_reset = 0;
  always @(negedge clk) begin
    if (in_reset && !rst_n) begin
      logic [199:0] outputs;
      outputs = {cmd_ready, state_read, state_read_addr, state_write, state_write_addr, state_write_data,
                 link_valid, link_addr, link_data, record_valid, record_data, status_busy, status_frame,
                 status_push_error, status_pop_error, status_pool_error};
      if (outputs != '0)
        fail($sformatf("outputs not 0 while rst_n is low: %h", outputs));
    end
    in_reset = !rst_n;
  end

  // Tile state model
  typedef struct {
    bit [1:0] level[4];
    int depth;
    bit [9:0] head;
    bit head_valid;
  } tile_state;

  tile_state model[TILES];

  function automatic bit [31:0] word_of(tile_state t);
    bit [31:0] w;
    w = '0;
    for (int k = 0; k < 4; k++)
      w[2 * k +: 2] = t.level[k];
    w[10:8] = 3'(t.depth);
    w[20:11] = t.head;
    w[21] = t.head_valid;
    return w;
  endfunction

  function automatic bit [1:0] top_of(tile_state t);
    return (t.depth == 0) ? LEVEL_FULL : t.level[t.depth - 1];
  endfunction

  function automatic void clear_model();
    for (int address = 0; address < TILES; address++)
      model[address] = '{level: '{default: LEVEL_EMPTY}, depth: 0, head: '0, head_valid: 0};
  endfunction

  function automatic int tile_x(int address);
    return 4 * (address % 8) + lane;
  endfunction

  function automatic int tile_y(int address);
    return address / 8;
  endfunction

  // A primitive as the hub sends it
  typedef struct {
    bit [1:0] op;
    int id;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int edges;
    longint a[8];
    longint b[8];
    longint c[8];
  } command;

  function automatic command make(bit [1:0] op, int id);
    command p;
    p.op = op;
    p.id = id;
    p.x_min = 0;
    p.x_max = 31;
    p.y_min = 0;
    p.y_max = 18;
    p.edges = 0;
    return p;
  endfunction

  function automatic void add_edge(ref command p, input longint a, input longint b, input longint c);
    p.a[p.edges] = a;
    p.b[p.edges] = b;
    p.c[p.edges] = c;
    p.edges++;
  endfunction

  function automatic bit in_box(command p, int tx, int ty);
    return tx >= p.x_min && tx <= p.x_max && ty >= p.y_min && ty <= ((p.y_max > 18) ? 18 : p.y_max);
  endfunction

  function automatic int box_tiles(command p);
    int count;
    count = 0;
    for (int address = 0; address < TILES; address++)
      count += int'(in_box(p, tile_x(address), tile_y(address)));
    return count;
  endfunction

  // Class against edges first to last - 1, from the four corner pixels
  function automatic bit [1:0] classify(command p, int tx, int ty, int first, int last);
    bit all_full;
    if (!in_box(p, tx, ty))
      return LEVEL_EMPTY;
    all_full = 1;
    for (int e = first; e < last && e < p.edges; e++) begin
      longint high;
      longint low;
      high = -64'sd1 <<< 40;
      low = 64'sd1 <<< 40;
      for (int corner = 0; corner < 4; corner++) begin
        longint x;
        longint y;
        longint v;
        x = 32 * tx + ((corner % 2) ? 31 : 0);
        y = 32 * ty + ((corner / 2) ? 31 : 0);
        if (y > 599)
          y = 599;
        v = p.a[e] * x + p.b[e] * y + p.c[e];
        if (v > high)
          high = v;
        if (v < low)
          low = v;
      end
      if (high < 0)
        return LEVEL_EMPTY;
      if (low < 0)
        all_full = 0;
    end
    return all_full ? LEVEL_FULL : LEVEL_PARTIAL;
  endfunction

  // One sweep of a primitive: pass 0 for a single pass, 1 and 2 for the two passes of a long one
  typedef struct {
    command p;
    int pass;
    int depth;
  } sweep;

  sweep read_sweeps[$];
  sweep write_sweeps[$];
  sweep fill_sweeps[$];

  function automatic bit visits(sweep s, int address);
    return s.p.op != OP_FILL || in_box(s.p, tile_x(address), tile_y(address));
  endfunction

  function automatic int visit_count(sweep s);
    return (s.p.op == OP_FILL) ? box_tiles(s.p) : TILES;
  endfunction

  // Writes that a sweep must make; a PUSH at depth 4 and a POP at depth 0 may write the word unchanged
  function automatic bit must_write(sweep s);
    return s.pass == 1 || s.p.op == OP_FRAME || (s.p.op == OP_PUSH && s.depth < 4)
        || (s.p.op == OP_POP && s.depth > 0);
  endfunction

  // Progress of the oldest sweep in each queue
  bit read_seen[TILES] = '{default: 0};
  bit write_seen[TILES] = '{default: 0};
  bit record_seen[TILES] = '{default: 0};
  int reads_left = -1;
  int writes_left = -1;
  int read_row = 0;
  int write_row = 0;

  function automatic void start_reads();
    read_seen = '{default: 0};
    read_row = 0;
    reads_left = (read_sweeps.size() > 0) ? visit_count(read_sweeps[0]) : -1;
  endfunction

  function automatic void start_writes();
    write_seen = '{default: 0};
    write_row = 0;
    writes_left = (write_sweeps.size() > 0 && must_write(write_sweeps[0])) ? visit_count(write_sweeps[0]) : 0;
  endfunction

  // Node requests, grants and returns
  int granted[$];
  int nodes[$];
  bit [31:0] node_words[$];
  int done_due[$];
  int done_addresses[$];
  // Landed nodes are keyed by address and pool generation, so that an address of the frame before never counts
  bit node_landed[int];
  int generation = 0;
  int outstanding = 0;
  int exhausted_cycles = 0;

  // Error pulses: expected from the sends and the writes, seen at the ports
  int push_errors_expected = 0;
  int pop_errors_expected = 0;
  int pool_errors_expected = 0;
  int push_errors = 0;
  int pop_errors = 0;
  int pool_errors = 0;
  int frames_sent = 0;
  int frames_seen = 0;
  bit frame_level = 0;

  // Environment knobs, drawn again at every FRAME of the random stream
  int grant_gap = 1;
  int partner_share = 0;
  int done_delay_max = 3;
  int drain_gap = 1;
  int stall_chance = 0;
  int done_delay_min = 2;
  int grants_from = 0;

  // Statistics
  int node_writes = 0;
  int tile_records = 0;
  int end_marks = 0;
  int pool_dry_tiles = 0;
  int max_fifo = 0;

  // Later sweep that must write a word
  function automatic bit later_write(int address);
    for (int i = 1; i < write_sweeps.size(); i++)
      if (must_write(write_sweeps[i]) && visits(write_sweeps[i], address))
        return 1;
    return 0;
  endfunction

  // Applies one state write to the model
  function automatic void check_write(int address, bit [31:0] data);
    sweep s;
    tile_state t;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] c;
    bit [1:0] level;

    if (address >= TILES)
      fail($sformatf("state write of word %0d beyond the lane's tiles", address));

    // Oldest sweep that still owes this word
    forever begin
      if (write_sweeps.size() == 0) begin
        fail($sformatf("state write of word %0d with no primitive to write it", address));
        return;
      end
      s = write_sweeps[0];
      if (visits(s, address) && !write_seen[address]) begin
        if (must_write(s))
          break;
        // An unchanged word that a later sweep must write anyway is taken as that sweep's
        if ((data & ~32'h00C0_0000) == word_of(model[address]) && !later_write(address))
          break;
      end
      if (writes_left > 0) begin
        fail($sformatf("state write of word %0d, expected another word of %s id %04h pass %0d", address,
                       s.p.op == OP_PUSH ? "PUSH" : s.p.op == OP_POP ? "POP" : s.p.op == OP_FRAME ? "FRAME" : "FILL",
                       s.p.id, s.pass));
        return;
      end
      void'(write_sweeps.pop_front());
      start_writes();
    end

    if (address / 8 < write_row)
      fail($sformatf("state write of word %0d in row %0d after a write in row %0d", address, address / 8, write_row));
    write_row = address / 8;
    write_seen[address] = 1;
    if (must_write(s))
      writes_left--;

    // FRAME clears the tile and runs under status_frame
    if (s.p.op != OP_FRAME && status_frame)
      fail($sformatf("state write of word %0d for id %04h, not a FRAME, while status_frame is high", address,
                     s.p.id));
    if (s.p.op == OP_FRAME && !status_frame && writes_left != 0)
      fail($sformatf("FRAME write of word %0d while status_frame is low", address));

    // Bits 23:22 are held to the first pass's class and to 0 after a second-pass PUSH, and left free elsewhere
    t = model[address];
    mask = 32'hFF3F_FFFF;
    if (s.pass == 1) begin
      expected = word_of(t);
      expected[23:22] = classify(s.p, tile_x(address), tile_y(address), 0, EVALUATORS);
      mask = '1;
    end else if (!must_write(s)) begin
      expected = word_of(t);
    end else if (s.p.op == OP_FRAME) begin
      t = '{level: '{default: LEVEL_EMPTY}, depth: 0, head: '0, head_valid: 0};
      expected = 0;
      mask = '1;
    end else if (s.p.op == OP_POP) begin
      t.depth--;
      t.level[t.depth] = LEVEL_EMPTY;
      expected = word_of(t);
    end else begin
      c = classify(s.p, tile_x(address), tile_y(address), 0, 8);
      if (top_of(t) == LEVEL_EMPTY || c == LEVEL_EMPTY)
        level = LEVEL_EMPTY;
      else if (c == LEVEL_FULL)
        level = (top_of(t) == LEVEL_FULL) ? LEVEL_FULL : LEVEL_PARTIAL;
      else
        level = LEVEL_LINKED;

      // A linked level takes the node requested with it, or stays partial once the pool is dry
      if (level == LEVEL_LINKED) begin
        if (nodes.size() > 0) begin
          bit [31:0] node;
          bit [31:0] node_expected;
          node = node_words[0];
          node_expected = {3'b0, t.head_valid, t.head, 2'(t.depth), 16'(s.p.id)};
          if (!t.head_valid) begin
            node[27:18] = 0;
            node_expected[27:18] = 0;
          end
          if (node != node_expected)
            fail($sformatf("node %0d for word %0d: %08h, expected %08h", nodes[0], address, node_words[0],
                           node_expected));
          t.head = 10'(nodes[0]);
          t.head_valid = 1;
          void'(nodes.pop_front());
          void'(node_words.pop_front());
        end else if (granted.size() == 0 && exhausted_cycles >= 2) begin
          level = LEVEL_PARTIAL;
          pool_errors_expected++;
          pool_dry_tiles++;
        end else begin
          fail($sformatf("state write of linked word %0d with no node written for it", address));
        end
      end
      t.level[t.depth] = level;
      t.depth++;
      expected = word_of(t);
      if (s.pass == 2)
        mask = '1;
    end

    if ((data & mask) != (expected & mask))
      fail($sformatf("state write of word %0d (tile %0d, %0d) for id %04h pass %0d: %08h, expected %08h", address,
                     tile_x(address), tile_y(address), s.p.id, s.pass, data, expected));
    if (s.pass != 1)
      model[address] = t;
  endfunction

  // Checks one record word against the oldest FILL; every word but the exact end mark must be a tile record
  function automatic void check_record(bit [31:0] data);
    sweep s;
    if (fill_sweeps.size() == 0) begin
      fail($sformatf("record %08h with no FILL in flight", data));
      return;
    end
    s = fill_sweeps[0];
    if (data != END_MARK && data[31:30] != RECORD_TILE) begin
      fail($sformatf("record %08h in FILL id %04h is neither a tile record nor the end mark %08h", data, s.p.id,
                     END_MARK));
      return;
    end
    if (data == END_MARK) begin
      for (int address = 0; address < TILES; address++) begin
        tile_state t;
        t = model[address];
        if (!record_seen[address] && top_of(t) != LEVEL_EMPTY
            && classify(s.p, tile_x(address), tile_y(address), 0, 8) != LEVEL_EMPTY)
          fail($sformatf("FILL id %04h ended without the record of tile %0d, %0d", s.p.id, tile_x(address),
                         tile_y(address)));
      end
      void'(fill_sweeps.pop_front());
      record_seen = '{default: 0};
      end_marks++;
    end else begin
      int tx;
      int ty;
      int address;
      tile_state t;
      bit [1:0] c;
      bit [31:0] expected;
      tx = int'(data[4:0]);
      ty = int'(data[9:5]);
      address = 8 * ty + tx / 4;
      if (tx % 4 != lane || ty > 18 || !in_box(s.p, tx, ty)) begin
        fail($sformatf("record %08h of tile %0d, %0d outside FILL id %04h in this lane", data, tx, ty, s.p.id));
        return;
      end
      if (record_seen[address])
        fail($sformatf("second record of tile %0d, %0d in FILL id %04h", tx, ty, s.p.id));
      record_seen[address] = 1;
      t = model[address];
      c = classify(s.p, tx, ty, 0, 8);
      if (top_of(t) == LEVEL_EMPTY || c == LEVEL_EMPTY)
        fail($sformatf("record of tile %0d, %0d that FILL id %04h rejects: %08h", tx, ty, s.p.id, data));
      expected = '0;
      expected[31:30] = RECORD_TILE;
      expected[4:0] = 5'(tx);
      expected[9:5] = 5'(ty);
      expected[10] = !(top_of(t) == LEVEL_FULL && c == LEVEL_FULL);
      expected[13:11] = 3'(t.depth);
      for (int k = 0; k < 4; k++)
        expected[14 + k] = k < t.depth && t.level[k] == LEVEL_LINKED;
      if (expected[17:14] != 0) begin
        expected[27:18] = t.head;
        if (!node_landed.exists(1024 * generation + int'(t.head)))
          fail($sformatf("record of tile %0d, %0d names node %0d before link_done returned it", tx, ty, t.head));
      end else begin
        expected[27:18] = data[27:18];
      end
      if (data != expected)
        fail($sformatf("record of tile %0d, %0d in FILL id %04h: %08h, expected %08h", tx, ty, s.p.id, data,
                       expected));
      tile_records++;
    end
  endfunction

  // Bank, allocator and record FIFO, with every check in one place so that their order within a cycle is fixed.
  // The bank reads at the edge after the request and the capture register takes the word at the next one; a
  // write lands at the edge after its request. A read of the word that the bank writes at the same edge returns
  // garbage, as the macro does.
  logic [31:0] bank[TILES];
  logic read_pending = 0;
  logic [31:0] read_word = '0;
  int slots = 4;
  int pointer = 0;
  bit frame_seen = 0;
  int fifo_count = 0;
  int drain_wait = 0;

  always @(posedge clk) begin
    // Bank
    if (read_pending)
      state_read_data <= read_word;
    else
      state_read_data <= next_word(environment_state);
    read_pending <= state_read;
    if (state_read) begin
      if (state_write && state_write_addr == state_read_addr)
        read_word <= next_word(environment_state);
      else
        read_word <= (state_read_addr < TILES) ? bank[state_read_addr] : next_word(environment_state);
    end
    if (state_write && state_write_addr < TILES)
      bank[state_write_addr] <= state_write_data;

    if (!rst_n) begin
      link_grant_valid <= 0;
      link_exhausted <= 0;
      link_done <= 0;
      record_almost_full <= 0;
      slots = 4;
      pointer = 0;
      frame_seen = 0;
      exhausted_cycles = 0;
      fifo_count = 0;
      drain_wait = 0;
    end else begin
      bit grant;

      // Reads in sweep order
      if (state_read) begin
        int address;
        address = int'(state_read_addr);
        forever begin
          if (read_sweeps.size() == 0) begin
            fail($sformatf("bank read of word %0d with no primitive to read it", address));
            break;
          end
          if (visits(read_sweeps[0], address) && !read_seen[address])
            break;
          if (reads_left > 0) begin
            fail($sformatf("bank read of word %0d, expected another word of id %04h pass %0d", address,
                           read_sweeps[0].p.id, read_sweeps[0].pass));
            break;
          end
          void'(read_sweeps.pop_front());
          start_reads();
        end
        if (address / 8 < read_row)
          fail($sformatf("bank read of word %0d in row %0d after a read in row %0d", address, address / 8, read_row));
        read_row = address / 8;
        read_seen[address] = 1;
        reads_left--;
      end

      // Records, ahead of the writes: an end mark can share its cycle with the next primitive's first write
      if (record_valid) begin
        check_record(record_data);
        fifo_count++;
        if (fifo_count > RECORD_FIFO_DEPTH)
          fail($sformatf("record FIFO overflow: %0d words", fifo_count));
        if (fifo_count > max_fifo)
          max_fifo = fifo_count;
      end

      // Node requests in grant order, within the credits
      if (link_valid) begin
        if (granted.size() == 0)
          fail($sformatf("node write to %0d with no address granted", link_addr));
        else if (int'(link_addr) != granted[0])
          fail($sformatf("node write to %0d, the next granted address is %0d", link_addr, granted[0]));
        else
          void'(granted.pop_front());
        if (outstanding >= LINK_CREDITS)
          fail($sformatf("node write to %0d with %0d writes outstanding", link_addr, outstanding));
        outstanding++;
        nodes.push_back(int'(link_addr));
        node_words.push_back(link_data);
        done_addresses.push_back(1024 * generation + int'(link_addr));
        done_due.push_back(((done_due.size() > 0 && done_due[$] >= cycle + done_delay_min) ? done_due[$] + 1
                                                                                          : cycle + done_delay_min)
                           + environment_range(0, done_delay_max));
        node_writes++;
      end

      // State writes
      if (state_write)
        check_write(int'(state_write_addr), state_write_data);

      // Status pulses
      push_errors += int'(status_push_error);
      pop_errors += int'(status_pop_error);
      pool_errors += int'(status_pool_error);
      if (push_errors > push_errors_expected)
        fail("status_push_error with no PUSH at depth 4");
      if (pop_errors > pop_errors_expected)
        fail("status_pop_error with no POP at depth 0");
      if (status_frame && !frame_level)
        frames_seen++;
      frame_level = status_frame;

      // Node writes land in request order
      link_done <= 0;
      if (done_due.size() > 0 && done_due[0] <= cycle) begin
        link_done <= 1;
        node_landed[done_addresses[0]] = 1;
        void'(done_due.pop_front());
        void'(done_addresses.pop_front());
        outstanding--;
      end

      // Allocator: a bump pointer with the partner lane taking its share, a grant while the lane has a free queue
      // slot (four, one less for each grant and one more for each node request), none during a FRAME sweep and
      // a restart from 0 once it ends. link_exhausted rises two cycles after the last grant, so that the lane
      // holds every granted address once it sees the flag.
      grant = !frame_seen && !status_frame && slots > 0 && pointer < 512 && cycle >= grants_from
              && environment_range(1, grant_gap) == 1;
      slots = slots - int'(grant) + int'(link_valid);
      if (frame_seen && !status_frame) begin
        frame_seen = 0;
        pointer = 0;
        slots = 4;
        exhausted_cycles = 0;
        granted.delete();
        generation++;
      end else if (status_frame) begin
        frame_seen = 1;
        slots = 0;
      end
      link_grant_valid <= grant;
      link_grant_addr <= {lane_index[1], 9'(pointer)};
      if (grant) begin
        granted.push_back(int'({lane_index[1], 9'(pointer)}));
        pointer += 1 + ((partner_share > 0) ? environment_range(0, partner_share) : 0);
      end
      if (pointer >= 512 && !grant)
        exhausted_cycles++;
      else
        exhausted_cycles = 0;
      link_exhausted <= exhausted_cycles >= 2;

      // Record FIFO drained by the merge, with stalls
      if (drain_wait > 0)
        drain_wait--;
      else if (fifo_count > 0) begin
        fifo_count--;
        drain_wait = environment_range(0, drain_gap - 1);
        if (stall_chance > 0 && environment_range(1, stall_chance) == 1)
          drain_wait = environment_range(10, 60);
      end
      record_almost_full <= fifo_count >= RECORD_ALMOST_FULL;
    end
  end

  // Idle lane: every sweep done, every node landed and every error pulse seen
  int last_beat = -10;
  int last_header = -10;

  task automatic check_drained(string what);
    if (read_sweeps.size() > 1 || (read_sweeps.size() == 1 && reads_left > 0))
      fail($sformatf("%s: bank reads missing with status_busy low", what));
    if (writes_left > 0)
      fail($sformatf("%s: %0d state writes missing with status_busy low", what, writes_left));
    for (int i = 1; i < write_sweeps.size(); i++)
      if (must_write(write_sweeps[i]))
        fail($sformatf("%s: state writes of id %04h missing with status_busy low", what, write_sweeps[i].p.id));
    if (fill_sweeps.size() > 0)
      fail($sformatf("%s: FILL id %04h has no end mark with status_busy low", what, fill_sweeps[0].p.id));
    if (nodes.size() > 0 || done_due.size() > 0)
      fail($sformatf("%s: node writes in flight with status_busy low", what));
    if (push_errors != push_errors_expected || pop_errors != pop_errors_expected)
      fail($sformatf("%s: %0d push and %0d pop error pulses, expected %0d and %0d", what, push_errors, pop_errors,
                     push_errors_expected, pop_errors_expected));
    if (pool_errors != pool_errors_expected)
      fail($sformatf("%s: %0d pool error pulses, expected %0d", what, pool_errors, pool_errors_expected));
    if (frames_seen != frames_sent)
      fail($sformatf("%s: status_frame rose %0d times for %0d FRAMEs", what, frames_seen, frames_sent));
  endtask

  always @(negedge clk) begin
    if (rst_n && !status_busy && !cmd_valid && cycle - last_beat > 3)
      check_drained("idle");
  end

  // Sends a primitive once the lane can take it, three cycles after the header before, as the broadcast does;
  // beats may have gaps
  int depth_now = 0;
  bit gaps = 0;

  task automatic send(command p);
    bit [63:0] header;
    sweep s;
    bit two_passes;
    bit reads_idle;
    bit writes_idle;
    while (!(cmd_ready && cycle - last_header > 3))
      @(negedge clk);

    // Expected sweeps
    reads_idle = read_sweeps.size() == 0;
    writes_idle = write_sweeps.size() == 0;
    s.p = p;
    s.depth = depth_now;
    s.pass = 0;
    two_passes = p.edges > EVALUATORS && (p.op == OP_PUSH || (p.op == OP_FILL && box_tiles(p) > 0));
    if (two_passes) begin
      s.pass = 1;
      read_sweeps.push_back(s);
      write_sweeps.push_back(s);
      s.pass = 2;
    end
    if (p.op != OP_FRAME && visit_count(s) > 0)
      read_sweeps.push_back(s);
    if (p.op != OP_FILL)
      write_sweeps.push_back(s);
    else
      fill_sweeps.push_back(s);
    if (reads_idle && read_sweeps.size() > 0)
      start_reads();
    if (writes_idle && write_sweeps.size() > 0)
      start_writes();
    case (p.op)
      OP_PUSH: begin
        if (depth_now == 4)
          push_errors_expected++;
        else
          depth_now++;
      end
      OP_POP: begin
        if (depth_now == 0)
          pop_errors_expected++;
        else
          depth_now--;
      end
      OP_FRAME: begin
        depth_now = 0;
        frames_sent++;
      end
      default: ;
    endcase

    header = '0;
    header[1:0] = p.op;
    header[7:4] = 4'(p.edges);
    header[31:16] = 16'(p.id);
    header[36:32] = 5'(p.x_min);
    header[44:40] = 5'(p.x_max);
    header[52:48] = 5'(p.y_min);
    header[60:56] = 5'(p.y_max);
    cmd_valid = 1;
    cmd_data = header;
    @(negedge clk);
    last_header = cycle;
    last_beat = cycle;
    for (int e = 0; e < p.edges; e++) begin
      if (gaps && random_range(0, 3) == 0) begin
        cmd_valid = 0;
        cmd_data = {next_word(stimulus_state), next_word(stimulus_state)};
        repeat (random_range(1, 3)) @(negedge clk);
      end
      cmd_valid = 1;
      cmd_data = {32'(p.c[e]), 16'(p.b[e]), 16'(p.a[e])};
      @(negedge clk);
      last_beat = cycle;
    end
    cmd_valid = 0;
    cmd_data = '0;
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    repeat (4) @(negedge clk);
    while (status_busy || cmd_valid || cycle - last_beat <= 3) begin
      @(negedge clk);
      waited++;
      if (waited > 5000)
        fail({what, ": the lane stays busy"});
    end
    check_drained(what);
  endtask

  task automatic reset_lane(int length);
    rst_n = 0;
    repeat (length) @(negedge clk);
    read_sweeps.delete();
    write_sweeps.delete();
    fill_sweeps.delete();
    reads_left = -1;
    writes_left = 0;
    record_seen = '{default: 0};
    nodes.delete();
    node_words.delete();
    done_due.delete();
    done_addresses.delete();
    granted.delete();
    generation++;
    outstanding = 0;
    push_errors = 0;
    pop_errors = 0;
    pool_errors = 0;
    push_errors_expected = 0;
    pop_errors_expected = 0;
    pool_errors_expected = 0;
    frames_sent = 0;
    frames_seen = 0;
    frame_level = 0;
    depth_now = 0;
    clear_model();
    rst_n = 1;
    repeat (2) @(negedge clk);
  endtask

  // Primitives
  function automatic command split_push(int id, int split);
    command p;
    p = make(OP_PUSH, id);
    add_edge(p, 1, 0, -longint'(split));
    return p;
  endfunction

  function automatic command constant_push(int id, longint c);
    command p;
    p = make(OP_PUSH, id);
    add_edge(p, 0, 0, c);
    return p;
  endfunction

  // Convex polygon from points on a circle in angle order, scaled up to use the full coefficient range
  function automatic void add_polygon(ref command p, input int edges);
    real angle[8];
    longint x[8];
    longint y[8];
    longint centre_x;
    longint centre_y;
    longint radius;
    longint scale;
    for (int i = 0; i < edges; i++)
      angle[i] = 6.283185307 * real'(random_range(0, 9999)) / 10000.0;
    for (int i = 0; i < edges; i++)
      for (int j = i + 1; j < edges; j++)
        if (angle[j] < angle[i]) begin
          real swap;
          swap = angle[i];
          angle[i] = angle[j];
          angle[j] = swap;
        end
    centre_x = random_range(-100, 1100);
    centre_y = random_range(-100, 700);
    radius = random_range(40, 700);
    for (int i = 0; i < edges; i++) begin
      x[i] = centre_x + longint'($rtoi(real'(radius) * $cos(angle[i])));
      y[i] = centre_y + longint'($rtoi(real'(radius) * $sin(angle[i])));
    end
    scale = random_range(1, 3) == 1 ? random_range(1, 22) : 1;
    for (int i = 0; i < edges; i++) begin
      longint a;
      longint b;
      longint c;
      int j;
      j = (i + 1) % edges;
      a = -(y[j] - y[i]) * scale;
      b = (x[j] - x[i]) * scale;
      c = -(a * x[i] + b * y[i]);
      if (a * centre_x + b * centre_y + c < 0) begin
        a = -a;
        b = -b;
        c = -c;
      end
      if (edges == 1)
        c = c + random_range(-5000, 5000);
      add_edge(p, a, b, c);
    end
  endfunction

  // Edge with coefficients anywhere in their range, through a point of the panel or at the sum's extremes
  function automatic void add_wide_edge(ref command p);
    longint a;
    longint b;
    longint c;
    a = longint'(16'sh8000) + random_range(0, 65535);
    b = longint'(16'sh8000) + random_range(0, 65535);
    case (random_range(0, 3))
      0: c = 64'sd2147483647 - random_range(0, 1000);
      1: c = -64'sd2147483648 + random_range(0, 1000);
      default: c = -(a * random_range(0, 1023) + b * random_range(0, 599));
    endcase
    if (c > 64'sd2147483647)
      c = 64'sd2147483647;
    if (c < -64'sd2147483648)
      c = -64'sd2147483648;
    add_edge(p, a, b, c);
  endfunction

  // Edge with small coefficients whose value at a corner pixel of one of the lane's tiles is within 2 of 0,
  // often in the bottom row, so that a value off by a few units changes some tile's class
  function automatic void add_tight_edge(ref command p);
    longint a;
    longint b;
    longint x;
    longint y;
    a = random_range(-3, 3);
    b = random_range(-3, 3);
    if (a == 0 && b == 0)
      b = 1;
    x = 32 * (4 * random_range(0, 7) + lane) + ((random_range(0, 1) == 1) ? 31 : 0);
    case (random_range(0, 2))
      0: y = 599;
      1: y = 576;
      default: y = 32 * random_range(0, 18) + ((random_range(0, 1) == 1) ? 31 : 0);
    endcase
    if (y > 599)
      y = 599;
    add_edge(p, a, b, -(a * x + b * y) + random_range(-2, 2));
  endfunction

  // Edges that hold every pixel but one or two tight ones, each in a random evaluator
  function automatic void add_probe(ref command p, input int edges);
    int tight;
    int second;
    tight = random_range(0, edges - 1);
    second = (random_range(0, 1) == 1) ? random_range(0, edges - 1) : -1;
    for (int e = 0; e < edges; e++) begin
      if (e == tight || e == second)
        add_tight_edge(p);
      else
        add_edge(p, 0, 0, random_range(0, 100000));
    end
  endfunction

  function automatic command random_shape(bit [1:0] op, int id, int edges);
    command p;
    p = make(op, id);
    if (random_range(0, 3) != 0) begin
      p.x_min = random_range(0, 31);
      p.x_max = random_range(0, 5) == 0 ? random_range(0, 31) : p.x_min + random_range(0, 31 - p.x_min);
      p.y_min = random_range(0, 18);
      p.y_max = random_range(0, 7) == 0 ? random_range(0, 31) : p.y_min + random_range(0, 18 - p.y_min);
    end
    if (edges > 0) begin
      case (random_range(0, 7))
        0: begin
          for (int e = 0; e < edges; e++)
            add_wide_edge(p);
        end
        1, 2: add_probe(p, edges);
        default: add_polygon(p, edges);
      endcase
    end
    return p;
  endfunction

  function automatic int random_edges();
    case (random_range(0, 9))
      0: return 0;
      1, 2: return random_range(7, 8);
      default: return random_range(1, 6);
    endcase
  endfunction

  task automatic draw_environment();
    grant_gap = (random_range(0, 2) == 0) ? random_range(2, 10) : 1;
    partner_share = (random_range(0, 2) == 0) ? random_range(4, 24) : random_range(0, 1);
    done_delay_max = (random_range(0, 1) == 0) ? random_range(10, 40) : random_range(0, 3);
    drain_gap = (random_range(0, 1) == 0) ? random_range(2, 5) : 1;
    stall_chance = (random_range(0, 1) == 0) ? random_range(8, 40) : 0;
  endtask

  task automatic calm_environment();
    grants_from = 0;
    done_delay_min = 2;
    grant_gap = 1;
    partner_share = 0;
    done_delay_max = 1;
    drain_gap = 1;
    stall_chance = 0;
  endtask

  initial begin
    command p;
    int id;
    int last_tile;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lane=%d", lane));
    lane = lane % 4;
    lane_index = 2'(lane);
    stimulus_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    environment_state = 64'(seed) * 64'hD1B5_4A32_D192_ED03 + 64'h8CB9_2BA7_2F3D_8DD7;
    for (int address = 0; address < TILES; address++)
      bank[address] = next_word(stimulus_state);
    clear_model();
    id = 16'h0100;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    // One primitive at a time
    // The top clears every tile after a reset
    send(make(OP_FRAME, id++));
    wait_idle("FRAME");

    // Full tiles, then a clip across columns that links, then one that is partial over linked levels
    send(constant_push(id++, 1));
    wait_idle("PUSH of full tiles");
    p = make(OP_FILL, id++);
    p.x_min = random_range(0, 20);
    p.x_max = p.x_min + random_range(0, 11);
    p.y_min = random_range(0, 14);
    p.y_max = p.y_min + random_range(0, 6);
    send(p);
    wait_idle("FILL over full tiles");
    send(split_push(id++, 32 * (4 * random_range(1, 6)) + random_range(1, 30)));
    wait_idle("PUSH across columns");
    p = make(OP_PUSH, id++);
    add_edge(p, 0, 1, -longint'(32 * random_range(2, 16) + random_range(1, 30)));
    send(p);
    wait_idle("PUSH across rows");

    // Fills over the stack, one of them with no tile in the lane's columns
    p = make(OP_FILL, id++);
    p.x_min = random_range(0, 12);
    p.x_max = p.x_min + random_range(0, 16);
    p.y_min = random_range(0, 10);
    p.y_max = p.y_min + random_range(0, 10);
    add_edge(p, 1, 1, -longint'(random_range(100, 900)));
    send(p);
    wait_idle("FILL");
    p = make(OP_FILL, id++);
    p.x_min = 4 * random_range(0, 6) + (lane + 1) % 4;
    p.x_max = p.x_min + 2;
    send(p);
    wait_idle("FILL with no tile in the lane");

    // A fourth level, a PUSH at depth 4, then pops down to depth 0 and one more
    send(constant_push(id++, 1));
    wait_idle("PUSH at depth 3");
    send(constant_push(id++, 1));
    wait_idle("PUSH at depth 4");
    send(make(OP_POP, id++));
    wait_idle("POP from depth 4");
    send(make(OP_POP, id++));
    wait_idle("POP from depth 3");
    send(make(OP_POP, id++));
    wait_idle("POP from depth 2");
    send(constant_push(id++, 1));
    wait_idle("PUSH at depth 1");
    send(make(OP_POP, id++));
    wait_idle("POP from depth 2 again");
    send(make(OP_POP, id++));
    wait_idle("POP from depth 1");
    send(make(OP_POP, id++));
    wait_idle("POP at depth 0");

    // Back to back on the same tiles: a one-tile FILL of the lane's last tile right behind a PUSH that links
    // it, then a long FILL of one tile whose second pass reads what its first pass wrote
    last_tile = 28 + lane;
    send(make(OP_FRAME, id++));
    send(constant_push(id++, 1));
    p = make(OP_PUSH, id++);
    add_edge(p, 1, 0, -longint'(32 * last_tile + 5));
    send(p);
    p = make(OP_FILL, id++);
    p.x_min = last_tile;
    p.x_max = last_tile;
    p.y_min = 18;
    p.y_max = 31;
    send(p);
    p = make(OP_FILL, id++);
    p.x_min = 4 * random_range(0, 3) + lane;
    p.x_max = p.x_min;
    p.y_min = random_range(0, 15);
    p.y_max = p.y_min;
    for (int e = 0; e < 8; e++)
      add_edge(p, 0, 0, 1 + e);
    send(p);
    p = random_shape(OP_PUSH, id++, 8);
    send(p);
    p = make(OP_FILL, id++);
    p.x_min = last_tile - 4;
    p.x_max = last_tile;
    p.y_min = 17;
    p.y_max = 18;
    send(p);
    wait_idle("primitives back to back");

    // Slow grants and slow node writes while a PUSH links the bottom row, so that its last tiles queue at the
    // merge stage. A long FILL of one tile behind it then has both passes waiting in the interlock, and its
    // second-pass read must still wait for its own first-pass write. In the last round node writes land at once,
    // so that a one-tile FILL of the lane's last tile can start while that tile still waits for its node.
    for (int round = 0; round < 3; round++) begin
      send(make(OP_FRAME, id++));
      send(constant_push(id++, 1));
      grant_gap = 12;
      done_delay_max = (round == 2) ? 0 : 30;
      p = make(OP_PUSH, id++);
      add_edge(p, 0, -1, 32 * 18 + 9);
      send(p);
      p = make(OP_FILL, id++);
      p.x_min = (round == 2) ? 28 + lane : 4 * random_range(0, 7) + lane;
      p.x_max = p.x_min;
      p.y_min = (round == 0) ? random_range(0, 15) : (round == 1) ? random_range(16, 17) : 18;
      p.y_max = p.y_min;
      for (int e = 0; e < 8 && round < 2; e++)
        add_edge(p, 0, 0, 1 + e);
      send(p);
      p = make(OP_FILL, id++);
      p.x_min = 0;
      p.x_max = 31;
      p.y_min = 17;
      p.y_max = 18;
      send(p);
      send(make(OP_POP, id++));
      wait_idle("FILL behind a stalled PUSH");
      calm_environment();
    end

    // A PUSH whose one partial tile, in the bottom row of its one-column box, waits for a node with no grant
    // coming, so that the tiles behind it fill the pipeline. In the first round a long FILL of a tile higher in
    // the box waits behind them with both passes, and once the grant comes the two passes issue close together.
    // The second round queues a row of FILL tiles behind the waiting tile. In the last the waiting tile is the
    // lane's last, and a one-tile FILL of it follows.
    for (int round = 0; round < 3; round++) begin
      int column;
      int row;
      grants_from = 1 << 30;
      done_delay_min = 0;
      done_delay_max = 0;
      send(make(OP_FRAME, id++));
      send(constant_push(id++, 1));
      column = (round == 0) ? 12 + lane : 28 + lane;
      row = random_range(0, 15);
      p = make(OP_PUSH, id++);
      p.x_min = column;
      p.x_max = column;
      p.y_min = row;
      p.y_max = 18;
      add_edge(p, 0, -1, 590);
      send(p);
      p = make(OP_FILL, id++);
      case (round)
        0: begin
          p.x_min = column;
          p.x_max = column;
          p.y_min = row;
          p.y_max = row;
          for (int e = 0; e < 7; e++)
            add_edge(p, 0, 0, 1 + e);
        end
        1: begin
          p.y_min = 0;
          p.y_max = 0;
        end
        default: begin
          p.x_min = column;
          p.x_max = column;
          p.y_min = 18;
          p.y_max = 18;
        end
      endcase
      send(p);
      repeat (200) @(negedge clk);
      grants_from = cycle + random_range(0, 3);
      wait_idle("FILL behind a PUSH waiting for its node");
      calm_environment();
    end

    // Random stream with no waits, the environment changing at every FRAME
    gaps = 1;
    draw_environment();
    for (int n = 0; n < 250; n++) begin
      int pick;
      pick = random_range(0, 99);
      if (pick < 4) begin
        send(make(OP_FRAME, id++));
        draw_environment();
      end else if (pick < 45) begin
        send(random_shape(OP_FILL, id++, random_edges()));
      end else if (pick < 75 && (depth_now < 4 || random_range(0, 4) == 0)) begin
        send(random_shape(OP_PUSH, id++, random_edges()));
      end else if (depth_now > 0 || random_range(0, 4) == 0) begin
        p = make(OP_POP, id++);
        if (random_range(0, 3) == 0)
          p = random_shape(OP_POP, id - 1, random_edges());
        send(p);
      end else begin
        send(random_shape(OP_PUSH, id++, random_edges()));
      end
      if (random_range(0, 15) == 0)
        repeat (random_range(1, 200)) @(negedge clk);
    end
    wait_idle("random stream");

    // A dry pool: the partner lane takes nearly every address, so links run out within a few PUSHes whose
    // diagonal edges leave a band of partial tiles in every lane; a FILL then reads the partial levels
    calm_environment();
    partner_share = 120;
    send(make(OP_FRAME, id++));
    for (int n = 0; n < 4; n++) begin
      p = make(OP_PUSH, id++);
      add_edge(p, 1, 1, -longint'(random_range(300, 1300)));
      send(p);
      if (n < 3)
        send(make(OP_POP, id++));
    end
    send(make(OP_FILL, id++));
    wait_idle("PUSH with a dry pool");

    // A reset in the middle of a PUSH's sweep: every output reads 0 while it is low
    calm_environment();
    send(split_push(id++, 32 * 4 * random_range(1, 6) + 7));
    repeat (random_range(20, 140)) @(negedge clk);
    reset_lane(random_range(2, 6));
    send(make(OP_FRAME, id++));
    wait_idle("FRAME after the reset");
    send(constant_push(id++, 1));
    wait_idle("PUSH after the reset");

    $display("lane bench: lane %0d, seed %0d, %0d cycles, %0d node writes, %0d tile records, %0d end marks",
             lane, seed, cycle, node_writes, tile_records, end_marks);
    $display("lane bench: %0d tiles partial on a dry pool, record FIFO peak %0d words", pool_dry_tiles, max_fifo);
    $display("BENCH PASS");
    $finish;
  end
endmodule
