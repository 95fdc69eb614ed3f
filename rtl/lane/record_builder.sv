// Record builder: tile records and the end-of-fill mark for the lane's record FIFO
//
// Every fill ends with one end-of-fill mark. When the fill's last tile also has a record, the mark follows in
// the next cycle and any fill tile at the merge stage waits for it, since the port takes one word per cycle.
module record_builder
  import binner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        merge_fill,
  input  logic        retire,
  input  logic        record_tile,
  input  logic        record_end,
  input  logic [31:0] record_word,
  output logic        hold,
  output logic        end_pending,
  output logic        record_valid,
  output logic [31:0] record_data
);

  localparam logic [31:0] END_MARK = {RECORD_END, 30'b0};

  assign hold = end_pending && merge_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending  <= 1'b0;
      record_valid <= 1'b0;
      record_data  <= '0;
    end else if (end_pending) begin
      end_pending  <= 1'b0;
      record_valid <= 1'b1;
      record_data  <= END_MARK;
    end else if (retire && merge_fill && record_tile) begin
      end_pending  <= record_end;
      record_valid <= 1'b1;
      record_data  <= record_word;
    end else if (retire && merge_fill && record_end) begin
      record_valid <= 1'b1;
      record_data  <= END_MARK;
    end else begin
      record_valid <= 1'b0;
    end
  end

endmodule
