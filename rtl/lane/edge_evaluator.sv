// Edge evaluator: one edge at the maximum and minimum corners of the current tile
//
// The evaluator keeps the edge function of the walk's current tile at both extreme corners and adds a registered
// increment on each move (128A along a row, 32B down a row, 24B into row 18 for the corner whose y offset
// shrinks from 31 to 23). The increment for the following move is chosen while the current one is made, so the
// adders take both operands from registers. The next primitive's values wait in their own registers, clocked
// only when the loader writes them, and are copied in when the walk moves on to that primitive.
module edge_evaluator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        step_write,
  input  logic [15:0] step_a,
  input  logic [16:0] step_neg_a,
  input  logic [15:0] step_b,
  input  logic [17:0] step_b3,
  input  logic        start_write,
  input  logic [32:0] start_max,
  input  logic [32:0] start_min,
  input  logic        load,
  input  logic        advance,
  input  logic [3:0]  step,
  output logic        max_negative,
  output logic        min_negative
);

  localparam int WIDTH           = 33;
  localparam int INCREMENT_WIDTH = 24;

  // Step bits: right, left, down, down into row 18
  localparam int STEP_RIGHT     = 0;
  localparam int STEP_LEFT      = 1;
  localparam int STEP_DOWN      = 2;
  localparam int STEP_DOWN_LAST = 3;

  // Next primitive
  logic        step_clk;
  logic        start_clk;
  logic [15:0] next_a;
  logic [16:0] next_neg_a;
  logic [15:0] next_b;
  logic [17:0] next_b3;
  logic [32:0] next_max;
  logic [32:0] next_min;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_write),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_write),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge step_clk) begin
    next_a     <= step_a;
    next_neg_a <= step_neg_a;
    next_b     <= step_b;
    next_b3    <= step_b3;
  end

  always_ff @(posedge start_clk) begin
    next_max <= start_max;
    next_min <= start_min;
  end

  // Current primitive
  logic [15:0] a;
  logic [16:0] neg_a;
  logic [15:0] b;
  logic [17:0] b3;

  always_ff @(posedge clk) begin
    if (load) begin
      a     <= next_a;
      neg_a <= next_neg_a;
      b     <= next_b;
      b3    <= next_b3;
    end
  end

  // Increment of the following move, from the primitive that the walk will be on
  logic [15:0] source_a;
  logic [16:0] source_neg_a;
  logic [15:0] source_b;
  logic [17:0] source_b3;

  assign source_a     = load ? next_a : a;
  assign source_neg_a = load ? next_neg_a : neg_a;
  assign source_b     = load ? next_b : b;
  assign source_b3    = load ? next_b3 : b3;

  logic [INCREMENT_WIDTH-1:0] right;
  logic [INCREMENT_WIDTH-1:0] left;
  logic [INCREMENT_WIDTH-1:0] down;
  logic [INCREMENT_WIDTH-1:0] down_short;
  logic [INCREMENT_WIDTH-1:0] down_last_max;
  logic [INCREMENT_WIDTH-1:0] down_last_min;

  assign right      = INCREMENT_WIDTH'(signed'({source_a, 7'b0}));
  assign left       = {source_neg_a, 7'b0};
  assign down       = INCREMENT_WIDTH'(signed'({source_b, 5'b0}));
  assign down_short = INCREMENT_WIDTH'(signed'({source_b3, 3'b0}));

  assign down_last_max = source_b[15] ? down : down_short;
  assign down_last_min = source_b[15] ? down_short : down;

  logic [INCREMENT_WIDTH-1:0] increment_max;
  logic [INCREMENT_WIDTH-1:0] increment_min;

  always_ff @(posedge clk) begin
    if (load || advance) begin
      increment_max <= ({INCREMENT_WIDTH{step[STEP_RIGHT]}} & right)
                     | ({INCREMENT_WIDTH{step[STEP_LEFT]}} & left)
                     | ({INCREMENT_WIDTH{step[STEP_DOWN]}} & down)
                     | ({INCREMENT_WIDTH{step[STEP_DOWN_LAST]}} & down_last_max);
      increment_min <= ({INCREMENT_WIDTH{step[STEP_RIGHT]}} & right)
                     | ({INCREMENT_WIDTH{step[STEP_LEFT]}} & left)
                     | ({INCREMENT_WIDTH{step[STEP_DOWN]}} & down)
                     | ({INCREMENT_WIDTH{step[STEP_DOWN_LAST]}} & down_last_min);
    end
  end

  // Corner values of the current tile
  logic [WIDTH-1:0] value_max;
  logic [WIDTH-1:0] value_min;

  always_ff @(posedge clk) begin
    if (load) begin
      value_max <= next_max;
      value_min <= next_min;
    end else if (advance) begin
      value_max <= value_max + WIDTH'(signed'(increment_max));
      value_min <= value_min + WIDTH'(signed'(increment_min));
    end
  end

  assign max_negative = value_max[WIDTH-1];
  assign min_negative = value_min[WIDTH-1];

endmodule
