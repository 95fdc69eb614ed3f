// Start values and increments of one edge for the walk's first tile
//
// Each edge beat passes four stages, one beat per cycle. The first stage forms A*tx0 + B*ty0 in carry-save
// form together with 31A and 31B (23B when the walk starts in the short row 18), the second and third resolve
// the product in two halves and add the corner offsets, and the fourth adds C and 32 times the product. The
// results are the edge function at the maximum and the minimum corner of tile (tx0, ty0).
module edge_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [2:0]  beat_edge,
  input  logic [63:0] beat,
  input  logic [4:0]  start_column,
  input  logic [4:0]  start_row,
  output logic [16:0] step_neg_a,
  output logic [17:0] step_b3,
  output logic        start_valid,
  output logic [2:0]  start_edge,
  output logic [32:0] start_max,
  output logic [32:0] start_min,
  output logic        busy
);

  localparam int PRODUCT_WIDTH = 22;
  localparam int WIDTH         = 33;

  // Beat fields
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [31:0] c;

  assign a = beat[15:0];
  assign b = beat[31:16];
  assign c = beat[63:32];

  // Increments for the walk
  assign step_neg_a = 17'sd0 - 17'(a);
  assign step_b3    = 18'(b) + (18'(b) <<< 1);

  // Partial products of A*tx0 + B*ty0
  logic [PRODUCT_WIDTH-1:0] a_wide;
  logic [PRODUCT_WIDTH-1:0] b_wide;
  logic [PRODUCT_WIDTH-1:0] term [10];

  assign a_wide = PRODUCT_WIDTH'(a);
  assign b_wide = PRODUCT_WIDTH'(b);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      term[i]     = start_column[i] ? a_wide << i : '0;
      term[i + 5] = start_row[i] ? b_wide << i : '0;
    end
  end

  // Carry-save tree, five levels
  logic [PRODUCT_WIDTH-1:0] tree_sum [8];
  logic [PRODUCT_WIDTH-1:0] tree_carry [8];

  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree0 (
    .a(term[0]), .b(term[1]), .c(term[2]), .sum(tree_sum[0]), .carry(tree_carry[0])
  );
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree1 (
    .a(term[3]), .b(term[4]), .c(term[5]), .sum(tree_sum[1]), .carry(tree_carry[1])
  );
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree2 (
    .a(term[6]), .b(term[7]), .c(term[8]), .sum(tree_sum[2]), .carry(tree_carry[2])
  );
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree3 (
    .a(tree_sum[0]), .b(tree_carry[0]), .c(tree_sum[1]), .sum(tree_sum[3]), .carry(tree_carry[3])
  );
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree4 (
    .a(tree_carry[1]), .b(tree_sum[2]), .c(tree_carry[2]), .sum(tree_sum[4]), .carry(tree_carry[4])
  );
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree5 (
    .a(tree_sum[3]), .b(tree_carry[3]), .c(tree_sum[4]), .sum(tree_sum[5]), .carry(tree_carry[5])
  );
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree6 (
    .a(tree_sum[5]), .b(tree_carry[5]), .c(tree_carry[4]), .sum(tree_sum[6]), .carry(tree_carry[6])
  );
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_tree7 (
    .a(tree_sum[6]), .b(tree_carry[6]), .c(term[9]), .sum(tree_sum[7]), .carry(tree_carry[7])
  );

  // Corner offsets 31A, 31B and 23B
  logic [PRODUCT_WIDTH-1:0] a31;
  logic [PRODUCT_WIDTH-1:0] b31;
  logic [PRODUCT_WIDTH-1:0] b23;
  logic [PRODUCT_WIDTH-1:0] b23_sum;
  logic [PRODUCT_WIDTH-1:0] b23_carry;

  assign a31 = (a_wide << 5) - a_wide;
  assign b31 = (b_wide << 5) - b_wide;

  // 23B is 16B + 8B - B, with the +1 of the negation in the free carry bit
  carry_save_adder #(.WIDTH(PRODUCT_WIDTH)) u_b23 (
    .a(b_wide << 4), .b(b_wide << 3), .c(~b_wide), .sum(b23_sum), .carry(b23_carry)
  );

  assign b23 = b23_sum + (b23_carry | PRODUCT_WIDTH'(1));

  // Stage 1
  logic                     stage1_valid;
  logic [2:0]               stage1_edge;
  logic [31:0]              stage1_c;
  logic [PRODUCT_WIDTH-1:0] stage1_product_sum;
  logic [PRODUCT_WIDTH-1:0] stage1_product_carry;
  logic [PRODUCT_WIDTH-1:0] stage1_a31;
  logic [PRODUCT_WIDTH-1:0] stage1_b_offset;
  logic                     stage1_a_negative;
  logic                     stage1_b_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_edge          <= beat_edge;
    stage1_c             <= c;
    stage1_product_sum   <= tree_sum[7];
    stage1_product_carry <= tree_carry[7];
    stage1_a31           <= a31;
    stage1_b_offset      <= (start_row == 5'd18) ? b23 : b31;
    stage1_a_negative    <= a[15];
    stage1_b_negative    <= b[15];
  end

  // Low half of the product and the offsets of the two corners
  localparam int HALF = PRODUCT_WIDTH / 2;

  logic [HALF:0]            product_low;
  logic [PRODUCT_WIDTH-1:0] offset_max;
  logic [PRODUCT_WIDTH-1:0] offset_min;

  assign product_low = {1'b0, stage1_product_sum[HALF-1:0]} + {1'b0, stage1_product_carry[HALF-1:0]};
  assign offset_max  = (stage1_a_negative ? '0 : stage1_a31) + (stage1_b_negative ? '0 : stage1_b_offset);
  assign offset_min  = (stage1_a_negative ? stage1_a31 : '0) + (stage1_b_negative ? stage1_b_offset : '0);

  // Stage 2
  logic                     stage2_valid;
  logic [2:0]               stage2_edge;
  logic [31:0]              stage2_c;
  logic [HALF:0]            stage2_product_low;
  logic [HALF-1:0]          stage2_sum_high;
  logic [HALF-1:0]          stage2_carry_high;
  logic [PRODUCT_WIDTH-1:0] stage2_offset_max;
  logic [PRODUCT_WIDTH-1:0] stage2_offset_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_edge        <= stage1_edge;
    stage2_c           <= stage1_c;
    stage2_product_low <= product_low;
    stage2_sum_high    <= stage1_product_sum[PRODUCT_WIDTH-1:HALF];
    stage2_carry_high  <= stage1_product_carry[PRODUCT_WIDTH-1:HALF];
    stage2_offset_max  <= offset_max;
    stage2_offset_min  <= offset_min;
  end

  // High half of the product
  logic [HALF-1:0] product_high;

  assign product_high = stage2_sum_high + stage2_carry_high + HALF'(stage2_product_low[HALF]);

  // Stage 3
  logic                     stage3_valid;
  logic [2:0]               stage3_edge;
  logic [31:0]              stage3_c;
  logic [PRODUCT_WIDTH-1:0] stage3_product;
  logic [PRODUCT_WIDTH-1:0] stage3_offset_max;
  logic [PRODUCT_WIDTH-1:0] stage3_offset_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_edge       <= stage2_edge;
    stage3_c          <= stage2_c;
    stage3_product    <= {product_high, stage2_product_low[HALF-1:0]};
    stage3_offset_max <= stage2_offset_max;
    stage3_offset_min <= stage2_offset_min;
  end

  // C + 32 (A*tx0 + B*ty0) + offset
  logic [WIDTH-1:0] c_wide;
  logic [WIDTH-1:0] product_wide;
  logic [WIDTH-1:0] max_sum;
  logic [WIDTH-1:0] max_carry;
  logic [WIDTH-1:0] min_sum;
  logic [WIDTH-1:0] min_carry;

  assign c_wide       = WIDTH'(signed'(stage3_c));
  assign product_wide = WIDTH'(signed'(stage3_product)) << 5;

  carry_save_adder #(.WIDTH(WIDTH)) u_start_max (
    .a(c_wide), .b(product_wide), .c(WIDTH'(signed'(stage3_offset_max))), .sum(max_sum), .carry(max_carry)
  );
  carry_save_adder #(.WIDTH(WIDTH)) u_start_min (
    .a(c_wide), .b(product_wide), .c(WIDTH'(signed'(stage3_offset_min))), .sum(min_sum), .carry(min_carry)
  );

  assign start_valid = stage3_valid;
  assign start_edge  = stage3_edge;
  assign start_max   = max_sum + max_carry;
  assign start_min   = min_sum + min_carry;
  assign busy        = stage1_valid | stage2_valid | stage3_valid;

endmodule
