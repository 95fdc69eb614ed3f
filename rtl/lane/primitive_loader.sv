// Primitive loader: takes the next primitive while the current one is walked
//
// The header gives the operation, the edge count and the box, and from the box the walk's first tile. Each edge
// beat goes through the edge setup, which writes the increments at once and the start values four cycles later
// into the evaluators' next-primitive registers. The primitive is complete once its last beat has left the setup,
// and cmd_ready stays low from the header until the sequencer has taken the primitive.
module primitive_loader
  import binner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_index,

  // Beats from the lane's input register
  input  logic        beat_valid,
  input  logic [63:0] beat,
  output logic        cmd_ready,

  // Next primitive
  input  logic        take,
  output logic        next_valid,
  output logic [1:0]  next_op,
  output logic [15:0] next_id,
  output logic [7:0]  next_active,
  output logic        next_box_empty,
  output logic [3:0]  next_box_column_low,
  output logic [2:0]  next_box_column_high,
  output logic [4:0]  next_box_row_low,
  output logic [4:0]  next_box_row_high,

  // Evaluator registers
  output logic [MAX_EDGES-1:0] step_write,
  output logic [15:0]          step_a,
  output logic [16:0]          step_neg_a,
  output logic [15:0]          step_b,
  output logic [17:0]          step_b3,
  output logic [MAX_EDGES-1:0] start_write,
  output logic [32:0]          start_max,
  output logic [32:0]          start_min,

  output logic        busy
);

  // Beat count
  logic [3:0] beats_left;
  logic [3:0] beat_index;
  logic       header;
  logic       edge_beat;
  logic       filled;
  logic       setup_busy;

  assign header    = beat_valid && beats_left == 4'd0;
  assign edge_beat = beat_valid && beats_left != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
      beat_index <= '0;
      filled     <= 1'b0;
      cmd_ready  <= 1'b0;
    end else begin
      if (header) begin
        beats_left <= header_edges(beat);
        beat_index <= '0;
      end else if (edge_beat) begin
        beats_left <= beats_left - 4'd1;
        beat_index <= beat_index + 4'd1;
      end
      if (header) begin
        filled <= 1'b1;
      end else if (take) begin
        filled <= 1'b0;
      end
      cmd_ready <= !header && !(filled && !take);
    end
  end

  assign next_valid = filled && beats_left == 4'd0 && !setup_busy;
  assign busy       = beat_valid || filled;

  // Box in this lane's columns: tx = 4 column + lane_index
  logic [4:0] x_min;
  logic [4:0] x_max;
  logic [4:0] y_min;
  logic [4:0] y_max;
  logic [4:0] row_high;
  logic [3:0] column_low;
  logic [2:0] column_high;
  logic       box_empty;

  assign x_min = beat[36:32];
  assign x_max = beat[44:40];
  assign y_min = beat[52:48];
  assign y_max = beat[60:56];

  assign row_high    = (y_max > 5'd18) ? 5'd18 : y_max;
  assign column_low  = 4'(({1'b0, x_min} + 6'd3 - {4'b0, lane_index}) >> 2);
  assign column_high = 3'((x_max - {3'b0, lane_index}) >> 2);
  assign box_empty   = (x_max < {3'b0, lane_index}) || (column_low > {1'b0, column_high}) || (y_min > row_high);

  // Header fields
  logic [4:0] start_column;
  logic [4:0] start_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_op              <= OP_FILL;
      next_active          <= '0;
      next_box_empty       <= 1'b1;
      next_box_column_low  <= '0;
      next_box_column_high <= '0;
      next_box_row_low     <= '0;
      next_box_row_high    <= '0;
    end else if (header) begin
      next_op              <= header_op(beat);
      next_active          <= (header_edges(beat) >= 4'd8) ? 8'hff : 8'((9'd1 << header_edges(beat)) - 9'd1);
      next_box_empty       <= box_empty;
      next_box_column_low  <= column_low;
      next_box_column_high <= column_high;
      next_box_row_low     <= y_min;
      next_box_row_high    <= row_high;
    end
  end

  // A fill starts at its box corner and every other walk at column 0, row 0
  always_ff @(posedge clk) begin
    if (header) begin
      next_id <= header_id(beat);
      if (header_op(beat) == OP_FILL) begin
        start_column <= {column_low[2:0], lane_index};
        start_row    <= y_min;
      end else begin
        start_column <= {3'd0, lane_index};
        start_row    <= 5'd0;
      end
    end
  end

  // Edge setup
  logic       start_valid;
  logic [2:0] start_edge;

  edge_setup u_edge_setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (edge_beat && beat_index < 4'(MAX_EDGES)),
    .beat_edge    (beat_index[2:0]),
    .beat         (beat),
    .start_column (start_column),
    .start_row    (start_row),
    .step_neg_a   (step_neg_a),
    .step_b3      (step_b3),
    .start_valid  (start_valid),
    .start_edge   (start_edge),
    .start_max    (start_max),
    .start_min    (start_min),
    .busy         (setup_busy)
  );

  assign step_a = beat[15:0];
  assign step_b = beat[31:16];

  always_comb begin
    for (int k = 0; k < MAX_EDGES; k++) begin
      step_write[k]  = edge_beat && beat_index == 4'(k);
      start_write[k] = start_valid && start_edge == 3'(k);
    end
  end

endmodule
