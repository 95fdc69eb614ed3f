// Takes primitives from the hub stream and writes their beats into the
// primitive store. A header with more than eight edges is counted through and
// dropped with a format error. A primitive is committed to the store, and thus
// offered to the broadcast, once its last beat is written. The hub_ready
// register also covers the beat that can still move in the cycle after it
// falls, so a hold stops the stream exactly at a primitive boundary.
module intake
  import binner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Hub stream
  input  logic        hub_valid,
  output logic        hub_ready,
  input  logic [63:0] hub_data,

  // Primitive store
  output logic        store_write,
  output logic [63:0] store_write_data,
  output logic        store_commit,
  input  logic        store_room,

  // Control
  input  logic        intake_hold,
  input  logic        clear_request,
  input  logic        clear_done,
  output logic        core_ready,
  output logic        error_format,
  output logic        idle
);

  logic        hub_valid_q;
  logic        ready_last_q;
  logic [63:0] beat_q;
  logic        beat_valid;
  logic        beat_header;
  logic        beat_bad;
  logic [3:0]  remaining;
  logic [3:0]  remaining_next;
  logic        drop;
  logic        cleared;
  logic        finishing;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_valid_q  <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      hub_valid_q  <= hub_valid;
      ready_last_q <= hub_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= hub_data;
  end

  assign beat_valid  = hub_valid_q && ready_last_q;
  assign beat_header = remaining == 0;
  assign beat_bad    = header_edges(beat_q) > 4'(MAX_EDGES);

  // Primitive framing
  always_comb begin
    remaining_next = remaining;
    if (beat_valid) begin
      remaining_next = beat_header ? header_edges(beat_q) : remaining - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= '0;
      drop         <= 1'b0;
      error_format <= 1'b0;
    end else begin
      remaining    <= remaining_next;
      error_format <= beat_valid && beat_header && beat_bad;
      if (beat_valid && beat_header) begin
        drop <= beat_bad;
      end
    end
  end

  // Store write and commit
  assign store_write      = beat_valid && (beat_header ? !beat_bad : !drop);
  assign store_write_data = beat_q;
  assign store_commit     = store_write && remaining_next == 0;

  // Stream control
  // Under a hold, hub_ready stays up only while an edge beat is still owed
  // after the beat that may move at this edge, because that beat is taken
  // whether or not we lower hub_ready now.
  assign finishing = remaining_next > {3'b000, hub_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared    <= 1'b0;
      hub_ready  <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (clear_request) begin
        cleared <= 1'b0;
      end else if (clear_done) begin
        cleared <= 1'b1;
      end
      hub_ready  <= cleared && store_room && (!intake_hold || finishing);
      core_ready <= cleared && !intake_hold;
    end
  end

  assign idle = !beat_valid && remaining == 0 && !hub_ready;

endmodule
