// Tile-state interlock: issues bank reads and holds tiles until the merge stage retires them
//
// Tiles from the sequencer wait in a two-entry buffer, so the walk depends on a registered room flag only. A tile
// is issued from the buffer when its read cannot meet a write still in flight and fewer than five tiles are in
// flight.
// Its word returns at the lane's input register three cycles after the read address, in step with stage 4. The
// merge stage retires the tile at once or, while it waits for a node address, a write credit or the record port,
// this unit queues it and every tile behind it. The bank cannot be stopped, so the limit of five keeps the queue
// from overflowing whatever the merge stage does.
module state_interlock #(
  parameter int PAYLOAD_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Tile from the sequencer
  input  logic                     tile_valid,
  input  logic [7:0]               tile_address,
  input  logic                     tile_reads,
  input  logic                     tile_writes,
  input  logic                     tile_fill,
  input  logic [PAYLOAD_WIDTH-1:0] tile_payload,
  output logic                     room,
  input  logic                     record_almost_full,

  // Bank
  output logic                     state_read,
  output logic [7:0]               state_read_addr,
  input  logic [31:0]              read_data,

  // Merge stage
  input  logic                     merge_retire,
  output logic                     merge_valid,
  output logic [7:0]               merge_address,
  output logic [PAYLOAD_WIDTH-1:0] merge_payload,
  output logic [31:0]              merge_word,

  output logic                     busy
);

  localparam int STAGES      = 4;
  localparam int QUEUE_DEPTH = 5;
  localparam int IN_FLIGHT   = 5;
  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + 11;

  // Tile buffer: address, reads, writes, fill, payload
  logic [1:0]             buffer_count;
  logic [ENTRY_WIDTH-1:0] buffer [2];
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   head_valid;
  logic [7:0]             head_address;
  logic                   head_reads;
  logic                   head_writes;
  logic                   head_fill;
  logic [PAYLOAD_WIDTH-1:0] head_payload;
  logic                   issue;

  assign entry      = {tile_address, tile_reads, tile_writes, tile_fill, tile_payload};
  assign room       = buffer_count != 2'd2;
  assign head_valid = buffer_count != 2'd0;
  assign {head_address, head_reads, head_writes, head_fill, head_payload} = buffer[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(tile_valid) - 2'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      buffer[0] <= (buffer_count == 2'd2) ? buffer[1] : entry;
    end else if (buffer_count == 2'd0) begin
      buffer[0] <= entry;
    end
    if (tile_valid) begin
      buffer[1] <= entry;
    end
  end

  // Stages 1 to 4, matching the bank's read latency
  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0]        stage_writes;
  logic [7:0]               stage_address [STAGES];
  logic [PAYLOAD_WIDTH-1:0] stage_payload [STAGES];

  // Queue in front of the merge stage
  logic [2:0]               queue_count;
  logic [QUEUE_DEPTH-1:0]   queue_writes;
  logic [7:0]               queue_address [QUEUE_DEPTH];
  logic [PAYLOAD_WIDTH-1:0] queue_payload [QUEUE_DEPTH];
  logic [31:0]              queue_word [QUEUE_DEPTH];

  // Writes in flight
  logic [STAGES-1:0]      stage_hit;
  logic [QUEUE_DEPTH-1:0] queue_hit;
  logic                   hazard;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      stage_hit[i] = stage_valid[i] && stage_writes[i] && (stage_address[i] == head_address);
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_hit[i] = (3'(i) < queue_count) && queue_writes[i] && (queue_address[i] == head_address);
    end
  end

  assign hazard = head_reads && (|stage_hit || |queue_hit);

  // Room for one more tile
  logic [2:0] in_flight;

  always_comb begin
    in_flight = queue_count;
    for (int i = 0; i < STAGES; i++) begin
      in_flight = in_flight + 3'(stage_valid[i]);
    end
  end

  assign issue = head_valid && !hazard && (in_flight < 3'(IN_FLIGHT)) && !(head_fill && record_almost_full);

  // Read request and stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read      <= 1'b0;
      state_read_addr <= '0;
      stage_valid     <= '0;
    end else begin
      state_read      <= issue && head_reads;
      state_read_addr <= head_address;
      stage_valid     <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_writes     <= {stage_writes[STAGES-2:0], head_writes};
    stage_address[0] <= head_address;
    stage_payload[0] <= head_payload;
    for (int i = 1; i < STAGES; i++) begin
      stage_address[i] <= stage_address[i - 1];
      stage_payload[i] <= stage_payload[i - 1];
    end
  end

  // Merge stage input from the queue head, else from stage 4 and the bank
  logic queue_empty;
  logic push;
  logic pop;

  assign queue_empty = queue_count == 3'd0;
  assign merge_valid = !queue_empty || stage_valid[STAGES-1];

  assign merge_address = queue_empty ? stage_address[STAGES-1] : queue_address[0];
  assign merge_payload = queue_empty ? stage_payload[STAGES-1] : queue_payload[0];
  assign merge_word    = queue_empty ? read_data : queue_word[0];

  assign push = stage_valid[STAGES-1] && (!queue_empty || !merge_retire);
  assign pop  = !queue_empty && merge_retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // Shift register with the head in entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && (pop ? (3'(i) == queue_count - 3'd1) : (3'(i) == queue_count))) begin
        queue_writes[i]  <= stage_writes[STAGES-1];
        queue_address[i] <= stage_address[STAGES-1];
        queue_payload[i] <= stage_payload[STAGES-1];
        queue_word[i]    <= read_data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_writes[i]  <= queue_writes[i + 1];
        queue_address[i] <= queue_address[i + 1];
        queue_payload[i] <= queue_payload[i + 1];
        queue_word[i]    <= queue_word[i + 1];
      end
    end
  end

  assign busy = head_valid || |stage_valid || !queue_empty;

endmodule
