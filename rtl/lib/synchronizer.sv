// Multi-flop synchronizer for one level signal entering the clk domain
module synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
