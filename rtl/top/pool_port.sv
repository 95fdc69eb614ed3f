// Rasterizer read port of the two clip-list pools
module pool_port
  import binner_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pool_blocked,

  // Port pins
  input  logic                       pool_read,
  output logic                       pool_ready,
  input  logic [9:0]                 pool_addr,
  output logic [31:0]                pool_data,

  // Pool collars, port 1
  output logic [1:0]                 memory_read,
  output logic [POOL_ADDR_WIDTH-1:0] memory_read_addr,
  input  logic [1:0][31:0]           memory_read_data
);

  logic       read_q;
  logic       ready_q;
  logic [9:0] addr_q;
  logic       read_stage;
  logic [1:0] select_stage;
  logic       ready_settled;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      read_q  <= pool_read;
      ready_q <= pool_ready;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= pool_addr;
  end

  // Only the addressed pool is read
  assign memory_read[0]   = read_q && ready_q && !addr_q[9];
  assign memory_read[1]   = read_q && ready_q && addr_q[9];
  assign memory_read_addr = addr_q[POOL_ADDR_WIDTH-1:0];

  // Pool select follows the read through the macro and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= read_q && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q && ready_q) begin
      select_stage[0] <= addr_q[9];
    end
    if (read_stage) begin
      select_stage[1] <= select_stage[0];
    end
  end

  assign pool_data = memory_read_data[select_stage[1]];

  // Ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_settled <= 1'b0;
      pool_ready    <= 1'b0;
    end else begin
      ready_settled <= 1'b1;
      pool_ready    <= ready_settled && !pool_blocked;
    end
  end

endmodule
