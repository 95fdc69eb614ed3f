// Lane testbench at its own ports, standing in for the top's bank, allocator and record FIFO
module lane_tb;
  import binner_pkg::*;

  localparam int TILES = 152;
  localparam int ROWS = 19;
  localparam int LANE = 0;

  localparam bit [1:0] LEVEL_EMPTY = 2'd0;
  localparam bit [1:0] LEVEL_FULL = 2'd1;
  localparam bit [1:0] LEVEL_PARTIAL = 2'd2;
  localparam bit [1:0] LEVEL_LINKED = 2'd3;

  logic clk = 0;
  logic rst_n = 0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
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
  logic status_busy;
  logic status_frame;
  logic status_push_error;
  logic status_pop_error;
  logic status_pool_error;

  lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_index(2'(LANE)),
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
    .record_almost_full(1'b0),
    .status_busy(status_busy),
    .status_frame(status_frame),
    .status_push_error(status_push_error),
    .status_pop_error(status_pop_error),
    .status_pool_error(status_pool_error)
  );

  bit failed = 0;
  int cycle = 0;
  int seed = 1;
  longint unsigned random_state;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (time %0.1f ns, cycle %0d)", reason, $realtime, cycle);
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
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
    #(2ms);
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

  // Bank: port 1 read at the edge after the request, captured at the next, and port 0 written at the edge
  // after the request
  logic [31:0] bank [TILES];
  logic read_pending = 0;
  logic [7:0] read_address = '0;
  logic [31:0] read_word = '0;

  always @(posedge clk) begin
    if (read_pending)
      state_read_data <= read_word;
    read_pending <= state_read;
    if (state_read) begin
      read_address <= state_read_addr;
      read_word <= (state_read_addr < TILES) ? bank[state_read_addr] : 32'hDEAD_BEEF;
    end
    if (state_write && state_write_addr < TILES)
      bank[state_write_addr] <= state_write_data;
  end

  // Allocator: a bump pointer, a grant while the lane has a free queue slot (four, one less for each grant
  // and one more for each link request), link_done two cycles after each node write request. The lane drops
  // its grants in a FRAME sweep; the allocator gives none then, and starts again from address 0 with four
  // slots once the sweep has ended.
  int pointer = 0;
  int slots = 4;
  bit frame_seen = 0;
  int granted[$];
  bit [2:0] done_delay = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_grant_valid <= 0;
      link_exhausted <= 0;
      slots = 4;
      pointer = 0;
      frame_seen = 0;
      granted.delete();
      done_delay <= '0;
      link_done <= 0;
    end else begin
      bit grant;
      grant = !frame_seen && !status_frame && slots > 0 && pointer < 512;
      slots = slots - int'(grant) + int'(link_valid);
      if (frame_seen && !status_frame) begin
        frame_seen = 0;
        pointer = 0;
        slots = 4;
        granted.delete();
      end else if (status_frame) begin
        frame_seen = 1;
        slots = 0;
      end
      link_grant_valid <= grant;
      link_grant_addr <= 10'(pointer);
      if (grant) begin
        granted.push_back(pointer);
        pointer++;
      end
      link_exhausted <= pointer >= 512;
      done_delay <= {done_delay[1:0], link_valid};
      link_done <= done_delay[1];
    end
  end

  // Model of the tile-state words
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

  // Classification of the interface: empty, full or partial from the four corner pixels
  function automatic bit [1:0] classify(command p, int tx, int ty);
    bit all_full;
    if (tx < p.x_min || tx > p.x_max || ty < p.y_min || ty > ((p.y_max > 18) ? 18 : p.y_max))
      return LEVEL_EMPTY;
    all_full = 1;
    for (int e = 0; e < p.edges; e++) begin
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

  // Expected bank traffic of the primitive in flight, by word; a sweep goes row by row from the top row, in
  // an order within the row that the plan leaves open
  bit [31:0] expect_data[int];
  bit [31:0] optional_data[int];
  bit linking[int];
  bit expect_reads[int];
  int last_read_row = 0;
  int last_write_row = 0;
  int expect_records = 0;
  int records_seen = 0;
  bit checks_on = 0;

  function automatic int tile_x(int address);
    return 4 * (address % 8) + LANE;
  endfunction

  function automatic int tile_y(int address);
    return address / 8;
  endfunction

  // Applies a primitive to the model and lists the reads, writes and records that it must make
  function automatic void expect_primitive(command p);
    int visited;
    visited = 0;
    for (int address = 0; address < TILES; address++) begin
      int tx;
      int ty;
      bit [1:0] c;
      bit [1:0] t;
      tile_state s;
      tx = tile_x(address);
      ty = tile_y(address);
      s = model[address];
      case (p.op)
        OP_FRAME: begin
          s.level = '{default: LEVEL_EMPTY};
          s.depth = 0;
          s.head = '0;
          s.head_valid = 0;
          expect_data[address] = word_of(s);
          linking[address] = 0;
        end
        OP_POP: begin
          expect_reads[address] = 1;
          if (s.depth == 0) begin
            optional_data[address] = word_of(s);
          end else begin
            s.depth--;
            s.level[s.depth] = LEVEL_EMPTY;
            expect_data[address] = word_of(s);
            linking[address] = 0;
          end
        end
        OP_PUSH: begin
          bit [1:0] level;
          expect_reads[address] = 1;
          c = classify(p, tx, ty);
          t = (s.depth == 0) ? LEVEL_FULL : s.level[s.depth - 1];
          if (s.depth == 4) begin
            optional_data[address] = word_of(s);
            continue;
          end
          if (t == LEVEL_EMPTY || c == LEVEL_EMPTY)
            level = LEVEL_EMPTY;
          else if (c == LEVEL_FULL)
            level = (t == LEVEL_FULL) ? LEVEL_FULL : LEVEL_PARTIAL;
          else
            level = LEVEL_LINKED;
          s.level[s.depth] = level;
          s.depth++;
          expect_data[address] = word_of(s);
          linking[address] = level == LEVEL_LINKED;
        end
        OP_FILL: begin
          if (tx >= p.x_min && tx <= p.x_max && ty >= p.y_min && ty <= ((p.y_max > 18) ? 18 : p.y_max)) begin
            expect_reads[address] = 1;
            visited++;
            c = classify(p, tx, ty);
            t = (s.depth == 0) ? LEVEL_FULL : s.level[s.depth - 1];
            if (c != LEVEL_EMPTY && t != LEVEL_EMPTY)
              expect_records++;
          end
        end
      endcase
      model[address] = s;
    end
  endfunction

  // Bank reads in sweep order
  always @(posedge clk) begin
    if (rst_n && checks_on && state_read) begin
      if (!expect_reads.exists(int'(state_read_addr)))
        fail($sformatf("bank read of word %0d that no tile visit asks for", state_read_addr));
      else if (int'(state_read_addr) / 8 < last_read_row)
        fail($sformatf("bank read of word %0d in row %0d after a read in row %0d", state_read_addr,
                       state_read_addr / 8, last_read_row));
      else begin
        expect_reads.delete(int'(state_read_addr));
        last_read_row = int'(state_read_addr) / 8;
      end
    end
  end

  // State writes in sweep order, against the model; a linked level's head is the node written for it
  int node_addresses[$];
  int node_writes = 0;
  int tile_records = 0;

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      if (link_valid) begin
        if (granted.size() == 0)
          fail($sformatf("node write to %0d with no address granted", link_addr));
        else if (int'(link_addr) != granted[0])
          fail($sformatf("node write to %0d, the next granted address is %0d", link_addr, granted[0]));
        else
          node_addresses.push_back(granted.pop_front());
        node_writes++;
      end
      if (state_write) begin
        bit [31:0] expected;
        int address;
        address = int'(state_write_addr);
        if (optional_data.exists(address)) begin
          if (state_write_data != optional_data[address])
            fail($sformatf("state write of word %0d that must stay %08h: %08h", address, optional_data[address],
                           state_write_data));
        end else if (!expect_data.exists(address)) begin
          fail($sformatf("state write of word %0d that no tile visit asks for", address));
        end else if (address / 8 < last_write_row) begin
          fail($sformatf("state write of word %0d in row %0d after a write in row %0d", address, address / 8,
                         last_write_row));
        end else begin
          expected = expect_data[address];
          last_write_row = address / 8;
          if (linking[address]) begin
            if (node_addresses.size() == 0)
              fail($sformatf("state write of linked word %0d before its node write", state_write_addr));
            else begin
              expected[20:11] = 10'(node_addresses.pop_front());
              expected[21] = 1;
              model[address].head = expected[20:11];
              model[address].head_valid = 1;
            end
          end
          if (state_write_data != expected)
            fail($sformatf("state write of word %0d: %08h, expected %08h", address, state_write_data, expected));
          expect_data.delete(address);
          linking.delete(address);
        end
      end
      if (record_valid && record_data[31:30] == RECORD_TILE)
      begin
        records_seen++;
        tile_records++;
      end
    end
  end

  // Sends a primitive once the lane can take it, three cycles after the header before, as the broadcast does
  int last_header = -10;

  task automatic send(command p);
    bit [63:0] header;
    while (!(cmd_ready && cycle - last_header > 3))
      @(negedge clk);
    last_read_row = 0;
    last_write_row = 0;
    optional_data.delete();
    expect_primitive(p);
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
    for (int e = 0; e < p.edges; e++) begin
      cmd_data = {32'(p.c[e]), 16'(p.b[e]), 16'(p.a[e])};
      @(negedge clk);
    end
    cmd_valid = 0;
    cmd_data = '0;
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    repeat (4) @(negedge clk);
    while (status_busy || cmd_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        fail({what, ": the lane stays busy"});
    end
    repeat (8) @(negedge clk);
    if (expect_reads.num() != 0)
      fail($sformatf("%s: %0d bank reads missing", what, expect_reads.num()));
    if (expect_data.num() != 0)
      fail($sformatf("%s: %0d state writes missing", what, expect_data.num()));
    if (records_seen != expect_records)
      fail($sformatf("%s: %0d tile records, expected %0d", what, records_seen, expect_records));
    records_seen = 0;
    expect_records = 0;
  endtask

  task automatic reset_lane(int length);
    rst_n = 0;
    repeat (length) @(negedge clk);
    expect_reads.delete();
    expect_data.delete();
    linking.delete();
    node_addresses.delete();
    expect_records = 0;
    records_seen = 0;
    rst_n = 1;
    repeat (2) @(negedge clk);
  endtask

  // A PUSH whose edge x >= split, so that tile columns left of the split are empty, the one across it partial
  // and those right of it full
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

  initial begin
    command p;
    int id;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    for (int address = 0; address < TILES; address++) begin
      bank[address] = random_word();
      model[address] = '{level: '{default: LEVEL_EMPTY}, depth: 0, head: '0, head_valid: 0};
    end
    id = 16'h0100;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);
    checks_on = 1;

    for (int round = 0; round < 2; round++) begin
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
      p.x_min = 4 * random_range(0, 6) + 1;
      p.x_max = p.x_min + 2;
      send(p);
      wait_idle("FILL with no tile in the lane");

      // A fourth level, a PUSH at depth 4 that changes no word, then pops down to depth 0 and one more; each
      // popped level reads empty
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
    end

    // A reset in the middle of a PUSH's sweep: every output reads 0 while it is low
    send(split_push(id++, 32 * 4 * random_range(1, 6) + 7));
    repeat (random_range(20, 140)) @(negedge clk);
    reset_lane(random_range(2, 6));
    for (int address = 0; address < TILES; address++)
      model[address] = '{level: '{default: LEVEL_EMPTY}, depth: 0, head: '0, head_valid: 0};
    send(make(OP_FRAME, id++));
    wait_idle("FRAME after the reset");
    send(constant_push(id++, 1));
    wait_idle("PUSH after the reset");

    $display("lane bench: seed %0d, %0d cycles, %0d node writes, %0d tile records", seed, cycle, node_writes,
             tile_records);
    $display("BENCH PASS");
    $finish;
  end
endmodule
