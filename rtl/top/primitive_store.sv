// Ring buffer of 64-bit primitive beats in store0 (bits 31:0) and store1
// (bits 63:32). Beats are written at the write pointer and offered to the
// broadcast up to the commit pointer, which only moves past whole primitives.
// The room flag keeps three beats spare for the hub stream's registered
// handshake, so a write never meets the slot being read.
module primitive_store
  import binner_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // Intake side
  input  logic                        write,
  input  logic [63:0]                 write_data,
  input  logic                        commit,
  output logic                        room,

  // Broadcast side
  output logic                        available,
  input  logic                        read,
  output logic                        read_valid,
  output logic [63:0]                 read_data,
  output logic                        empty,

  // Collars
  output logic                        memory_write,
  output logic [STORE_ADDR_WIDTH-1:0] memory_write_addr,
  output logic [31:0]                 memory_write_low,
  output logic [31:0]                 memory_write_high,
  output logic                        memory_read,
  output logic [STORE_ADDR_WIDTH-1:0] memory_read_addr,
  input  logic [31:0]                 memory_read_low,
  input  logic [31:0]                 memory_read_high
);

  localparam int STORE_WORDS = 1 << STORE_ADDR_WIDTH;
  localparam int SPARE_BEATS = 3;

  // Pointers carry one wrap bit above the address
  logic [STORE_ADDR_WIDTH:0] write_pointer;
  logic [STORE_ADDR_WIDTH:0] commit_pointer;
  logic [STORE_ADDR_WIDTH:0] read_pointer;
  logic [STORE_ADDR_WIDTH:0] write_pointer_next;
  logic [STORE_ADDR_WIDTH:0] read_pointer_next;
  logic [STORE_ADDR_WIDTH:0] used_next;
  logic                      read_stage;

  assign write_pointer_next = write_pointer + {{STORE_ADDR_WIDTH{1'b0}}, write};
  assign read_pointer_next  = read_pointer + {{STORE_ADDR_WIDTH{1'b0}}, read};
  assign used_next          = write_pointer_next - read_pointer_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_pointer   <= '0;
      room           <= 1'b0;
    end else if (clear) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_pointer   <= '0;
      room           <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      if (commit) begin
        commit_pointer <= write_pointer_next;
      end
      room <= used_next <= (STORE_ADDR_WIDTH + 1)'(STORE_WORDS - SPARE_BEATS);
    end
  end

  assign available = read_pointer != commit_pointer;
  assign empty     = read_pointer == write_pointer;

  // Memory ports
  assign memory_write      = write;
  assign memory_write_addr = write_pointer[STORE_ADDR_WIDTH-1:0];
  assign memory_write_low  = write_data[31:0];
  assign memory_write_high = write_data[63:32];
  assign memory_read       = read;
  assign memory_read_addr  = read_pointer[STORE_ADDR_WIDTH-1:0];
  assign read_data         = {memory_read_high, memory_read_low};

  // Read latency of the collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_stage <= read;
      read_valid <= read_stage;
    end
  end

  // Reads stay behind the commit pointer
  assert property (@(posedge clk) !(read && !available));

endmodule
