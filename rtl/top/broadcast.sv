// Reads committed primitives from the store and sends them to the four lanes
// in lock step, leaving each FILL's id in the merge's marker queue. A header
// is read only when every lane can take a whole new primitive and no header
// went out in the three cycles before, so the lanes' ready flags have settled.
// After reset and on a clear request we send an internal FRAME instead and
// pulse clear_done once all lanes have gone busy and idle again.
module broadcast
  import binner_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Primitive store
  input  logic             store_available,
  output logic             store_read,
  input  logic             store_read_valid,
  input  logic [63:0]      store_read_data,

  // Lanes
  output logic             cmd_valid,
  output logic [63:0]      cmd_data,
  input  logic [LANES-1:0] cmd_ready,
  input  logic [LANES-1:0] status_busy,

  // Record merge
  output logic             marker_push,
  output logic [15:0]      marker_id,
  input  logic             marker_full,

  // Control
  input  logic             clear_request,
  output logic             clear_done,
  output logic             idle
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_EDGES,
    STATE_CLEAR
  } state_t;

  localparam logic [63:0] FRAME_HEADER = {62'd0, OP_FRAME};
  localparam logic [1:0]  HEADER_GAP   = 2'd3;
  localparam logic [2:0]  QUIET_CYCLES = 3'd7;

  state_t           state;
  logic [3:0]       remaining;
  logic [1:0]       header_gap;
  logic [2:0]       quiet;
  logic             clear_pending;
  logic [1:0]       header_stage;
  logic [LANES-1:0] seen_busy;
  logic             header_arrives;
  logic             start_allowed;
  logic             start_frame;
  logic             start_header;
  logic             send_header;

  assign start_allowed  = &cmd_ready && header_gap == 0;
  assign start_frame    = state == STATE_IDLE && clear_pending && start_allowed;
  assign start_header   = state == STATE_IDLE && !clear_pending && start_allowed && store_available
                          && !marker_full;
  assign header_arrives = store_read_valid && header_stage[1];
  assign send_header    = start_frame || header_arrives;

  // Store reads
  always_comb begin
    store_read = start_header;
    if (state == STATE_HEADER && header_arrives) begin
      store_read = header_edges(store_read_data) != 0;
    end else if (state == STATE_EDGES) begin
      store_read = 1'b1;
    end
  end

  // Sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      remaining     <= '0;
      clear_pending <= 1'b1;
      clear_done    <= 1'b0;
      seen_busy     <= '0;
    end else begin
      clear_done <= 1'b0;
      if (clear_request) begin
        clear_pending <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (start_frame) begin
            clear_pending <= 1'b0;
            seen_busy     <= '0;
            state         <= STATE_CLEAR;
          end else if (start_header) begin
            state <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (header_arrives) begin
            remaining <= header_edges(store_read_data) - 1'b1;
            if (header_edges(store_read_data) > 4'd1) begin
              state <= STATE_EDGES;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_EDGES: begin
          remaining <= remaining - 1'b1;
          if (remaining == 4'd1) begin
            state <= STATE_IDLE;
          end
        end
        STATE_CLEAR: begin
          seen_busy <= seen_busy | status_busy;
          if (&seen_busy && status_busy == '0) begin
            clear_done <= 1'b1;
            state      <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Header spacing and quiet time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_stage <= '0;
      header_gap   <= '0;
      quiet        <= '0;
    end else begin
      header_stage <= {header_stage[0], start_header};
      if (send_header) begin
        header_gap <= HEADER_GAP;
      end else if (header_gap != 0) begin
        header_gap <= header_gap - 1'b1;
      end
      if (send_header || store_read_valid) begin
        quiet <= QUIET_CYCLES;
      end else if (quiet != 0) begin
        quiet <= quiet - 1'b1;
      end
    end
  end

  // Lane command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid   <= 1'b0;
      marker_push <= 1'b0;
    end else begin
      cmd_valid   <= start_frame || store_read_valid;
      marker_push <= header_arrives && header_op(store_read_data) == OP_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      cmd_data <= FRAME_HEADER;
    end else if (store_read_valid) begin
      cmd_data <= store_read_data;
    end
    if (header_arrives) begin
      marker_id <= header_id(store_read_data);
    end
  end

  // The lanes take some cycles to report a primitive as busy, so idle waits
  // out a quiet time after the last beat before it counts as drained.
  assign idle = state == STATE_IDLE && !clear_pending && quiet == 0 && header_stage == '0;

endmodule
