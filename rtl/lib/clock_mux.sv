// Test clock multiplexer, select 1 takes clk1
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The hd library has no clock mux cell, and mux2_2 stands in for one
  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
