// Reference model of the binner: tile classes, clip stacks, clip lists and bin records
package binner_model_pkg;

  localparam int COLUMNS = 32;
  localparam int ROWS = 19;
  localparam int TILES = 608;
  localparam int LEVELS = 4;
  localparam int POOL_WORDS = 512;

  // Lanes may hold a few granted addresses that no node uses, so a pool can
  // report exhaustion this many words early.
  localparam int POOL_HELD = 8;

  localparam bit [1:0] OP_FILL = 2'd0;
  localparam bit [1:0] OP_PUSH = 2'd1;
  localparam bit [1:0] OP_POP = 2'd2;
  localparam bit [1:0] OP_FRAME = 2'd3;

  localparam bit [1:0] EMPTY = 2'd0;
  localparam bit [1:0] FULL = 2'd1;
  localparam bit [1:0] PARTIAL = 2'd2;
  localparam bit [1:0] LINKED = 2'd3;

  localparam int ERROR_PUSH = 0;
  localparam int ERROR_POP = 1;
  localparam int ERROR_POOL0 = 2;
  localparam int ERROR_POOL1 = 3;
  localparam int ERROR_FORMAT = 4;

  function automatic int tile_number(int tx, int ty);
    return 32 * ty + tx;
  endfunction

  function automatic int pool_of(int tile);
    return (tile % 4) / 2;
  endfunction

  class stream_primitive;
    bit [1:0] op;
    int edges;
    bit [15:0] id;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    longint a[16];
    longint b[16];
    longint c[16];
    int pause_after;

    function new(bit [1:0] op, bit [15:0] id, int x_min = 0, int x_max = 31, int y_min = 0, int y_max = 18);
      this.op = op;
      this.id = id;
      this.x_min = x_min;
      this.x_max = x_max;
      this.y_min = y_min;
      this.y_max = y_max;
      edges = 0;
      pause_after = -1;
      for (int k = 0; k < 16; k++) begin
        a[k] = 0;
        b[k] = 0;
        c[k] = 0;
      end
    endfunction

    // Coefficients are kept as sent, so they wrap to 16 and 32 bits here
    function void add_edge(longint a_value, longint b_value, longint c_value);
      bit [15:0] a_bits;
      bit [15:0] b_bits;
      bit [31:0] c_bits;
      a_bits = a_value[15:0];
      b_bits = b_value[15:0];
      c_bits = c_value[31:0];
      a[edges] = longint'($signed(a_bits));
      b[edges] = longint'($signed(b_bits));
      c[edges] = longint'($signed(c_bits));
      edges++;
    endfunction

    function void add_rectangle(int left, int right, int top, int bottom);
      add_edge(1, 0, -left);
      add_edge(-1, 0, right);
      add_edge(0, 1, -top);
      add_edge(0, -1, bottom);
    endfunction

    function int beats();
      return 1 + edges;
    endfunction

    function bit [63:0] beat(int index);
      bit [63:0] word;
      word = '0;
      if (index == 0) begin
        word[1:0] = op;
        word[7:4] = 4'(edges);
        word[31:16] = id;
        word[36:32] = 5'(x_min);
        word[44:40] = 5'(x_max);
        word[52:48] = 5'(y_min);
        word[60:56] = 5'(y_max);
      end else begin
        word[15:0] = a[index - 1][15:0];
        word[31:16] = b[index - 1][15:0];
        word[63:32] = c[index - 1][31:0];
      end
      return word;
    endfunction

    function int last_row();
      return (y_max > 18) ? 18 : y_max;
    endfunction

    function bit in_box(int tx, int ty);
      return tx >= x_min && tx <= x_max && ty >= y_min && ty <= last_row();
    endfunction

    function int box_tiles();
      if (x_min > x_max || y_min > last_row())
        return 0;
      return (x_max - x_min + 1) * (last_row() - y_min + 1);
    endfunction

    function bit [1:0] classify(int tx, int ty);
      longint x[2];
      longint y[2];
      bit full;
      if (!in_box(tx, ty))
        return EMPTY;
      x[0] = 32 * tx;
      x[1] = 32 * tx + 31;
      y[0] = 32 * ty;
      y[1] = (ty == 18) ? 599 : 32 * ty + 31;
      full = 1;
      for (int k = 0; k < edges; k++) begin
        longint high;
        longint low;
        for (int corner = 0; corner < 4; corner++) begin
          longint value;
          value = a[k] * x[corner % 2] + b[k] * y[corner / 2] + c[k];
          if (corner == 0 || value > high)
            high = value;
          if (corner == 0 || value < low)
            low = value;
        end
        if (high < 0)
          return EMPTY;
        if (low < 0)
          full = 0;
      end
      return full ? FULL : PARTIAL;
    endfunction
  endclass

  // What one fill must send, and what has arrived of it
  class fill_expect;
    bit [15:0] id;
    int depth;
    int count;
    int received;
    bit wanted[TILES];
    bit partial[TILES];
    bit [3:0] linked[TILES];
    bit [3:0] unsure[TILES];
    bit [15:0] clip[TILES][LEVELS];
    int serial[TILES][LEVELS];
    bit seen[TILES];

    function new(bit [15:0] id, int depth);
      this.id = id;
      this.depth = depth;
      count = 0;
      received = 0;
      for (int t = 0; t < TILES; t++) begin
        wanted[t] = 0;
        seen[t] = 0;
        partial[t] = 0;
        linked[t] = 0;
        unsure[t] = 0;
      end
    endfunction

    function bit complete();
      return received == count;
    endfunction
  endclass

  class binner_model;
    int depth;
    bit [1:0] level[TILES][LEVELS];
    bit unsure[TILES][LEVELS];
    int serial[TILES][LEVELS];
    bit [15:0] clip[TILES][LEVELS];
    int nodes[2];
    int pushes;
    bit [4:0] error_set;
    bit [4:0] error_unknown;

    function new();
      reset();
    endfunction

    // FRAME, the clear after a core reset and the end of a self-test
    function void clear();
      depth = 0;
      nodes[0] = 0;
      nodes[1] = 0;
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < LEVELS; k++) begin
          level[t][k] = EMPTY;
          unsure[t][k] = 0;
          serial[t][k] = 0;
          clip[t][k] = 0;
        end
    endfunction

    function void reset();
      clear();
      pushes = 0;
      error_set = 0;
      error_unknown = 0;
    endfunction

    function void copy_from(binner_model other);
      depth = other.depth;
      nodes = other.nodes;
      pushes = other.pushes;
      error_set = other.error_set;
      error_unknown = other.error_unknown;
      level = other.level;
      unsure = other.unsure;
      serial = other.serial;
      clip = other.clip;
    endfunction

    function bit [1:0] top(int t);
      return (depth == 0) ? FULL : level[t][depth - 1];
    endfunction

    function void clear_errors(bit [4:0] mask);
      error_set &= ~mask;
      error_unknown &= ~mask;
    endfunction

    function bit error_matches(bit [4:0] seen);
      return ((seen ^ error_set) & ~error_unknown) == 0;
    endfunction

    // The first record that shows an unsure level decides it
    function void resolve(int t, int k, int level_serial, bit linked);
      if (level_serial == serial[t][k] && unsure[t][k]) begin
        level[t][k] = linked ? LINKED : PARTIAL;
        unsure[t][k] = 0;
      end
    endfunction

    function int nodes_needed(stream_primitive p, int pool);
      int needed;
      needed = 0;
      if (p.op != OP_PUSH || p.edges > 8 || depth == 4)
        return 0;
      for (int t = 0; t < TILES; t++)
        if (pool_of(t) == pool && top(t) != EMPTY && p.classify(t % 32, t / 32) == PARTIAL)
          needed++;
      return needed;
    endfunction

    function void push(stream_primitive p);
      bit [1:0] cls[TILES];
      int needed[2];
      bit maybe[2];
      if (depth == 4) begin
        error_set[ERROR_PUSH] = 1;
        return;
      end
      pushes++;
      needed[0] = 0;
      needed[1] = 0;
      for (int t = 0; t < TILES; t++) begin
        cls[t] = p.classify(t % 32, t / 32);
        if (top(t) != EMPTY && cls[t] == PARTIAL)
          needed[pool_of(t)]++;
      end

      // Every link is certain until a pool nears its end; from there on each one may fail
      for (int pool = 0; pool < 2; pool++) begin
        int least_written;
        least_written = (nodes[pool] < POOL_WORDS - POOL_HELD) ? nodes[pool] : POOL_WORDS - POOL_HELD;
        maybe[pool] = nodes[pool] + needed[pool] > POOL_WORDS - POOL_HELD;
        if (needed[pool] > 0 && least_written + needed[pool] > POOL_WORDS)
          error_set[ERROR_POOL0 + pool] = 1;
        else if (maybe[pool] && needed[pool] > 0 && !error_set[ERROR_POOL0 + pool])
          error_unknown[ERROR_POOL0 + pool] = 1;
        nodes[pool] += needed[pool];
      end

      for (int t = 0; t < TILES; t++) begin
        bit [1:0] was;
        bit [1:0] now;
        was = top(t);
        if (was == EMPTY || cls[t] == EMPTY)
          now = EMPTY;
        else if (was == FULL && cls[t] == FULL)
          now = FULL;
        else if (cls[t] == FULL)
          now = PARTIAL;
        else
          now = LINKED;
        level[t][depth] = now;
        unsure[t][depth] = (now == LINKED) && maybe[pool_of(t)];
        serial[t][depth] = pushes;
        clip[t][depth] = (now == LINKED) ? p.id : 16'd0;
      end
      depth++;
    endfunction

    function void pop();
      if (depth == 0) begin
        error_set[ERROR_POP] = 1;
        return;
      end
      depth--;
      for (int t = 0; t < TILES; t++) begin
        level[t][depth] = EMPTY;
        unsure[t][depth] = 0;
      end
    endfunction

    function fill_expect fill(stream_primitive p);
      fill_expect expect_fill;
      expect_fill = new(p.id, depth);
      for (int t = 0; t < TILES; t++) begin
        bit [1:0] cls;
        bit [1:0] was;
        cls = p.classify(t % 32, t / 32);
        was = top(t);
        if (cls != EMPTY && was != EMPTY) begin
          expect_fill.wanted[t] = 1;
          expect_fill.count++;
          expect_fill.partial[t] = !(cls == FULL && was == FULL);
          for (int k = 0; k < depth; k++) begin
            expect_fill.linked[t][k] = level[t][k] == LINKED;
            expect_fill.unsure[t][k] = unsure[t][k];
            expect_fill.clip[t][k] = clip[t][k];
            expect_fill.serial[t][k] = serial[t][k];
          end
        end
      end
      return expect_fill;
    endfunction

    // Returns the fill's expected records, or null for any other primitive
    function fill_expect apply(stream_primitive p);
      if (p.edges > 8) begin
        error_set[ERROR_FORMAT] = 1;
        return null;
      end
      case (p.op)
        OP_FILL: return fill(p);
        OP_PUSH: push(p);
        OP_POP: pop();
        default: clear();
      endcase
      return null;
    endfunction
  endclass

endpackage
