// Link queue: node addresses granted ahead of use and the node write requests
//
// The allocator grants addresses into a queue of LINK_QUEUE_DEPTH entries and the merge stage takes them in
// order. Each request uses one of LINK_CREDITS credits until its write is done. A frame sweep empties the queue
// at its first tile and drops every grant until its last, because the pool restarts from address 0 after it.
module link_queue
  import binner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Allocator, from the lane's input registers
  input  logic        grant_valid,
  input  logic [9:0]  grant_address,
  input  logic        exhausted,
  input  logic        done,

  // Merge stage
  input  logic        frame_begin,
  input  logic        frame_active,
  input  logic        take,
  input  logic [31:0] node_word,
  output logic        address_ready,
  output logic [9:0]  address,
  output logic        credit_ready,
  output logic        pool_exhausted,

  // Node write request
  output logic        link_valid,
  output logic [9:0]  link_addr,
  output logic [31:0] link_data,

  output logic        busy
);

  localparam int COUNT_WIDTH  = $clog2(LINK_QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(LINK_CREDITS + 1);

  // Granted addresses
  logic [COUNT_WIDTH-1:0] count;
  logic [9:0]             entry [LINK_QUEUE_DEPTH];
  logic                   accept;

  assign accept = grant_valid && !frame_begin && !frame_active && (count < COUNT_WIDTH'(LINK_QUEUE_DEPTH) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (frame_begin) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(accept) - COUNT_WIDTH'(take);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      if (accept && (take ? (COUNT_WIDTH'(i) == count - 1'b1) : (COUNT_WIDTH'(i) == count))) begin
        entry[i] <= grant_address;
      end else if (take && i < LINK_QUEUE_DEPTH - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  assign address_ready = count != '0;
  assign address       = entry[0];

  // The pool flag of the frame before stays high until the allocator restarts, which can be after this lane's
  // own frame sweep, so the flag counts only once a grant of the new frame has arrived.
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (frame_begin) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b1;
    end
  end

  assign pool_exhausted = exhausted && armed;

  // Write credits
  logic [CREDIT_WIDTH-1:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_WIDTH'(take) - CREDIT_WIDTH'(done);
    end
  end

  assign credit_ready = outstanding < CREDIT_WIDTH'(LINK_CREDITS);

  // Request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_addr  <= '0;
      link_data  <= '0;
    end else begin
      link_valid <= take;
      if (take) begin
        link_addr <= entry[0];
        link_data <= node_word;
      end
    end
  end

  assign busy = outstanding != '0;

endmodule
