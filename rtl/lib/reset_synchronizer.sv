// Reset synchronizer with asynchronous assertion and a two-flop release
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Scan test drives the reset straight from the pin so that ATPG controls it
  assign rst_n_out = test_mode ? rst_n_in : release_stage[1];

endmodule
