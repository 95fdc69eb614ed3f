// Node allocator and node writer for one pool, shared by a lane pair. A bump
// pointer hands out one node address per cycle to a lane with a free slot in
// its address queue, and node writes wait in a buffer per lane until they get
// their turn on port 0 of the pool. A FRAME sweep stops the grants to a lane,
// and the pointer starts again from 0 once both lanes have finished theirs.
module clip_allocator
  import binner_pkg::*;
#(
  parameter int POOL = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Lane pair
  input  logic [1:0]                 status_frame,
  output logic [1:0]                 link_grant_valid,
  output logic [9:0]                 link_grant_addr,
  output logic [1:0]                 link_exhausted,
  input  logic [1:0]                 link_valid,
  input  logic [1:0][9:0]            link_addr,
  input  logic [1:0][31:0]           link_data,
  output logic [1:0]                 link_done,

  // Pool port 0
  output logic                       pool_write,
  output logic [POOL_ADDR_WIDTH-1:0] pool_write_addr,
  output logic [31:0]                pool_write_data,

  output logic                       empty
);

  localparam int POOL_WORDS         = 1 << POOL_ADDR_WIDTH;
  localparam int SLOT_WIDTH         = $clog2(LINK_QUEUE_DEPTH + 1);
  localparam int BUFFER_WIDTH       = POOL_ADDR_WIDTH + 32;
  localparam int BUFFER_COUNT_WIDTH = $clog2(LINK_CREDITS + 1);

  logic [POOL_ADDR_WIDTH:0]           pointer;
  logic                               exhausted;
  logic [1:0][SLOT_WIDTH-1:0]         slots;
  logic [1:0]                         frame_seen;
  logic                               restart;
  logic [1:0]                         eligible;
  logic [1:0]                         grant;
  logic                               grant_last;
  logic [1:0]                         buffer_empty;
  logic [1:0][BUFFER_COUNT_WIDTH-1:0] buffer_count;
  logic [1:0][BUFFER_WIDTH-1:0]       buffer_head;
  logic [1:0]                         buffer_pop;
  logic                               write_last;
  logic                               write_lane;

  // Grants
  assign exhausted = pointer == (POOL_ADDR_WIDTH + 1)'(POOL_WORDS);
  assign restart   = &frame_seen && status_frame == 2'b00;

  for (genvar lane = 0; lane < 2; lane++) begin : g_eligible
    assign eligible[lane] = !frame_seen[lane] && !status_frame[lane] && slots[lane] != 0 && !exhausted;
  end

  always_comb begin
    grant = 2'b00;
    if (eligible == 2'b11) begin
      grant[!grant_last] = 1'b1;
    end else begin
      grant = eligible;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer          <= '0;
      frame_seen       <= 2'b00;
      grant_last       <= 1'b1;
      link_grant_valid <= 2'b00;
      link_exhausted   <= 2'b00;
      for (int lane = 0; lane < 2; lane++) begin
        slots[lane] <= SLOT_WIDTH'(LINK_QUEUE_DEPTH);
      end
    end else begin
      link_grant_valid <= grant;
      if (restart) begin
        pointer    <= '0;
        frame_seen <= 2'b00;
      end else begin
        pointer    <= pointer + {{POOL_ADDR_WIDTH{1'b0}}, |grant};
        frame_seen <= frame_seen | status_frame;
      end
      if (|grant) begin
        grant_last <= grant[1];
      end
      for (int lane = 0; lane < 2; lane++) begin
        // A lane in its FRAME sweep is told the pool is not exhausted, so that
        // it waits for the restart instead of dropping links after the sweep.
        link_exhausted[lane] <= exhausted && !frame_seen[lane] && !status_frame[lane];
        if (restart) begin
          slots[lane] <= SLOT_WIDTH'(LINK_QUEUE_DEPTH);
        end else if (status_frame[lane]) begin
          slots[lane] <= '0;
        end else begin
          slots[lane] <= slots[lane] - SLOT_WIDTH'(grant[lane]) + SLOT_WIDTH'(link_valid[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      link_grant_addr <= {POOL[0], pointer[POOL_ADDR_WIDTH-1:0]};
    end
  end

  // Node write buffers
  for (genvar lane = 0; lane < 2; lane++) begin : g_buffer
    register_fifo #(
      .WIDTH (BUFFER_WIDTH),
      .DEPTH (LINK_CREDITS)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (link_valid[lane]),
      .push_data ({link_addr[lane][POOL_ADDR_WIDTH-1:0], link_data[lane]}),
      .pop       (buffer_pop[lane]),
      .head      (buffer_head[lane]),
      .count     (buffer_count[lane])
    );

    assign buffer_empty[lane] = buffer_count[lane] == 0;
  end

  // Port 0 turns
  always_comb begin
    if (buffer_empty == 2'b00) begin
      write_lane = !write_last;
    end else begin
      write_lane = buffer_empty[0];
    end
  end

  assign pool_write      = buffer_empty != 2'b11;
  assign buffer_pop[0]   = pool_write && !write_lane;
  assign buffer_pop[1]   = pool_write && write_lane;
  logic [BUFFER_WIDTH-1:0] write_entry;

  assign write_entry     = buffer_head[write_lane];
  assign pool_write_addr = write_entry[BUFFER_WIDTH-1:32];
  assign pool_write_data = write_entry[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b1;
      link_done  <= 2'b00;
    end else begin
      link_done <= buffer_pop;
      if (pool_write) begin
        write_last <= write_lane;
      end
    end
  end

  assign empty = buffer_empty == 2'b11;

  // Node addresses stay in this pool
  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assert property (@(posedge clk) !link_valid[lane] || link_addr[lane][POOL_ADDR_WIDTH] == POOL[0]);
  end

endmodule
