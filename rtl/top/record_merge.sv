// Merges the four lanes' record FIFOs onto the 128-bit bin record stream.
// For the oldest fill in the marker queue we send the marker beat, then take
// at most one tile record from each lane per cycle into that lane's slot until
// every lane has shown its end-of-fill mark, and only then go on to the next
// marker. A two-entry output queue lets bin_ready act on the output registers alone.
module record_merge
  import binner_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Lanes
  input  logic [LANES-1:0]       record_valid,
  input  logic [LANES-1:0][31:0] record_data,
  output logic [LANES-1:0]       record_almost_full,

  // Broadcast
  input  logic                   marker_push,
  input  logic [15:0]            marker_id,
  output logic                   marker_full,

  // Bin records
  output logic                   bin_valid,
  input  logic                   bin_ready,
  output logic [127:0]           bin_data,

  output logic                   empty
);

  // FIFO entry: end-of-fill flag and record bits 27:0 (kind and bits 29:28 are implied)
  localparam int ENTRY_WIDTH        = 29;
  localparam int COUNT_WIDTH        = $clog2(RECORD_FIFO_DEPTH + 1);
  localparam int MARKER_COUNT_WIDTH = $clog2(MARKER_QUEUE_DEPTH + 1);

  logic [LANES-1:0][ENTRY_WIDTH-1:0] entry_head;
  logic [LANES-1:0]                  entry_empty;
  logic [LANES-1:0][COUNT_WIDTH-1:0] entry_count;
  logic [LANES-1:0]                  entry_pop;
  logic [LANES-1:0]                  entry_end;
  logic [LANES-1:0]                  take_tile;
  logic [LANES-1:0]                  take_end;
  logic [LANES-1:0]                  done;
  logic [LANES-1:0]                  done_next;

  logic [15:0]                       marker_head;
  logic                              marker_empty;
  logic [MARKER_COUNT_WIDTH-1:0]     marker_count;
  logic                              marker_pop;
  logic                              marker_sent;

  logic                              beat_push;
  logic [127:0]                      beat_data;
  logic                              skid_valid;
  logic [127:0]                      skid_data;
  logic                              output_open;
  logic                              head_load;

  // Lane FIFOs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    register_fifo #(
      .WIDTH (ENTRY_WIDTH),
      .DEPTH (RECORD_FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (record_valid[lane]),
      .push_data ({record_data[lane][31:30] == RECORD_END, record_data[lane][27:0]}),
      .pop       (entry_pop[lane]),
      .head      (entry_head[lane]),
      .count     (entry_count[lane])
    );

    assign entry_empty[lane] = entry_count[lane] == 0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_almost_full[lane] <= 1'b0;
      end else begin
        record_almost_full[lane] <= entry_count[lane] + COUNT_WIDTH'(record_valid[lane]) - COUNT_WIDTH'(entry_pop[lane])
                                    >= COUNT_WIDTH'(RECORD_ALMOST_FULL);
      end
    end

    assign entry_end[lane] = entry_head[lane][ENTRY_WIDTH-1];
  end

  // Marker queue
  register_fifo #(
    .WIDTH (16),
    .DEPTH (MARKER_QUEUE_DEPTH)
  ) u_markers (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (marker_push),
    .push_data (marker_id),
    .pop       (marker_pop),
    .head      (marker_head),
    .count     (marker_count)
  );

  assign marker_empty = marker_count == 0;

  assign marker_full = marker_count == MARKER_COUNT_WIDTH'(MARKER_QUEUE_DEPTH);

  // Marker and record selection
  assign take_tile  = marker_sent ? ~done & ~entry_empty & ~entry_end & {LANES{output_open}} : '0;
  assign take_end   = marker_sent ? ~done & ~entry_empty & entry_end : '0;
  assign entry_pop  = take_tile | take_end;
  assign done_next  = done | take_end;
  assign marker_pop = marker_sent && &done_next;

  logic [ENTRY_WIDTH-1:0] head_word;

  always_comb begin
    beat_push = 1'b0;
    beat_data = '0;
    head_word = '0;
    if (!marker_sent) begin
      beat_push       = !marker_empty && output_open;
      beat_data[31:0] = {RECORD_MARKER, 14'd0, marker_head};
    end else begin
      beat_push = |take_tile;
      for (int lane = 0; lane < LANES; lane++) begin
        head_word = entry_head[lane];
        if (take_tile[lane]) begin
          beat_data[32*lane +: 32] = {RECORD_TILE, 2'b00, head_word[27:0]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_sent <= 1'b0;
      done        <= '0;
    end else if (!marker_sent) begin
      if (beat_push) begin
        marker_sent <= 1'b1;
        done        <= '0;
      end
    end else begin
      done <= done_next;
      if (marker_pop) begin
        marker_sent <= 1'b0;
      end
    end
  end

  // Output queue
  // The merge only sees whether the skid entry is free, so bin_ready reaches
  // no further than the enables of these two registers.
  assign output_open = !skid_valid;
  assign head_load   = !bin_valid || bin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_load) begin
      bin_valid  <= skid_valid || beat_push;
      skid_valid <= 1'b0;
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (skid_valid || beat_push)) begin
      bin_data <= skid_valid ? skid_data : beat_data;
    end else if (beat_push) begin
      skid_data <= beat_data;
    end
  end

  assign empty = marker_empty && !marker_sent && &entry_empty && !bin_valid && !skid_valid;

endmodule
