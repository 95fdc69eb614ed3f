// SRAM macro with its BIST input muxes and the port 1 capture register.
// Port 0 writes whole words for the function, port 1 reads. The macro drives
// its read data only after the falling edge, so the capture register is placed
// beside the macro and clocked at the next rising edge. The BIST side gets
// the raw outputs of both ports.
module sram_collar #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_select,

  // Function side
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [31:0]           write_data,
  input  logic                  read,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [31:0]           read_data,

  // BIST side
  input  logic                  bist_csb0,
  input  logic                  bist_web0,
  input  logic [3:0]            bist_wmask0,
  input  logic [ADDR_WIDTH-1:0] bist_addr0,
  input  logic [31:0]           bist_din0,
  output logic [31:0]           bist_dout0,
  input  logic                  bist_csb1,
  input  logic [ADDR_WIDTH-1:0] bist_addr1,
  output logic [31:0]           bist_dout1
);

  logic                  csb0;
  logic                  web0;
  logic [3:0]            wmask0;
  logic [ADDR_WIDTH-1:0] addr0;
  logic [31:0]           din0;
  logic [31:0]           dout0;
  logic                  csb1;
  logic [ADDR_WIDTH-1:0] addr1;
  logic [31:0]           dout1;
  logic                  read_pending;

  // Input muxes
  assign csb0   = bist_select ? bist_csb0   : !write;
  assign web0   = bist_select ? bist_web0   : 1'b0;
  assign wmask0 = bist_select ? bist_wmask0 : 4'b1111;
  assign addr0  = bist_select ? bist_addr0  : write_addr;
  assign din0   = bist_select ? bist_din0   : write_data;
  assign csb1   = bist_select ? bist_csb1   : !read;
  assign addr1  = bist_select ? bist_addr1  : read_addr;

  // Macro
  if (ADDR_WIDTH == 9) begin : macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0   (clk),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (wmask0),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .clk1   (clk),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
    );
  end else begin : macro
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0   (clk),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (wmask0),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .clk1   (clk),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
    );
  end

  // Capture of port 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read && !bist_select;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= dout1;
    end
  end

  assign bist_dout0 = dout0;
  assign bist_dout1 = dout1;

endmodule
