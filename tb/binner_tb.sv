// Self-checking top-level testbench of the binner
module binner_tb;
  import binner_model_pkg::*;

  localparam int SCAN_CHAINS = binner_pkg::SCAN_CHAINS;

  localparam bit [11:0] REGISTER_ID = 12'h000;
  localparam bit [11:0] REGISTER_STATUS = 12'h004;
  localparam bit [11:0] REGISTER_ERROR = 12'h008;
  localparam bit [11:0] REGISTER_BIST_START = 12'h010;
  localparam bit [11:0] REGISTER_BIST_STATUS = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4249_4E01;

  // 7 pclk and 4 clk periods, counted in pclk periods
  localparam int WRITE_WAIT_LIMIT = 10;

  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_PHASE = 3.7;

  localparam int MARCH_512_CYCLES = 5000;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = 32'(high - low + 1);
      return low + int'(word() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class walk;
    bit [9:0] address;
    bit [3:0] remaining;
    bit [15:0] clip[LEVELS];
    bit [15:0] fill_id;
    int tile;
    int steps;
  endclass

  // Ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic hub_valid = 0;
  logic hub_ready;
  logic [63:0] hub_data = '0;
  logic bin_valid;
  logic bin_ready = 0;
  logic [127:0] bin_data;
  logic pool_read = 0;
  logic pool_ready;
  logic [9:0] pool_addr = '0;
  logic [31:0] pool_data;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  binner dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hub_valid(hub_valid),
    .hub_ready(hub_ready),
    .hub_data(hub_data),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .pool_read(pool_read),
    .pool_ready(pool_ready),
    .pool_addr(pool_addr),
    .pool_data(pool_data),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  realtime clk_half = 6.0;
  bit failed = 0;
  bit checks_on = 0;
  int cycle = 0;

  random_source stimulus_random = new(1);
  random_source ready_random = new(2);
  random_source hub_random = new(3);
  random_source pool_random = new(4);

  binner_model model = new();
  binner_model plan = new();

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (time %0.1f ns, clk cycle %0d, test %s)", reason, $realtime, cycle, test_name);
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    real period;
    period = 12.0;
    void'($value$plusargs("period_ns=%f", period));
    clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Hub stream
  stream_primitive hub_queue[$];
  stream_primitive hub_current = null;
  stream_primitive taken_primitive = null;
  int hub_index = 0;
  bit hub_move = 0;
  bit hub_hold = 0;
  int hub_gap_percent = 0;
  int first_header_cycle = -1;
  int tiles_swept = 0;
  bit [15:0] next_id = 16'h0100;
  int header_cycle[int];

  bit clear_pending = 0;
  realtime clear_time = 0.0;

  fill_expect expected[$];
  fill_expect current_fill = null;

  // A self-test clears the tiles after every primitive whose header came before the
  // BIST_START write completed, and before any header after it.
  function automatic void settle_clear(realtime deadline);
    if (clear_pending && clear_time < deadline && taken_primitive == null) begin
      model.clear();
      clear_pending = 0;
    end
  endfunction

  function automatic void primitive_taken(stream_primitive p);
    fill_expect fill;
    tiles_swept += (p.op == OP_FILL) ? p.box_tiles() : TILES;
    fill = model.apply(p);
    if (fill != null)
      expected.push_back(fill);
  endfunction

  function automatic void beat_taken(realtime edge_time);
    if (hub_index == 0) begin
      settle_clear(edge_time);
      taken_primitive = hub_current;
      header_cycle[int'(hub_current.id)] = cycle;
      if (first_header_cycle < 0)
        first_header_cycle = cycle;
    end
    hub_index++;
    if (hub_index == hub_current.beats()) begin
      taken_primitive = null;
      primitive_taken(hub_current);
      hub_current = null;
      hub_index = 0;
    end else if (hub_current.pause_after == hub_index - 1) begin
      hub_hold = 1;
    end
  endfunction

  function automatic void hub_step();
    if (hub_move) begin
      hub_move = 0;
      hub_valid = 0;
      beat_taken($realtime - clk_half);
    end
    if (!hub_valid && !hub_hold) begin
      if (hub_current == null && hub_queue.size() > 0) begin
        hub_current = hub_queue.pop_front();
        hub_index = 0;
      end
      if (hub_current != null && !(hub_gap_percent > 0 && hub_random.chance(hub_gap_percent))) begin
        hub_valid = 1;
        hub_data = hub_current.beat(hub_index);
      end
    end
    hub_move = hub_valid && hub_ready && rst_n;
  endfunction

  // Bin records
  bit bin_hold = 0;
  bit [127:0] bin_last = '0;
  int bin_ready_percent = 100;
  int last_record_cycle = 0;
  int record_cycle[int];
  int records_received = 0;

  // Clip-list walks
  walk walk_queue[$];
  walk walk_slot[4];
  bit walk_waiting[4];
  int walk_next = 0;
  int read_due[$];
  int read_slot[$];
  bit pool_have_word = 0;
  bit [31:0] pool_word = '0;
  int pool_noise_percent = 0;
  int walks_done = 0;
  int nodes_read = 0;

  function automatic void start_walk(bit [9:0] head, bit [3:0] linked, fill_expect fill, int tile);
    walk w;
    w = new();
    w.address = head;
    w.remaining = linked;
    w.fill_id = fill.id;
    w.tile = tile;
    w.steps = 0;
    for (int k = 0; k < LEVELS; k++)
      w.clip[k] = fill.clip[tile][k];
    walk_queue.push_back(w);
  endfunction

  function automatic bit walker_idle();
    bit idle;
    idle = walk_queue.size() == 0;
    for (int s = 0; s < 4; s++)
      if (walk_slot[s] != null)
        idle = 0;
    return idle;
  endfunction

  function automatic void walk_step(int slot, bit [31:0] word);
    walk w;
    int node_level;
    w = walk_slot[slot];
    walk_waiting[slot] = 0;
    w.steps++;
    nodes_read++;
    node_level = int'(word[17:16]);
    if (word[31:29] != 0)
      fail($sformatf("fill %04h tile %0d: node %03h reads %08h, bits 31:29 not 0", w.fill_id, w.tile, w.address, word));
    if (w.remaining[node_level]) begin
      if (word[15:0] != w.clip[node_level])
        fail($sformatf("fill %04h tile (%0d,%0d): level %0d met at node %03h with clip %04h, expected %04h",
                       w.fill_id, w.tile % 32, w.tile / 32, node_level, w.address, word[15:0], w.clip[node_level]));
      w.remaining[node_level] = 0;
    end
    if (w.remaining == 0) begin
      walk_slot[slot] = null;
      walks_done++;
    end else if (!word[28]) begin
      fail($sformatf("fill %04h tile (%0d,%0d): list ends at node %03h before levels %b were met",
                     w.fill_id, w.tile % 32, w.tile / 32, w.address, w.remaining));
    end else if (w.steps > 1024) begin
      fail($sformatf("fill %04h tile %0d: walk longer than 1024 nodes", w.fill_id, w.tile));
    end else begin
      w.address = word[27:18];
    end
  endfunction

  function automatic void pool_step();
    int request;
    if (rst_n && read_due.size() > 0 && read_due[0] == cycle) begin
      int slot;
      slot = read_slot.pop_front();
      void'(read_due.pop_front());
      if (checks_on && $isunknown(pool_data))
        fail("pool_data unknown in the cycle of a read's word");
      pool_word = pool_data;
      pool_have_word = 1;
      if (slot >= 0)
        walk_step(slot, pool_data);
    end else if (rst_n && checks_on && pool_have_word && pool_data !== pool_word) begin
      fail($sformatf("pool_data changed from %08h to %08h with no read due", pool_word, pool_data));
    end

    for (int s = 0; s < 4; s++)
      if (walk_slot[s] == null && walk_queue.size() > 0) begin
        walk_slot[s] = walk_queue.pop_front();
        walk_waiting[s] = 0;
      end

    request = -1;
    for (int i = 0; i < 4; i++) begin
      int s;
      s = (walk_next + i) % 4;
      if (request < 0 && walk_slot[s] != null && !walk_waiting[s])
        request = s;
    end
    if (request >= 0) begin
      pool_read = 1;
      pool_addr = walk_slot[request].address;
    end else if (pool_noise_percent > 0 && pool_random.chance(pool_noise_percent)) begin
      pool_read = 1;
      pool_addr = 10'(pool_random.word());
    end else begin
      pool_read = 0;
    end
    if (pool_read && pool_ready && rst_n) begin
      read_due.push_back(cycle + 3);
      read_slot.push_back(request);
      if (request >= 0) begin
        walk_waiting[request] = 1;
        walk_next = (request + 1) % 4;
      end
    end
  endfunction

  function automatic void tile_record(bit [31:0] slot);
    int tx;
    int ty;
    int t;
    int depth;
    bit partial;
    bit [3:0] linked;
    bit [3:0] certain;
    tx = int'(slot[4:0]);
    ty = int'(slot[9:5]);
    partial = slot[10];
    depth = int'(slot[13:11]);
    linked = slot[17:14];
    if (current_fill == null) begin
      fail($sformatf("tile record %08h before any marker", slot));
      return;
    end
    if (slot[29:28] != 0)
      fail($sformatf("tile record %08h has bits 29:28 set", slot));
    if (ty > 18)
      fail($sformatf("tile record %08h names row %0d", slot, ty));
    t = tile_number(tx, ty);
    if (!current_fill.wanted[t])
      fail($sformatf("fill %04h: record %08h for tile (%0d,%0d), which the fill rejects", current_fill.id, slot, tx, ty));
    if (current_fill.seen[t])
      fail($sformatf("fill %04h: tile (%0d,%0d) sent twice", current_fill.id, tx, ty));
    current_fill.seen[t] = 1;
    current_fill.received++;

    // A level that the model could not decide must agree with the first record that showed it
    certain = ~current_fill.unsure[t];
    for (int k = 0; k < LEVELS; k++)
      if (current_fill.unsure[t][k] && model.serial[t][k] == current_fill.serial[t][k] && !model.unsure[t][k]) begin
        certain[k] = 1;
        current_fill.linked[t][k] = model.level[t][k] == LINKED;
      end
    if (partial != current_fill.partial[t] || depth != current_fill.depth || ((linked ^ current_fill.linked[t]) & certain) != 0)
      fail($sformatf("fill %04h tile (%0d,%0d): expected partial %0d depth %0d linked %b (unsure %b), seen partial %0d depth %0d linked %b",
                     current_fill.id, tx, ty, current_fill.partial[t], current_fill.depth, current_fill.linked[t],
                     ~certain, partial, depth, linked));
    for (int k = 0; k < LEVELS; k++)
      if (!certain[k])
        model.resolve(t, k, current_fill.serial[t][k], linked[k]);
    if (linked != 0)
      start_walk(slot[27:18], linked, current_fill, t);
  endfunction

  function automatic void marker(bit [31:0] slot);
    if (slot[29:16] != 0)
      fail($sformatf("marker %08h has bits 29:16 set", slot));
    if (current_fill != null && !current_fill.complete())
      fail($sformatf("fill %04h ended with %0d of its %0d records", current_fill.id, current_fill.received, current_fill.count));
    if (expected.size() == 0) begin
      fail($sformatf("marker %04h with no fill due", slot[15:0]));
      return;
    end
    current_fill = expected.pop_front();
    if (current_fill.id != slot[15:0])
      fail($sformatf("marker %04h where fill %04h was due", slot[15:0], current_fill.id));
  endfunction

  function automatic void bin_beat(bit [127:0] data);
    int records;
    records = 0;
    if (data[31:30] == 2'd1) begin
      if (data[63:62] != 0 || data[95:94] != 0 || data[127:126] != 0)
        fail($sformatf("marker beat %032h with slots 1 to 3 not empty", data));
      marker(data[31:0]);
    end else begin
      for (int i = 0; i < 4; i++) begin
        bit [31:0] slot;
        slot = data[32 * i +: 32];
        case (slot[31:30])
          2'd1: fail($sformatf("marker in slot %0d of beat %032h", i, data));
          2'd2: begin
            tile_record(slot);
            records++;
          end
          2'd3: fail($sformatf("slot %0d of beat %032h has kind 3", i, data));
          default: ;
        endcase
      end
      if (records == 0)
        fail("bin beat with no record");
    end
    if (current_fill != null)
      record_cycle[int'(current_fill.id)] = cycle + 1;
    records_received += records;
  endfunction

  function automatic void bin_step();
    if (rst_n && checks_on && bin_hold && !(bin_valid && bin_data == bin_last))
      fail("bin_valid or bin_data changed before the beat moved");
    bin_ready = bin_ready_percent >= 100 || ready_random.chance(bin_ready_percent);
    if (rst_n && checks_on) begin
      if (bin_valid && $isunknown(bin_data))
        fail("bin_data unknown while bin_valid is high");
      if (bin_valid && bin_ready) begin
        bin_beat(bin_data);
        last_record_cycle = cycle + 1;
      end
      bin_hold = bin_valid && !bin_ready;
      bin_last = bin_data;
    end
  endfunction

  // One fixed order per cycle: the hub first, so that a fill is expected before its marker is read
  always @(negedge clk)
    if (!failed) begin
      hub_step();
      bin_step();
      pool_step();
    end

  // Resets
  int core_up = 0;
  int hub_low_run = 0;
  int longest_hub_low = 0;
  realtime presetn_fall = -1.0;

  always @(negedge rst_n) begin
    hub_queue.delete();
    hub_current = null;
    taken_primitive = null;
    hub_index = 0;
    hub_move = 0;
    hub_valid = 0;
    hub_hold = 0;
    model.reset();
    plan.reset();
    expected.delete();
    current_fill = null;
    clear_pending = 0;
    bin_hold = 0;
    walk_queue.delete();
    for (int s = 0; s < 4; s++)
      walk_slot[s] = null;
    read_due.delete();
    read_slot.delete();
    pool_have_word = 0;
    if (checks_on) begin
      #0.5;
      if (!rst_n && (hub_ready || bin_valid || pool_ready))
        fail("hub_ready, bin_valid or pool_ready not low after rst_n fell");
    end
  end

  always @(negedge presetn) begin
    presetn_fall = $realtime;
    psel = 0;
    penable = 0;
    if (checks_on) begin
      #0.5;
      if (!presetn && pready)
        fail("pready not low after presetn fell");
    end
  end

  always @(negedge clk) begin
    core_up = rst_n ? core_up + 1 : 0;
    if (checks_on) begin
      if ($isunknown({hub_ready, bin_valid, pool_ready}))
        fail("hub_ready, bin_valid or pool_ready unknown");
      if (!rst_n && (hub_ready || bin_valid || pool_ready))
        fail("hub_ready, bin_valid or pool_ready high while rst_n is low");
      if (rst_n && core_up <= 2 && pool_ready)
        fail("pool_ready high within two cycles of the rst_n release");
    end
    if (rst_n && !hub_ready) begin
      hub_low_run++;
      if (hub_low_run > longest_hub_low)
        longest_hub_low = hub_low_run;
    end else begin
      hub_low_run = 0;
    end
  end

  always @(negedge pclk) begin
    if (checks_on) begin
      if ($isunknown({pready, pslverr}))
        fail("pready or pslverr unknown");
      if (!presetn && pready)
        fail("pready high while presetn is low");
      if (psel && penable && pready && $isunknown(prdata))
        fail("prdata unknown in a completing access");
    end
  end

  // Pool ownership by the self-test
  int pool_low_run = 0;
  int longest_pool_low = 0;

  always @(negedge clk) begin
    if (rst_n && !pool_ready) begin
      pool_low_run++;
      if (pool_low_run > longest_pool_low)
        longest_pool_low = pool_low_run;
    end else begin
      pool_low_run = 0;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input int wait_limit,
                            input bit immediate, output bit [31:0] read_data, output bit error, output bit done,
                            output int waits);
    realtime sampled;
    done = 0;
    error = 0;
    read_data = '0;
    waits = 0;
    if (!immediate)
      @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    if (immediate)
      @(posedge pclk);
    @(negedge pclk);
    if (!presetn || !psel) begin
      psel = 0;
      return;
    end
    penable = 1;
    forever begin
      if (!presetn || !psel) begin
        psel = 0;
        penable = 0;
        return;
      end
      if (pready)
        break;
      waits++;
      if (waits > wait_limit)
        fail($sformatf("APB %s of %03h: pready low for %0d cycles", write ? "write" : "read", address, waits));
      @(negedge pclk);
    end
    sampled = $realtime;
    read_data = prdata;
    error = pslverr;
    done = 1;
    if (write && address == REGISTER_BIST_START && !pslverr && data[7:0] != 0) begin
      clear_pending = 1;
      clear_time = $realtime + PCLK_HALF;
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;
    if (presetn_fall > sampled)
      done = 0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value, input bit expect_error = 0);
    bit error;
    bit done;
    int waits;
    apb_access(0, address, '0, 0, 0, value, error, done, waits);
    if (!done)
      fail($sformatf("APB read of %03h did not complete", address));
    if (error != expect_error)
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit expect_error = 0);
    bit [31:0] unused;
    bit error;
    bit done;
    int waits;
    apb_access(1, address, value, WRITE_WAIT_LIMIT, 0, unused, error, done, waits);
    if (!done)
      fail($sformatf("APB write of %03h did not complete", address));
    if (error != expect_error)
      fail($sformatf("APB write of %08h to %03h: pslverr %0d, expected %0d", value, address, error, expect_error));
  endtask

  // Waiting
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit quiet();
    return hub_queue.size() == 0 && hub_current == null && !hub_valid && expected.size() == 0
        && (current_fill == null || current_fill.complete()) && walker_idle();
  endfunction

  task automatic wait_quiet(int limit = 40000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        string state;
        state = $sformatf("%0d primitives queued, %0d fills due", hub_queue.size() + (hub_current != null), expected.size());
        if (current_fill != null)
          state = {state, $sformatf(", fill %04h has %0d of %0d records", current_fill.id, current_fill.received, current_fill.count)};
        if (!walker_idle())
          state = {state, ", clip-list walks pending"};
        fail({"stream stalled: ", state});
      end
    end
  endtask

  task automatic wait_hub_ready(int limit);
    int waited;
    waited = 0;
    while (!(rst_n && hub_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("hub_ready still low after %0d cycles", limit));
    end
  endtask

  // Primitives
  function automatic stream_primitive make(bit [1:0] op, int x_min = 0, int x_max = 31, int y_min = 0, int y_max = 18);
    stream_primitive p;
    p = new(op, next_id, x_min, x_max, y_min, y_max);
    next_id++;
    return p;
  endfunction

  function automatic void send(stream_primitive p);
    void'(plan.apply(p));
    hub_queue.push_back(p);
  endfunction

  function automatic void send_op(bit [1:0] op);
    send(make(op));
  endfunction

  function automatic stream_primitive window_clip(int left = 100, int right = 900, int top = 100, int bottom = 500);
    stream_primitive p;
    p = make(OP_PUSH, left / 32, right / 32, top / 32, bottom / 32);
    p.add_rectangle(left, right, top, bottom);
    return p;
  endfunction

  function automatic stream_primitive panel_fill(bit [1:0] op);
    stream_primitive p;
    p = make(op);
    p.add_rectangle(0, 1023, 0, 599);
    return p;
  endfunction

  // Convex polygon around a centre, with vertices at spread angles
  function automatic void add_polygon(stream_primitive p, int sides, real centre_x, real centre_y, real radius_x, real radius_y);
    real angle[8];
    longint vx[8];
    longint vy[8];
    real start;
    start = real'(stimulus_random.range(0, 6283)) / 1000.0;
    for (int i = 0; i < sides; i++) begin
      real jitter;
      jitter = real'(stimulus_random.range(-300, 300)) / 1000.0;
      angle[i] = start + (real'(i) + jitter * 0.9) * 6.2831853 / real'(sides);
      vx[i] = longint'(centre_x + radius_x * $cos(angle[i]));
      vy[i] = longint'(centre_y + radius_y * $sin(angle[i]));
    end
    for (int i = 0; i < sides; i++) begin
      longint x1;
      longint y1;
      longint x2;
      longint y2;
      longint a;
      longint b;
      longint c;
      real centre_value;
      x1 = vx[i];
      y1 = vy[i];
      x2 = vx[(i + 1) % sides];
      y2 = vy[(i + 1) % sides];
      a = y1 - y2;
      b = x2 - x1;
      c = x1 * y2 - x2 * y1;
      centre_value = real'(a) * centre_x + real'(b) * centre_y + real'(c);
      if (centre_value < 0.0) begin
        a = -a;
        b = -b;
        c = -c;
      end
      p.add_edge(a, b, c);
    end
  endfunction

  // Convex region cut by tangents to an ellipse. Coefficients of every size, the small ones
  // putting many tile corners within a few units of an edge's threshold.
  function automatic void add_tangents(stream_primitive p, int count, real centre_x, real centre_y, real radius_x, real radius_y);
    for (int k = 0; k < count; k++) begin
      real angle;
      real scale;
      longint a;
      longint b;
      longint px;
      longint py;
      angle = real'(stimulus_random.range(0, 6283)) / 1000.0;
      scale = real'(1 << stimulus_random.range(0, 14)) * (1.0 + real'(stimulus_random.range(0, 999)) / 1000.0);
      a = longint'(-scale * $cos(angle));
      b = longint'(-scale * $sin(angle));
      if (a > 32767)
        a = 32767;
      if (a < -32768)
        a = -32768;
      if (b > 32767)
        b = 32767;
      if (b < -32768)
        b = -32768;
      px = longint'(centre_x + radius_x * $cos(angle));
      py = longint'(centre_y + radius_y * $sin(angle));
      p.add_edge(a, b, -(a * px + b * py) + stimulus_random.range(-3, 3));
    end
  endfunction

  function automatic void add_random_edges(stream_primitive p, int count);
    int style;
    style = stimulus_random.range(0, 11);
    if (style >= 10) begin
      add_tangents(p, count, real'(stimulus_random.range(0, 1023)), real'(stimulus_random.range(0, 599)),
                   real'(stimulus_random.range(20, 700)), real'(stimulus_random.range(20, 450)));
      return;
    end
    if (style <= 3 && count >= 3) begin
      add_polygon(p, count, real'(stimulus_random.range(-200, 1200)), real'(stimulus_random.range(-150, 750)),
                  real'(stimulus_random.range(10, 900)), real'(stimulus_random.range(10, 700)));
      return;
    end
    for (int k = 0; k < count; k++) begin
      int kind;
      longint a;
      longint b;
      longint c;
      kind = (style <= 5) ? 0 : stimulus_random.range(0, 4);
      case (kind)
        0: begin
          longint x;
          longint y;
          a = stimulus_random.range(-2000, 2000);
          b = stimulus_random.range(-2000, 2000);
          x = stimulus_random.range(-64, 1088);
          y = stimulus_random.range(-64, 664);
          c = -(a * x + b * y);
        end
        1: begin
          // a tile or panel boundary, give or take one pixel
          int bound;
          bit vertical;
          vertical = stimulus_random.chance(50);
          bound = vertical ? 32 * stimulus_random.range(0, 32) : 32 * stimulus_random.range(0, 19);
          if (!vertical && stimulus_random.chance(30))
            bound = 599;
          bound += stimulus_random.range(-1, 1);
          a = vertical ? 1 : 0;
          b = vertical ? 0 : 1;
          c = -bound;
          if (stimulus_random.chance(50)) begin
            a = -a;
            b = -b;
            c = bound;
          end
        end
        2: begin
          // largest coefficients, for the 33-bit sum
          a = stimulus_random.chance(50) ? 32767 : -32768;
          b = stimulus_random.chance(50) ? 32767 : -32768;
          case (stimulus_random.range(0, 3))
            0: c = 2147483647;
            1: c = -2147483648;
            2: c = longint'($signed(stimulus_random.word()));
            default: c = -(a * stimulus_random.range(0, 1023) + b * stimulus_random.range(0, 599));
          endcase
        end
        3: begin
          // constant edges
          a = 0;
          b = 0;
          c = stimulus_random.chance(60) ? stimulus_random.range(0, 5) : -stimulus_random.range(1, 5);
        end
        default: begin
          // the last edge reversed, or a copy of it
          if (k > 0) begin
            bit flip;
            flip = stimulus_random.chance(70);
            a = flip ? -p.a[k - 1] : p.a[k - 1];
            b = flip ? -p.b[k - 1] : p.b[k - 1];
            c = flip ? -p.c[k - 1] : p.c[k - 1];
          end else begin
            a = 1;
            b = 1;
            c = -stimulus_random.range(0, 1600);
          end
        end
      endcase
      p.add_edge(a, b, c);
    end
  endfunction

  function automatic stream_primitive random_primitive(bit [1:0] op);
    stream_primitive p;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int box;
    box = stimulus_random.range(0, 9);
    if (box <= 3 || op == OP_POP || op == OP_FRAME) begin
      x_min = 0;
      x_max = 31;
      y_min = 0;
      y_max = stimulus_random.chance(30) ? stimulus_random.range(18, 31) : 18;
    end else if (box == 4) begin
      x_min = stimulus_random.range(1, 31);
      x_max = stimulus_random.range(0, x_min - 1);
      y_min = stimulus_random.range(0, 31);
      y_max = stimulus_random.range(0, 31);
    end else if (box == 5) begin
      x_min = stimulus_random.range(0, 31);
      x_max = stimulus_random.range(0, 31);
      y_min = stimulus_random.range(19, 31);
      y_max = stimulus_random.range(0, 31);
    end else begin
      x_min = stimulus_random.range(0, 31);
      x_max = stimulus_random.range(x_min, 31);
      y_min = stimulus_random.range(0, 18);
      y_max = stimulus_random.range(y_min, 31);
    end
    p = make(op, x_min, x_max, y_min, y_max);
    add_random_edges(p, stimulus_random.range(0, 8));
    return p;
  endfunction

  // Clips mostly span the panel, so that later fills find linked levels
  function automatic stream_primitive random_clip();
    stream_primitive p;
    if (stimulus_random.chance(25))
      return random_primitive(OP_PUSH);
    p = make(OP_PUSH);
    add_polygon(p, stimulus_random.range(3, 8), real'(stimulus_random.range(200, 800)), real'(stimulus_random.range(100, 500)),
                real'(stimulus_random.range(150, 700)), real'(stimulus_random.range(100, 450)));
    return p;
  endfunction

  function automatic stream_primitive malformed_primitive();
    stream_primitive p;
    p = make(2'(stimulus_random.range(0, 3)));
    for (int k = stimulus_random.range(9, 15); k > 0; k--)
      p.add_edge(longint'($signed(stimulus_random.word())), longint'($signed(stimulus_random.word())),
                 longint'($signed(stimulus_random.word())));
    return p;
  endfunction

  // Checks
  // An empty fill can overtake a sweep, so a full-panel fill goes first and the empty
  // fill's marker then follows every tile of the primitives before.
  task automatic fence();
    send(make(OP_FILL));
    send(make(OP_FILL, 1, 0, 0, 18));
    wait_quiet();
    cycles(24);
  endtask

  task automatic check_error(string where);
    bit [31:0] value;
    fence();
    apb_read(REGISTER_ERROR, value);
    if (value[31:5] != 0 || !model.error_matches(value[4:0]))
      fail($sformatf("%s: ERROR reads %05b, expected %05b (bits %05b either way)", where, value[4:0], model.error_set,
                     model.error_unknown));
    model.error_set = (model.error_set & ~model.error_unknown) | (value[4:0] & model.error_unknown);
    model.error_unknown = 0;
  endtask

  task automatic clear_error(bit [4:0] mask, string where);
    bit [31:0] value;
    apb_write(REGISTER_ERROR, 32'(mask));
    model.clear_errors(mask);
    plan.clear_errors(mask);
    apb_read(REGISTER_ERROR, value);
    if (value[4:0] != model.error_set)
      fail($sformatf("%s: ERROR reads %05b after writing %05b, expected %05b", where, value[4:0], mask, model.error_set));
  endtask

  task automatic check_status(bit [2:0] expect_value, string where);
    bit [31:0] value;
    apb_read(REGISTER_STATUS, value);
    if (value != 32'(expect_value))
      fail($sformatf("%s: STATUS reads %08h, expected %08h", where, value, expect_value));
  endtask

  task automatic check_bist_status(bit [31:0] expect_value, string where);
    bit [31:0] value;
    apb_read(REGISTER_BIST_STATUS, value);
    if (value != expect_value)
      fail($sformatf("%s: BIST_STATUS reads %08h, expected %08h", where, value, expect_value));
  endtask

  // Polls BIST_STATUS until busy falls and returns the last value read
  task automatic wait_bist_idle(int limit_cycles, output bit [31:0] value);
    int start;
    start = cycle;
    forever begin
      apb_read(REGISTER_BIST_STATUS, value);
      if (!value[16])
        break;
      if (cycle - start > limit_cycles)
        fail($sformatf("BIST_STATUS busy after %0d cycles", limit_cycles));
      repeat (40) @(negedge pclk);
    end
  endtask

  // Runs one self-test from the start write to the resumed stream
  task automatic self_test(bit [7:0] mask, string where);
    bit [31:0] value;
    int limit;
    longest_pool_low = 0;
    pool_low_run = 0;
    apb_write(REGISTER_BIST_START, 32'(mask));
    apb_read(REGISTER_BIST_STATUS, value);
    if (value != 32'h0001_0000)
      fail($sformatf("%s: BIST_STATUS reads %08h after the start, expected busy alone", where, value));
    apb_read(REGISTER_STATUS, value);
    if (!value[1])
      fail($sformatf("%s: STATUS.bist is 0 after the start", where));
    limit = 40000;
    wait_bist_idle(limit, value);
    if (value != 32'(mask))
      fail($sformatf("%s: BIST_STATUS reads %08h at the end, expected done %02h alone", where, value, mask));
    wait_hub_ready(2000);
    settle_clear($realtime);
    if (clear_pending)
      fail($sformatf("%s: self-test ended while a stream_primitive was still on the hub", where));
    if (mask[3:2] != 0 && longest_pool_low < MARCH_512_CYCLES)
      fail($sformatf("%s: pool_ready low for at most %0d cycles in a pool march", where, longest_pool_low));
    plan.copy_from(model);
    cycles(40);
    apb_read(REGISTER_STATUS, value);
    if (value[2:1] != 0)
      fail($sformatf("%s: STATUS reads %08h after the self-test", where, value));
  endtask

  // Resets
  task automatic core_reset(realtime length);
    @(negedge clk);
    #(1.3);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic apb_reset(realtime length);
    @(negedge pclk);
    #(2.1);
    presetn = 0;
    #(length);
    presetn = 1;
  endtask

  task automatic bring_up();
    rst_n = 0;
    presetn = 0;
    #(100.0);
    checks_on = 1;
    presetn = 1;
    #(7.3);
    rst_n = 1;
    wait_hub_ready(1000);
    cycles(8);
  endtask

  task automatic finish_run();
    wait_quiet();
    cycles(50);
    if (!quiet())
      fail($sformatf("the stream did not stay quiet: %0d fills due, %0d primitives queued, walks idle %0d",
                     expected.size(), hub_queue.size() + (hub_current != null), walker_idle()));
    if (!failed) begin
      $display("records %0d, walks %0d, nodes read %0d, cycles %0d", records_received, walks_done, nodes_read, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Workload: eight full-screen fills between a window clip's push and its pop
  task automatic run_workload();
    int cycles_taken;
    int figure;
    bin_ready_percent = 100;
    hub_gap_percent = 0;
    for (int group = 0; group < 3; group++) begin
      send(window_clip());
      for (int f = 0; f < 8; f++) begin
        stream_primitive p;
        p = make(OP_FILL);
        add_polygon(p, stimulus_random.range(3, 6), 512.0 + real'(stimulus_random.range(-100, 100)),
                    300.0 + real'(stimulus_random.range(-60, 60)), real'(stimulus_random.range(520, 700)),
                    real'(stimulus_random.range(330, 450)));
        send(p);
      end
      send_op(OP_POP);
    end

    // The last pop sends no record, so a closing fill keeps its sweep inside the measured window
    begin
      stream_primitive p;
      p = make(OP_FILL);
      add_polygon(p, 4, 512.0, 300.0, 600.0, 400.0);
      send(p);
    end
    wait_quiet();
    cycles_taken = last_record_cycle - first_header_cycle + 1;
    figure = (tiles_swept * 1000 + cycles_taken / 2) / cycles_taken;
    $display("tiles swept %0d from cycle %0d to %0d", tiles_swept, first_header_cycle, last_record_cycle);
    $display("FIGURE tiles_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", cycles_taken);
    if (figure < 3600)
      fail($sformatf("workload sweeps %0d tiles per 1000 cycles, below 3600", figure));
    check_error("workload");
  endtask

  // Random mixed traffic
  task automatic random_traffic(int count, bit with_frames);
    for (int i = 0; i < count; i++) begin
      int pick;
      stream_primitive p;
      if (i % 25 == 0) begin
        int choice;
        choice = stimulus_random.range(0, 3);
        bin_ready_percent = (choice == 0) ? 100 : (choice == 1) ? 60 : (choice == 2) ? 30 : 10;
        hub_gap_percent = stimulus_random.chance(50) ? 0 : stimulus_random.range(5, 60);
        pool_noise_percent = stimulus_random.chance(30) ? 20 : 0;
      end
      pick = stimulus_random.range(0, 99);
      if (pick < 55) begin
        p = random_primitive(OP_FILL);
      end else if (pick < 72) begin
        p = random_clip();
        if (plan.nodes[0] + plan.nodes_needed(p, 0) > 400 || plan.nodes[1] + plan.nodes_needed(p, 1) > 400) begin
          wait_quiet();
          send(random_primitive(OP_FRAME));
        end
      end else if (pick < 88) begin
        p = random_primitive(OP_POP);
      end else if (pick < 92 && with_frames) begin
        wait_quiet();
        p = random_primitive(OP_FRAME);
      end else if (pick < 95) begin
        p = malformed_primitive();
      end else begin
        p = random_primitive(OP_FILL);
      end
      send(p);
      if (stimulus_random.chance(4))
        wait_quiet();
      while (hub_queue.size() > 6)
        @(negedge clk);
    end
  endtask

  task automatic run_random();
    send_op(OP_POP);
    check_error("pop at depth 0");
    for (int round = 0; round < 7; round++) begin
      bit [4:0] mask;
      random_traffic(60, 1);
      check_error($sformatf("random round %0d", round));
      mask = 5'(stimulus_random.word());
      clear_error(mask, $sformatf("random round %0d", round));
    end
    repeat (5)
      send_op(OP_PUSH);
    check_error("push at depth 4");
    clear_error(5'h1f, "last clear");
  endtask

  // R4: the panel's last row ends at y = 599
  task automatic panel_cases();
    send(panel_fill(OP_FILL));
    wait_quiet();
    if (current_fill.count != TILES)
      fail("full-panel fill: the model expects fewer than 608 records");
    for (int t = 0; t < TILES; t++)
      if (current_fill.partial[t])
        fail("full-panel fill: the model expects a partial tile");
    send(panel_fill(OP_PUSH));
    send(panel_fill(OP_FILL));
    wait_quiet();
    for (int t = 0; t < TILES; t++)
      if (current_fill.partial[t] || current_fill.linked[t] != 0 || current_fill.depth != 1)
        fail("full-panel clip: the model expects a partial or linked tile");
    send_op(OP_POP);
    check_error("full panel");
  endtask

  // R5: a push with a row of partial tiles in every lane stays within 304 cycles
  task automatic strip_push();
    stream_primitive p;
    stream_primitive probe;
    int alone;
    int after_push;
    fence();
    probe = make(OP_FILL, 28, 28, 2, 2);
    send(probe);
    wait_quiet();
    alone = record_cycle[int'(probe.id)] - header_cycle[int'(probe.id)];
    p = make(OP_PUSH);
    p.add_edge(0, 1, -40);
    p.add_edge(0, -1, 80);
    probe = make(OP_FILL, 28, 28, 2, 2);
    send(p);
    send(probe);
    wait_quiet();
    after_push = record_cycle[int'(probe.id)] - header_cycle[int'(p.id)];
    $display("strip push: one-tile fill alone %0d cycles, after the push %0d cycles", alone, after_push);
    if (after_push > 304 + alone + p.beats() + 8)
      fail($sformatf("strip push took %0d cycles to the next record, bound %0d", after_push, 304 + alone + p.beats() + 8));
    send_op(OP_POP);
  endtask

  // R2: fills that load lane 0 twice as much as the others, with bin_ready throttled
  task automatic unbalanced_fills();
    bin_ready_percent = 25;
    for (int i = 0; i < 6; i++) begin
      send(make(OP_FILL, 0, 4, 0, 18));
      send(make(OP_FILL));
    end
    wait_quiet();
    bin_ready_percent = 100;
  endtask

  // R3 and the held grants: a push ends the frame with grants held, then FRAME at once
  task automatic grants_across_frame();
    stream_primitive p;
    wait_quiet();
    send_op(OP_FRAME);
    send(window_clip(100, 900, 100, 590));
    send_op(OP_FRAME);
    send(window_clip(100, 900, 100, 590));
    send_op(OP_POP);
    send(window_clip(40, 1000, 20, 560));
    p = make(OP_PUSH);
    add_polygon(p, 8, 512.0, 300.0, 450.0, 260.0);
    send(p);
    p = make(OP_PUSH);
    add_polygon(p, 6, 500.0, 310.0, 380.0, 250.0);
    send(p);
    send(make(OP_FILL));
    p = make(OP_FILL);
    add_polygon(p, 5, 512.0, 300.0, 600.0, 400.0);
    send(p);
    wait_quiet();
    if (plan.nodes[0] < 120 || plan.nodes[1] < 120)
      fail($sformatf("held-grant case links only %0d and %0d nodes", plan.nodes[0], plan.nodes[1]));
    send_op(OP_POP);
    send_op(OP_POP);
    send_op(OP_POP);
    check_error("held grants");
  endtask

  // Error flags, format errors and pool exhaustion
  task automatic error_cases();
    stream_primitive p;
    wait_quiet();
    send_op(OP_FRAME);
    send_op(OP_POP);
    check_error("pop at depth 0");
    repeat (5)
      send(panel_fill(OP_PUSH));
    send(make(OP_FILL));
    check_error("push at depth 4");
    clear_error(5'b00001, "clear push");
    repeat (4)
      send_op(OP_POP);

    send(malformed_primitive());
    p = make(OP_PUSH);
    for (int k = 0; k < 9; k++)
      p.add_edge(0, 0, 1);
    send(p);
    send(make(OP_FILL));
    check_error("format");
    clear_error(5'b10010, "clear pop and format");

    // pool 0 alone: columns 0 and 1 only are partial
    send_op(OP_FRAME);
    for (int i = 0; i < 14; i++) begin
      p = make(OP_PUSH);
      p.add_rectangle(10, 50, 0, 599);
      send(p);
      if (i < 13)
        send_op(OP_POP);
    end
    send(make(OP_FILL));
    check_error("pool 0 exhausted");
    if (!model.error_set[ERROR_POOL0] || model.error_set[ERROR_POOL1])
      fail("pool 0 case: the model expects other pool flags");
    clear_error(5'b00100, "clear pool 0");
    send_op(OP_POP);

    // both pools: a ring of partial tiles
    wait_quiet();
    send_op(OP_FRAME);
    for (int i = 0; i < 11; i++) begin
      p = make(OP_PUSH);
      p.add_rectangle(16, 1007, 16, 583);
      send(p);
      if (i < 10)
        send_op(OP_POP);
    end
    send(make(OP_FILL));
    check_error("both pools exhausted");
    clear_error(5'b01100, "clear pools");
    wait_quiet();
    send_op(OP_FRAME);
    send(window_clip());
    send(make(OP_FILL));
    send_op(OP_POP);
    check_error("after exhaustion");
  endtask

  // Register map
  task automatic register_map();
    bit [31:0] value;
    apb_read(REGISTER_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    for (int i = 0; i < 4; i++) begin
      bit [11:0] address;
      address = (i == 0) ? 12'h00C : (i == 1) ? 12'h018 : (i == 2) ? 12'h100 : 12'hFFC;
      apb_read(address, value, 1);
      if (value != 0)
        fail($sformatf("read of unmapped %03h returns %08h", address, value));
      apb_write(address, 32'hFFFF_FFFF, 1);
    end
    apb_write(REGISTER_ID, 32'h0, 1);
    apb_write(REGISTER_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(REGISTER_BIST_STATUS, 32'hFFFF_FFFF, 1);
    apb_read(REGISTER_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h after a refused write", value));
    apb_write(REGISTER_BIST_START, 32'h0000_0000);
    cycles(20);
    check_status(3'b001, "register map");
    check_bist_status(32'h0, "register map");
  endtask

  // Edge arithmetic: many fills and clips of every coefficient size, with the bottom row often cut
  task automatic run_classify();
    bin_ready_percent = 100;
    pool_noise_percent = 0;
    for (int i = 0; i < 800; i++) begin
      stream_primitive p;
      real centre_y;
      centre_y = stimulus_random.chance(40) ? real'(stimulus_random.range(540, 640)) : real'(stimulus_random.range(0, 599));
      if (i % 16 == 15) begin
        if (plan.depth >= 2 || plan.nodes[0] > 300 || plan.nodes[1] > 300) begin
          wait_quiet();
          send_op(OP_FRAME);
        end
        p = make(OP_PUSH);
        add_tangents(p, stimulus_random.range(3, 8), real'(stimulus_random.range(100, 900)), real'(stimulus_random.range(100, 500)),
                     real'(stimulus_random.range(300, 700)), real'(stimulus_random.range(200, 450)));
      end else begin
        int x_min;
        int y_min;
        x_min = stimulus_random.chance(60) ? 0 : stimulus_random.range(0, 31);
        y_min = stimulus_random.chance(60) ? 0 : stimulus_random.range(0, 18);
        p = make(OP_FILL, x_min, stimulus_random.range(x_min, 31), y_min, stimulus_random.range(y_min, 18));
        if (stimulus_random.chance(25))
          add_random_edges(p, stimulus_random.range(1, 8));
        else
          add_tangents(p, stimulus_random.chance(70) ? stimulus_random.range(5, 8) : stimulus_random.range(1, 4),
                       real'(stimulus_random.range(0, 1023)), centre_y, real'(stimulus_random.range(40, 900)),
                       real'(stimulus_random.range(40, 500)));
      end
      send(p);
      while (hub_queue.size() > 6)
        @(negedge clk);
    end
    check_error("classification");
  endtask

  // Read after write on one tile, with the write held for a node. While bin_ready is low, lane 1 stops on its
  // records and its FRAME sweep waits, so pool 0 grants lane 0 nothing after its own sweep. The push then leaves
  // tile (28,18) waiting for a node, and the fill of that tile must read the pushed word. Where lane 1 stops is
  // not specified, so several fill heights are tried.
  task automatic fill_behind_held_link();
    for (int rows = 11; rows <= 15; rows++) begin
      stream_primitive p;
      wait_quiet();
      bin_ready_percent = 0;
      send(make(OP_FILL, 1, 5, 0, rows));
      send_op(OP_FRAME);

      // x + y <= 1510 leaves (28,18) the only partial tile of lane 0
      p = make(OP_PUSH);
      p.add_edge(-1, -1, 1510);
      send(p);
      send(make(OP_FILL, 28, 28, 18, 18));
      cycles(600);
      bin_ready_percent = 100;
      wait_quiet();
      send_op(OP_POP);
    end
    check_error("fill behind a held link");
  endtask

  // Read after write across the two passes of an eight-edge fill. The box holds word 151 of each lane, the last
  // tile of the push's sweep, so the first pass reads it right after the push writes it and the second pass reads
  // it a few cycles after the first pass writes it back. A second-pass read that overtakes that write finds the
  // class the push left there (empty) and drops the tile.
  task automatic split_fill_behind_push();
    for (int round = 0; round < 4; round++) begin
      stream_primitive fill;
      send(panel_fill(OP_PUSH));
      fill = make(OP_FILL, 28, 31, 18, 18);
      fill.add_rectangle(896, 1023, 576, 599);
      fill.add_rectangle(896, 1023, 576, 599);
      send(fill);
      wait_quiet();
      if (current_fill.count != 4)
        fail($sformatf("split fill %04h: the model expects %0d records, not one for each lane", fill.id, current_fill.count));
      send_op(OP_POP);
    end
    check_error("split fill behind a push");
  endtask

  task automatic run_directed();
    fill_behind_held_link();
    split_fill_behind_push();
    register_map();
    panel_cases();
    strip_push();
    unbalanced_fills();
    grants_across_frame();
    error_cases();
  endtask

  // Timing: the cycle counts of the specification, on an idle binner and behind sweeps
  typedef struct {
    int id;
    int lane;
    int moved;
  } record_move;

  localparam int LONG_AGO = -100000;

  bit timing_on = 0;
  int timing_hub[$];
  int timing_marker[int];
  record_move timing_records[$];
  int timing_fill = -1;

  always @(posedge clk)
    if (timing_on && rst_n) begin
      if (hub_valid && hub_ready)
        timing_hub.push_back(cycle + 1);
      if (bin_valid && bin_ready) begin
        if (bin_data[31:30] == 2'd1) begin
          timing_fill = int'(bin_data[15:0]);
          timing_marker[timing_fill] = cycle + 1;
        end else begin
          for (int i = 0; i < 4; i++)
            if (bin_data[32 * i + 30 +: 2] == 2'd2)
              timing_records.push_back('{timing_fill, int'(bin_data[32 * i +: 2]), cycle + 1});
        end
      end
    end

  function automatic int load_cycles(int edges);
    if (edges == 0)
      return 6;
    return (edges <= 6) ? 10 + edges : 16;
  endfunction

  function automatic int lane_tiles(stream_primitive p, int lane);
    int columns;
    if (p.op != OP_FILL)
      return 152;
    if (p.y_min > p.last_row())
      return 0;
    columns = 0;
    for (int tx = p.x_min; tx <= p.x_max; tx++)
      if (tx % 4 == lane)
        columns++;
    return columns * (p.last_row() - p.y_min + 1);
  endfunction

  function automatic int later(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Sends the primitives to an idle binner and checks the hub beats and every marker and record of their fills
  // against the sweep rules. Every box tile of a fill must give a record. With exact = 0 the records of the last
  // primitive, a fill, may come up to extra cycles late.
  task automatic timing_case(stream_primitive list[$], string name, bit exact = 1, int extra = 0);
    int start[4];
    int length[4];
    int ready;
    int beat_index;
    int previous_end;
    fence();
    timing_hub.delete();
    timing_marker.delete();
    timing_records.delete();
    timing_on = 1;
    foreach (list[k])
      send(list[k]);
    wait_quiet();
    cycles(40);
    timing_on = 0;

    for (int l = 0; l < 4; l++) begin
      start[l] = LONG_AGO;
      length[l] = 0;
    end
    ready = LONG_AGO;
    beat_index = 0;
    previous_end = LONG_AGO;
    foreach (list[k]) begin
      stream_primitive p;
      int first_beat;
      int last_beat;
      int loaded;
      int load;
      int latest;
      int sweep_start[4];
      int tiles[4];
      p = list[k];
      if (beat_index + p.beats() > timing_hub.size()) begin
        fail($sformatf("timing %s: %0d hub beats moved, %0d sent", name, timing_hub.size(), beat_index + p.beats()));
        return;
      end
      first_beat = timing_hub[beat_index];
      last_beat = timing_hub[beat_index + p.beats() - 1];
      beat_index += p.beats();
      if (last_beat - first_beat != p.beats() - 1)
        fail($sformatf("timing %s: primitive %04h took %0d cycles for %0d beats on an idle stream", name, p.id,
                       last_beat - first_beat + 1, p.beats()));

      // Loaded once every lane has started the primitive before, then swept after the lane's previous sweep
      loaded = later(last_beat, ready);
      load = load_cycles(p.edges);
      latest = LONG_AGO;
      for (int l = 0; l < 4; l++) begin
        int s;
        tiles[l] = lane_tiles(p, l);
        s = later(loaded + load, start[l] + length[l]);
        length[l] = (tiles[l] == 0) ? 1 : tiles[l];
        if (p.edges > 6 && (p.op == OP_PUSH || (p.op == OP_FILL && tiles[l] > 0)))
          s = later(s + p.edges - 2, s + length[l]);
        sweep_start[l] = s;
        start[l] = s;
        latest = later(latest, s);
      end
      ready = latest;

      // Marker and records
      if (p.op == OP_FILL) begin
        int marker_edge;
        int ended;
        bit last_fill;
        last_fill = k == list.size() - 1;
        marker_edge = later(loaded + 6, previous_end + 2);
        if (!timing_marker.exists(int'(p.id)))
          fail($sformatf("timing %s: no marker of fill %04h", name, p.id));
        else if (timing_marker[int'(p.id)] != marker_edge + 1)
          fail($sformatf("timing %s: marker of fill %04h offered at edge %0d after its last beat, expected %0d", name, p.id,
                         timing_marker[int'(p.id)] - 1 - last_beat, marker_edge - last_beat));
        ended = LONG_AGO;
        for (int l = 0; l < 4; l++) begin
          int seen[$];
          int due;
          foreach (timing_records[i])
            if (timing_records[i].id == int'(p.id) && timing_records[i].lane == l)
              seen.push_back(timing_records[i].moved);
          seen.sort();
          if (seen.size() != tiles[l]) begin
            fail($sformatf("timing %s: fill %04h has %0d records of lane %0d, the case needs all %0d box tiles", name, p.id,
                           seen.size(), l, tiles[l]));
            return;
          end
          due = marker_edge;
          foreach (seen[j]) begin
            int slack;
            slack = (exact || !last_fill) ? 0 : extra;
            due = later(sweep_start[l] + j + 9, due + 1);
            if (seen[j] < due + 1 || seen[j] > due + 1 + slack)
              fail($sformatf("timing %s: record %0d of lane %0d of fill %04h offered at edge %0d after its last beat, expected %0d to %0d",
                             name, j, l, p.id, seen[j] - 1 - last_beat, due - last_beat, due + slack - last_beat));
            due = seen[j] - 1;
          end
          ended = later(ended, (tiles[l] > 0) ? due : sweep_start[l] + 8);
        end
        previous_end = ended;
      end
    end
    if (!failed)
      $display("timing %s: %0d primitives as specified", name, list.size());
  endtask

  function automatic stream_primitive constant_fill(int edges, int x_min, int x_max, int y_min, int y_max);
    stream_primitive p;
    p = make(OP_FILL, x_min, x_max, y_min, y_max);
    for (int k = 0; k < edges; k++)
      p.add_edge(0, 0, k);
    return p;
  endfunction

  function automatic stream_primitive constant_op(bit [1:0] op, int edges);
    stream_primitive p;
    p = make(op);
    for (int k = 0; k < edges; k++)
      p.add_edge(0, 0, 1);
    return p;
  endfunction

  // A FILL on an idle binner with one and two sweeps: one tile, one column, a block and the panel
  task automatic idle_fills();
    int counts[6] = '{0, 1, 4, 6, 7, 8};
    foreach (counts[i]) begin
      stream_primitive list[$];
      list = '{constant_fill(counts[i], 5, 5, 3, 3)};
      timing_case(list, $sformatf("one tile, %0d edges", counts[i]));
      list = '{constant_fill(counts[i], 8, 8, 0, 31)};
      timing_case(list, $sformatf("one column, %0d edges", counts[i]));
      list = '{constant_fill(counts[i], 2, 13, 2, 6)};
      timing_case(list, $sformatf("block, %0d edges", counts[i]));
    end
    for (int e = 0; e <= 8; e += 8) begin
      stream_primitive list[$];
      list = '{constant_fill(e, 0, 31, 0, 18)};
      timing_case(list, $sformatf("panel, %0d edges", e));
    end
  endtask

  // One tile in every lane right behind a whole sweep
  function automatic stream_primitive row_probe();
    return make(OP_FILL, 0, 3, 0, 0);
  endfunction

  task automatic sweeps_ahead();
    stream_primitive p;
    stream_primitive list[$];

    list = '{constant_op(OP_FRAME, 0), row_probe()};
    timing_case(list, "FRAME");
    list = '{constant_op(OP_FRAME, 8), row_probe()};
    timing_case(list, "FRAME with 8 edges");

    list = '{constant_op(OP_PUSH, 4), row_probe()};
    timing_case(list, "PUSH of full tiles");
    list = '{constant_op(OP_POP, 0), row_probe()};
    timing_case(list, "POP");
    list = '{constant_op(OP_PUSH, 7), constant_op(OP_POP, 5), row_probe()};
    timing_case(list, "PUSH of two sweeps and POP");
    send(constant_op(OP_PUSH, 0));
    list = '{constant_op(OP_PUSH, 8), row_probe(), constant_op(OP_POP, 0), constant_op(OP_POP, 0), row_probe()};
    timing_case(list, "PUSH of two sweeps, FILL, POP and POP");

    // Lane 0 alone links, two tiles in each of rows 0 to 14
    p = make(OP_PUSH);
    p.add_edge(1, 0, -16);
    p.add_edge(-1, 0, 144);
    p.add_edge(0, -1, 479);
    list = '{p, row_probe(), constant_op(OP_POP, 0)};
    timing_case(list, "PUSH linking in one lane of each pair");
  endtask

  // Short fills back to back, so that loading and the marker set the pace
  task automatic short_fills();
    stream_primitive list[$];
    list = '{constant_fill(0, 0, 0, 0, 0), constant_fill(0, 1, 1, 4, 4), constant_fill(2, 4, 4, 9, 9),
             constant_fill(0, 2, 5, 0, 0), constant_fill(7, 3, 3, 2, 2), constant_fill(0, 6, 6, 6, 6),
             constant_fill(8, 12, 12, 10, 12), constant_fill(1, 0, 31, 18, 18), constant_fill(0, 9, 9, 9, 9)};
    timing_case(list, "short fills");
  endtask

  // Bounds: a read of a tile that the sweep before wrote in its last cycles, and a PUSH whose pairs link together
  task automatic bounded_sweeps();
    stream_primitive p;
    stream_primitive list[$];
    send(constant_op(OP_PUSH, 0));
    list = '{constant_op(OP_POP, 0), make(OP_FILL, 28, 31, 18, 18)};
    timing_case(list, "POP and a FILL of its last tiles", 0, 4);

    p = make(OP_PUSH);
    p.add_edge(1, 0, -16);
    p.add_edge(-1, 0, 40);
    p.add_edge(0, -1, 543);
    list = '{p, make(OP_FILL, 0, 1, 0, 0)};
    timing_case(list, "PUSH linking in both lanes of pair 0", 0, 152);
    send(constant_op(OP_POP, 0));
    send(constant_op(OP_POP, 0));
  endtask

  // With the store full of nine-beat POPs, one POP moves for every sweep
  task automatic full_store();
    int headers[$];
    fence();
    timing_hub.delete();
    timing_on = 1;
    for (int i = 0; i < 72; i++)
      send(constant_op(OP_POP, 8));
    wait_quiet();
    timing_on = 0;
    for (int i = 0; i < timing_hub.size(); i += 9)
      headers.push_back(timing_hub[i]);
    for (int i = headers.size() - 6; i < headers.size(); i++)
      if (headers[i] - headers[i - 1] != 152)
        fail($sformatf("full store: POP %0d moved %0d cycles after the one before, expected 152", i, headers[i] - headers[i - 1]));
    $display("timing full store: POPs %0d to %0d moved 152 cycles apart", headers.size() - 6, headers.size() - 1);
    check_error("full store");
    clear_error(5'h1f, "full store");
  endtask

  // Read after write across the two passes of a one-tile fill, where the first pass waits behind fill tiles that
  // the full record FIFO of lane 0 holds and the second pass reaches the interlock right behind it. The second
  // pass must read the class that the first pass wrote, not the empty class that the PUSH left. Where the FIFO
  // stops is not specified, so the fill ahead ends at every tile count around the threshold.
  task automatic split_fill_behind_full_fifo();
    for (int tiles = 16; tiles <= 32; tiles++) begin
      stream_primitive p;
      send_op(OP_POP);
      send(panel_fill(OP_PUSH));
      fence();
      bin_ready_percent = 0;
      send(make(OP_FILL, 0, 31, 0, tiles / 8 - 1));
      if (tiles % 8 != 0)
        send(make(OP_FILL, 0, 4 * (tiles % 8 - 1), 12, 12));
      p = make(OP_FILL, 0, 0, 9, 9);
      p.add_rectangle(0, 31, 288, 319);
      p.add_rectangle(0, 31, 288, 319);
      send(p);
      send(make(OP_FILL, 1, 0, 0, 18));
      cycles(200);
      bin_ready_percent = 100;
      wait_quiet();
    end
  endtask

  task automatic run_timing();
    bin_ready_percent = 100;
    hub_gap_percent = 0;
    pool_noise_percent = 0;
    idle_fills();
    sweeps_ahead();
    short_fills();
    bounded_sweeps();
    full_store();
    send(panel_fill(OP_PUSH));
    split_fill_behind_full_fifo();
    send_op(OP_POP);
    check_error("timing");
  endtask

  // Self-test while the hub streams, in the middle of a primitive, and on every memory
  task automatic stream_fills(int count);
    for (int i = 0; i < count; i++) begin
      stream_primitive p;
      p = make(OP_FILL);
      add_random_edges(p, stimulus_random.range(0, 6));
      send(p);
    end
  endtask

  task automatic clip_and_walk();
    send(window_clip());
    send(make(OP_FILL));
    send_op(OP_POP);
    wait_quiet();
  endtask

  task automatic run_selftest();
    bit [31:0] value;
    pool_noise_percent = 30;
    bin_ready_percent = 60;

    // R7: start while fills stream at depth 1
    send(panel_fill(OP_PUSH));
    stream_fills(60);
    cycles(200);
    self_test(8'h01, "store0 while streaming");
    wait_quiet();
    if (model.depth != 0)
      fail("the model kept its depth across the self-test");
    clip_and_walk();

    // Start after each beat of a six-edge fill
    for (int k = 0; k < 6; k++) begin
      stream_primitive p;
      bit [7:0] mask;
      mask = 8'(1 << (k + 1)) | 8'h03;
      send(panel_fill(OP_PUSH));
      p = make(OP_FILL);
      add_polygon(p, 6, 512.0, 300.0, 600.0, 400.0);
      p.pause_after = k;
      send(p);
      stream_fills(3);
      wait (hub_hold);
      cycles(4);
      fork
        self_test(mask, $sformatf("start after beat %0d", k));
        begin
          cycles(stimulus_random.range(0, 40));
          hub_hold = 0;
        end
      join
      wait_quiet();
      clip_and_walk();
    end

    // each memory alone
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      send(panel_fill(OP_PUSH));
      stream_fills(2);
      self_test(8'(1 << bit_index), $sformatf("memory %0d alone", bit_index));
      clip_and_walk();
    end

    // A refused start changes nothing
    send(panel_fill(OP_PUSH));
    apb_write(REGISTER_BIST_START, 32'h0000_00FF);
    apb_write(REGISTER_BIST_START, 32'h0000_0010, 1);
    wait_bist_idle(12000, value);
    if (value != 32'h0000_00FF)
      fail($sformatf("all eight: BIST_STATUS reads %08h", value));
    wait_hub_ready(2000);
    settle_clear($realtime);
    plan.copy_from(model);
    send(make(OP_FILL));
    clip_and_walk();
    check_error("self-test");
  endtask

  function automatic string memory_name(int number);
    string names[8] = '{"store0", "store1", "pool0", "pool1", "bank0", "bank1", "bank2", "bank3"};
    return names[number];
  endfunction

  // Fault rounds from +port and one plusarg per fault class: +stuck0=store0,pool1,bank2 puts a stuck-at-0 fault on
  // store0 in the first round, on pool1 in the second and on bank2 in the third. The SRAM models read the same
  // plusargs. rounds holds eight entries per round, the fault class of each memory or "".
  function automatic bit plan_fault_rounds(ref string rounds[$], output string error);
    string class_names[7] = '{"stuck0", "stuck1", "transition", "coupling", "alias", "lost", "lost_held"};
    int port;
    error = "";
    rounds.delete();
    port = 0;
    void'($value$plusargs("port=%d", port));
    if (port != 0 && port != 1) begin
      error = $sformatf("+port=%0d names no port", port);
      return 0;
    end
    foreach (class_names[c]) begin
      string text;
      string items[$];
      int first;
      if (!$value$plusargs({class_names[c], "=%s"}, text))
        continue;
      if (port == 1 && class_names[c] == "coupling") begin
        error = "port 1 only reads, so it has no coupling fault";
        return 0;
      end
      if (port == 0 && class_names[c] == "lost_held") begin
        error = "lost_held is a fault of port 1's read outputs";
        return 0;
      end
      first = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          if (i > first)
            items.push_back(text.substr(first, i - 1));
          first = i + 1;
        end
      foreach (items[round]) begin
        int number;
        number = -1;
        for (int m = 0; m < 8; m++)
          if (memory_name(m) == items[round])
            number = m;
        if (number < 0) begin
          error = $sformatf("+%s names no memory %s", class_names[c], items[round]);
          return 0;
        end
        while (rounds.size() < (round + 1) * 8)
          rounds.push_back("");
        if (rounds[round * 8 + number] != "") begin
          error = $sformatf("%s carries two faults in round %0d", items[round], round + 1);
          return 0;
        end
        rounds[round * 8 + number] = class_names[c];
      end
    end
    if (rounds.size() == 0)
      error = "no fault class given";
    return rounds.size() != 0;
  endfunction

  // Self-test of one memory in a fault round. A fault that the test misses is counted, and the rounds go on.
  // lost_held must pass. Its outputs keep the last word read, which every March C- read expects except at word 0
  // and N - 1.
  task automatic fault_self_test(int number, string fault_class, int round, ref int missed);
    bit [31:0] value;
    bit [31:0] expect_value;
    bit        blind_spot;
    string where;
    where = $sformatf("round %0d, %s", round + 1, memory_name(number));
    if (fault_class != "")
      where = {where, " with ", fault_class};
    blind_spot = fault_class == "lost_held";
    expect_value = 32'(1 << number);
    if (fault_class != "" && !blind_spot)
      expect_value |= 32'(1 << (number + 8));
    apb_write(REGISTER_BIST_START, 32'(1 << number));
    apb_read(REGISTER_BIST_STATUS, value);
    if (value != 32'h0001_0000)
      fail($sformatf("%s: BIST_STATUS reads %08h after the start, expected busy alone", where, value));
    wait_bist_idle(8000, value);
    if (blind_spot && value == expect_value) begin
      $display("passed %s, a known blind spot of March C-: a read that returns the word read before", where);
    end else if (blind_spot) begin
      fail($sformatf("%s: BIST_STATUS reads %08h after the test, expected a pass (%08h)", where, value, expect_value));
    end else if (fault_class != "" && value == 32'(1 << number)) begin
      $display("missed %s", where);
      missed++;
    end else if (value != expect_value) begin
      fail($sformatf("%s: BIST_STATUS reads %08h after the test, expected %08h", where, value, expect_value));
    end else if (fault_class != "") begin
      $display("found %s", where);
    end
    wait_hub_ready(2000);
    settle_clear($realtime);
    plan.copy_from(model);
  endtask

  // Every memory in turn in each round, then all eight without a fault and operation
  task automatic run_selftest_fault();
    string rounds[$];
    string error;
    int faults;
    int missed;
    int blind_spots;
    if (!plan_fault_rounds(rounds, error)) begin
      fail(error);
      return;
    end
    faults = 0;
    missed = 0;
    blind_spots = 0;
    for (int round = 0; round < rounds.size() / 8; round++)
      for (int number = 0; number < 8; number++) begin
        if (rounds[round * 8 + number] == "lost_held")
          blind_spots++;
        else if (rounds[round * 8 + number] != "")
          faults++;
        fault_self_test(number, rounds[round * 8 + number], round, missed);
      end
    $display("faults %0d in %0d rounds, %0d found, blind spots passed %0d", faults, rounds.size() / 8, faults - missed,
             blind_spots);

    self_test(8'hFF, "all eight without a fault");
    send(panel_fill(OP_PUSH));
    stream_fills(20);
    clip_and_walk();
    check_error("fault self-test");
    if (missed != 0)
      fail($sformatf("%0d of %0d faults not found", missed, faults));
  endtask

  // Resets in traffic, in a self-test and in the first cycle after
  task automatic first_cycle_probe();
    send(make(OP_FILL));
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit error;
    bit done;
    int waits;

    // rst_n alone in traffic, then every port in the first cycle
    for (int round = 0; round < 6; round++) begin
      pool_noise_percent = 40;
      bin_ready_percent = stimulus_random.chance(50) ? 60 : 25;
      hub_gap_percent = stimulus_random.chance(50) ? 0 : 20;
      send(panel_fill(OP_PUSH));
      send(window_clip());
      for (int i = 0; i < 24; i++)
        send(stimulus_random.chance(70) ? random_primitive(OP_FILL) : random_clip());
      cycles(stimulus_random.range(5, 600));
      fork
        core_reset(real'(stimulus_random.range(24, 200)) + 0.4);
        begin
          wait (!rst_n);
          #(1.0);
          first_cycle_probe();
          pool_noise_percent = 100;
          bin_ready_percent = 100;
        end
      join
      apb_access(1, REGISTER_ERROR, 32'h1F, WRITE_WAIT_LIMIT, 1, value, error, done, waits);
      if (!done)
        fail("ERROR write after rst_n did not complete");
      pool_noise_percent = 30;
      hub_gap_percent = 0;
      wait_quiet();
      check_error("after rst_n");
      check_status(3'b001, "after rst_n");
    end
    random_traffic(20, 0);

    // presetn alone in traffic: the core goes on
    send(window_clip());
    random_traffic(20, 0);
    fork
      begin
        for (int i = 0; i < 40 && presetn; i++) begin
          apb_access(0, REGISTER_STATUS, '0, 0, 0, value, error, done, waits);
          if (done && value[2:1] != 0)
            fail($sformatf("STATUS reads %08h in traffic", value));
        end
      end
      begin
        repeat (stimulus_random.range(4, 30)) @(negedge pclk);
        apb_reset(real'(stimulus_random.range(40, 200)) + 0.3);
        apb_access(0, REGISTER_ID, '0, 40, 1, value, error, done, waits);
        if (!done || error || value != ID_VALUE)
          fail($sformatf("ID read in the first cycle after presetn: %08h, pslverr %0d", value, error));
      end
    join
    check_bist_status(32'h0, "after presetn");
    random_traffic(20, 0);
    check_error("after presetn");

    // presetn during a self-test
    send(panel_fill(OP_PUSH));
    wait_quiet();
    apb_write(REGISTER_BIST_START, 32'h0000_0014);
    cycles(1500);
    if (pool_ready)
      fail("pool_ready high during a pool march");
    apb_reset(60.3);
    apb_access(0, REGISTER_BIST_STATUS, '0, 40, 1, value, error, done, waits);
    if (!done || value != 0)
      fail($sformatf("BIST_STATUS reads %08h in the first access after presetn", value));
    wait_hub_ready(2000);
    settle_clear($realtime);
    plan.copy_from(model);
    check_bist_status(32'h0, "presetn in a self-test");
    send(make(OP_FILL));
    clip_and_walk();
    self_test(8'h20, "after presetn");

    // presetn while the self-test waits for records held by bin_ready, then a start at once
    wait_quiet();
    bin_ready_percent = 0;
    send(panel_fill(OP_PUSH));
    stream_fills(3);
    cycles(400);
    apb_write(REGISTER_BIST_START, 32'h0000_0001);
    cycles(100);
    if (hub_ready)
      fail("hub_ready high while a self-test drains the stream");
    apb_reset(60.3);
    apb_access(0, REGISTER_BIST_STATUS, '0, 40, 1, value, error, done, waits);
    if (!done || value != 0)
      fail($sformatf("BIST_STATUS reads %08h in the first access after presetn in a drain", value));
    begin
      bit [31:0] status;
      apb_read(REGISTER_STATUS, status);
      apb_access(1, REGISTER_BIST_START, 32'h0000_0001, WRITE_WAIT_LIMIT, 0, value, error, done, waits);
      if (!done)
        fail("BIST_START after presetn in a drain did not complete");
      if (error) begin
        // Refused while the earlier test still ends, which STATUS.bist must show, and nothing may change
        if (!status[1])
          fail($sformatf("BIST_START refused after presetn while STATUS reads %08h", status));
        cycles(50);
        check_bist_status(32'h0, "refused start after presetn");
      end
      bin_ready_percent = 100;
      if (!error) begin
        wait_bist_idle(40000, value);
        if (value != 32'h0000_0001)
          fail($sformatf("BIST_STATUS reads %08h after a start taken after presetn", value));
      end
    end
    wait_hub_ready(4000);
    settle_clear($realtime);
    plan.copy_from(model);
    check_bist_status(error ? 32'h0 : 32'h1, "presetn in a drain");
    send(make(OP_FILL));
    clip_and_walk();

    // presetn at each cycle from the start's completion into the march
    for (int offset = 0; offset < 32; offset++) begin
      send(panel_fill(OP_PUSH));
      send(make(OP_FILL));
      wait_quiet();
      cycles(20);
      apb_write(REGISTER_BIST_START, 32'h0000_0001);
      cycles(offset);
      apb_reset(40.3);
      apb_access(0, REGISTER_BIST_STATUS, '0, 40, 1, value, error, done, waits);
      if (!done || value != 0)
        fail($sformatf("BIST_STATUS reads %08h after presetn %0d cycles into a self-test", value, offset));
      wait_hub_ready(4000);
      settle_clear($realtime);
      plan.copy_from(model);
      send(make(OP_FILL));
      wait_quiet();
    end
    check_bist_status(32'h0, "presetn early in a self-test");
    check_status(3'b001, "presetn early in a self-test");

    // rst_n during a self-test
    send(panel_fill(OP_PUSH));
    wait_quiet();
    apb_write(REGISTER_BIST_START, 32'h0000_0009);
    cycles(1200);
    core_reset(100.3);
    wait_bist_idle(400, value);
    if (value != 32'h0002_0000)
      fail($sformatf("BIST_STATUS reads %08h after rst_n in a self-test, expected aborted alone", value));
    wait_hub_ready(2000);
    send(make(OP_FILL));
    clip_and_walk();

    // BIST_START and ERROR writes while rst_n is low
    fork
      core_reset(600.3);
      begin
        #(150.0);
        check_status(3'b100, "in rst_n");
        apb_write(REGISTER_BIST_START, 32'h0000_0001, 1);
        apb_write(REGISTER_ERROR, 32'h0000_001F);
      end
    join
    wait_hub_ready(2000);
    apb_read(REGISTER_BIST_STATUS, value);
    if (value[16:0] != 0)
      fail($sformatf("BIST_STATUS reads %08h after a start refused in rst_n", value));
    send(make(OP_FILL));
    clip_and_walk();
    check_error("rst_n with writes");
  endtask

  // Resets of minimum length, alone and together, at each cycle of a transfer to the core
  task automatic run_reset_offsets();
    bit [31:0] value;
    for (int kind = 0; kind < 3; kind++)
      for (int transfer = 0; transfer < 2; transfer++)
        for (int offset = 0; offset < 12; offset++) begin
          bit core;
          bit apb;
          bit [31:0] data;
          bit [11:0] address;
          bit write_done;
          bit write_error;
          int waits;
          core = kind != 1;
          apb = kind != 0;

          // random start state
          pool_noise_percent = 20;
          bin_ready_percent = stimulus_random.chance(50) ? 100 : 50;
          if (stimulus_random.chance(50))
            send(window_clip(stimulus_random.range(0, 300), stimulus_random.range(600, 1023), stimulus_random.range(0, 200),
                             stimulus_random.range(300, 599)));
          random_traffic(3, 0);
          if (stimulus_random.chance(50))
            send_op(OP_POP);
          wait_quiet();

          // a core reset may also meet records and primitives in flight
          if (core && stimulus_random.chance(60))
            for (int i = 0; i < 6; i++)
              send(random_primitive(OP_FILL));

          address = transfer ? REGISTER_ERROR : REGISTER_BIST_START;
          data = transfer ? 32'h1F : 32'(8'h10 << (offset % 4));
          longest_hub_low = 0;
          hub_low_run = 0;
          write_done = 0;
          write_error = 0;
          fork
            begin
              bit [31:0] unused;
              apb_access(1, address, data, WRITE_WAIT_LIMIT, 0, unused, write_error, write_done, waits);
            end
            begin
              wait (psel);
              #(real'(offset) * 12.0 + 0.7);
              pool_noise_percent = 100;
              bin_ready_percent = 100;
              fork
                if (core) begin
                  rst_n = 0;
                  #(1.0);
                  first_cycle_probe();
                  #(23.0);
                  rst_n = 1;
                end
                if (apb) begin
                  presetn = 0;
                  #(40.0);
                  presetn = 1;
                end
              join
            end
          join
          if (apb) begin
            apb_access(0, REGISTER_ID, '0, 40, 1, value, write_error, write_done, waits);
            if (!write_done || write_error || value != ID_VALUE)
              fail($sformatf("ID read in the first cycle after presetn: %08h", value));
          end
          pool_noise_percent = 0;
          cycles(400);
          wait_hub_ready(8000);
          wait_bist_idle(8000, value);
          if (value[15:8] != 0 || (apb && !core && value != 0) || (apb && core && value != 0 && value != 32'h0002_0000))
            fail($sformatf("BIST_STATUS reads %08h after the reset (kind %0d offset %0d)", value, kind, offset));
          wait_hub_ready(2000);

          // A self-test that did start ended the frame, seen as a long hub_ready gap
          if (!core && !transfer) begin
            if (longest_hub_low > 100)
              model.clear();
            clear_pending = 0;
          end else if (clear_pending) begin
            settle_clear($realtime);
          end
          if (!core && transfer)
            model.error_unknown |= model.error_set & data[4:0];
          plan.copy_from(model);
          send(make(OP_FILL));
          wait_quiet();
          check_error($sformatf("reset kind %0d transfer %0d offset %0d", kind, transfer, offset));
        end
  endtask

  // rst_n at each phase around the end of a self-test, and around a BIST_START that the
  // core refuses while STATUS.bist is 1
  task automatic run_bist_resets();
    bit [31:0] value;
    bit error;
    bit done;
    int waits;
    int ended_done;
    int ended_aborted;
    ended_done = 0;
    ended_aborted = 0;

    // From 8 cycles before the 2,750th clk edge after the write completes, when hub_ready
    // rises, to 13 cycles after it, in 4 ns steps
    for (int step = 0; step < 66; step++) begin
      wait_quiet();
      cycles(stimulus_random.range(0, 4));
      apb_write(REGISTER_BIST_START, 32'h0000_0040);
      repeat (2750 - 8) @(posedge clk);
      #(real'(step) * 4.0 + 0.9);
      rst_n = 0;
      #(24.0);
      rst_n = 1;
      wait_bist_idle(1000, value);
      if (value == 32'h0000_0040)
        ended_done++;
      else if (value == 32'h0002_0000)
        ended_aborted++;
      else
        fail($sformatf("BIST_STATUS reads %08h after rst_n at step %0d of a self-test's end, expected done or aborted",
                       value, step));
      wait_hub_ready(2000);
      if (step % 11 == 10) begin
        send(make(OP_FILL));
        clip_and_walk();
      end
    end
    if (ended_done == 0 || ended_aborted == 0)
      fail($sformatf("rst_n over a self-test's end gave %0d done and %0d aborted, expected both", ended_done,
                     ended_aborted));
    $display("self-test end: %0d done, %0d aborted", ended_done, ended_aborted);

    // presetn stops a bank0 test, and a bank1 start is refused while the core ends it. rst_n
    // falls from the write's setup phase to beyond its completion, in 4 ns steps.
    for (int step = 0; step < 60; step++) begin
      bit [31:0] status;
      wait_quiet();
      cycles(stimulus_random.range(0, 4));
      apb_write(REGISTER_BIST_START, 32'h0000_0010);
      cycles(300);
      apb_reset(40.3);
      apb_access(0, REGISTER_STATUS, '0, 8, 0, status, error, done, waits);
      if (!done || error || !status[1])
        fail($sformatf("STATUS reads %08h after presetn in a self-test, expected bist", status));
      fork
        apb_access(1, REGISTER_BIST_START, 32'h0000_0020, WRITE_WAIT_LIMIT, 0, value, error, done, waits);
        begin
          wait (psel);
          #(real'(step) * 4.0 + 0.9);
          rst_n = 0;
          #(24.0);
          rst_n = 1;
        end
      join
      if (!done || !error)
        fail($sformatf("BIST_START while STATUS.bist is 1, rst_n at step %0d: done %0d, pslverr %0d", step, done, error));
      wait_hub_ready(4000);
      apb_read(REGISTER_BIST_STATUS, value);
      if (value != 0)
        fail($sformatf("BIST_STATUS reads %08h after a refused start, rst_n at step %0d", value, step));
      if (step % 10 == 9) begin
        send(make(OP_FILL));
        clip_and_walk();
      end
    end
    self_test(8'h40, "after the reset steps");
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 5.0e6;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload")
      limit = 0.5e6;
    #(limit);
    fail($sformatf("watchdog after %0.0f ns", limit));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_random = new(longint'(seed) * 7 + 11);
    ready_random = new(longint'(seed) * 7 + 12);
    hub_random = new(longint'(seed) * 7 + 13);
    pool_random = new(longint'(seed) * 7 + 14);
    next_id = 16'(stimulus_random.word());
    bring_up();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "directed": run_directed();
      "timing": run_timing();
      "classify": run_classify();
      "selftest": run_selftest();
      "selftest_fault": run_selftest_fault();
      "resets": begin
        run_resets();
        run_bist_resets();
      end
      "reset_offsets": run_reset_offsets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
