// Tile class from the corner signs of the active edges
module tile_classifier #(
  parameter int EDGES = 8
) (
  input  logic [EDGES-1:0] active,
  input  logic [EDGES-1:0] max_negative,
  input  logic [EDGES-1:0] min_negative,
  input  logic             in_box,
  output logic [1:0]       tile_class
);

  localparam logic [1:0] CLASS_EMPTY   = 2'd0;
  localparam logic [1:0] CLASS_FULL    = 2'd1;
  localparam logic [1:0] CLASS_PARTIAL = 2'd2;

  logic empty;
  logic full;

  assign empty = !in_box || |(active & max_negative);
  assign full  = !(|(active & min_negative));

  assign tile_class = empty ? CLASS_EMPTY : (full ? CLASS_FULL : CLASS_PARTIAL);

endmodule
