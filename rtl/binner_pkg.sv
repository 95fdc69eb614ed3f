// Constants shared by the top level and the lane
package binner_pkg;

  // Header operations
  localparam logic [1:0] OP_FILL  = 2'd0;
  localparam logic [1:0] OP_PUSH  = 2'd1;
  localparam logic [1:0] OP_POP   = 2'd2;
  localparam logic [1:0] OP_FRAME = 2'd3;

  // Record slot kinds (RECORD_END never leaves the binner)
  localparam logic [1:0] RECORD_NONE   = 2'd0;
  localparam logic [1:0] RECORD_MARKER = 2'd1;
  localparam logic [1:0] RECORD_TILE   = 2'd2;
  localparam logic [1:0] RECORD_END    = 2'd3;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 8;
  localparam int SCAN_CHAINS      = 4 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Record path and node links
  localparam int RECORD_FIFO_DEPTH  = 32;
  localparam int RECORD_ALMOST_FULL = 20;
  localparam int LINK_QUEUE_DEPTH   = 4;
  localparam int LINK_CREDITS       = 4;
  localparam int MARKER_QUEUE_DEPTH = 4;

  // Memories
  localparam int LANES            = 4;
  localparam int MEMORIES         = 8;
  localparam int STORE_ADDR_WIDTH = 9;
  localparam int POOL_ADDR_WIDTH  = 9;
  localparam int BANK_ADDR_WIDTH  = 8;
  localparam int MEMORY_STORE0    = 0;
  localparam int MEMORY_STORE1    = 1;
  localparam int MEMORY_POOL0     = 2;
  localparam int MEMORY_POOL1     = 3;
  localparam int MEMORY_BANK0     = 4;

  // Primitives
  localparam int MAX_EDGES = 8;

  // Header fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] header_op(input logic [63:0] beat);
    return beat[1:0];
  endfunction

  function automatic logic [3:0] header_edges(input logic [63:0] beat);
    return beat[7:4];
  endfunction

  function automatic logic [15:0] header_id(input logic [63:0] beat);
    return beat[31:16];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
