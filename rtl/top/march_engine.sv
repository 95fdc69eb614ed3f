// March C- engine for one dual-port SRAM macro.
// The sequencer walks the six March C- elements, one operation per cycle,
// writing through port 0 and reading through port 1 as the binner does in
// operation. Port 0's read data (dout0) is left unread, because nothing reads
// through port 0 outside the self-test. Read data leaves the macro after the
// falling edge, so it is captured at the next rising edge and compared one
// cycle later, with the expected value carried down a short pipeline.
module march_engine #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  abort,
  output logic                  done,
  output logic                  fail,
  output logic                  csb0,
  output logic                  web0,
  output logic [3:0]            wmask0,
  output logic [ADDR_WIDTH-1:0] addr0,
  output logic [31:0]           din0,
  input  logic [31:0]           dout0,
  output logic                  csb1,
  output logic [ADDR_WIDTH-1:0] addr1,
  input  logic [31:0]           dout1
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Sequencer state
  logic                  active;
  logic                  running;
  logic [2:0]            element;
  logic                  second_operation;
  logic [ADDR_WIDTH-1:0] address;

  // Macro pins
  logic                  issue;
  logic                  write_value;
  logic [ADDR_WIDTH-1:0] address_out;

  // Check pipeline
  logic        check_issue;
  logic        expect_issue;
  logic        check_sample;
  logic        expect_sample;
  logic        check_capture;
  logic        expect_capture;
  logic [31:0] read_data;
  logic        mismatch;

  // Operation decode
  logic operation_write;
  logic operation_value;
  logic descending;
  logic two_operations;
  logic last_address;
  logic next_descending;

  always_comb begin
    operation_write = 1'b0;
    operation_value = 1'b0;
    case (element)
      3'd0: begin
        operation_write = 1'b1;
      end
      3'd1, 3'd3: begin
        operation_write = second_operation;
        operation_value = second_operation;
      end
      3'd2, 3'd4: begin
        operation_write = second_operation;
        operation_value = !second_operation;
      end
      default: begin
        operation_write = 1'b0;
      end
    endcase
  end

  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign two_operations  = (element >= 3'd1) && (element <= 3'd4);
  assign last_address    = descending ? (address == '0) : (address == '1);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      running          <= 1'b0;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= '0;
      done             <= 1'b0;
      fail             <= 1'b0;
    end else if (abort) begin
      active  <= 1'b0;
      running <= 1'b0;
      done    <= 1'b0;
    end else if (start) begin
      active           <= 1'b1;
      running          <= 1'b1;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= '0;
      done             <= 1'b0;
      fail             <= 1'b0;
    end else begin
      if (running) begin
        if (two_operations && !second_operation) begin
          second_operation <= 1'b1;
        end else begin
          second_operation <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= next_descending ? '1 : '0;
          end
        end
      end

      // Compare stage
      if (check_capture && mismatch) begin
        fail <= 1'b1;
      end

      // Finish once the last read has been compared
      if (active && !running && !check_issue && !check_sample && !check_capture) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // Issue stage
  assign issue = running && !abort && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0         <= 1'b1;
      web0         <= 1'b1;
      write_value  <= 1'b0;
      csb1         <= 1'b1;
      address_out  <= '0;
      check_issue  <= 1'b0;
      expect_issue <= 1'b0;
    end else begin
      csb0         <= !(issue && operation_write);
      web0         <= !(issue && operation_write);
      csb1         <= !(issue && !operation_write);
      check_issue  <= issue && !operation_write;
      if (running) begin
        write_value  <= operation_value;
        address_out  <= address;
        expect_issue <= operation_value;
      end
    end
  end

  // Sample and capture stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sample   <= 1'b0;
      expect_sample  <= 1'b0;
      check_capture  <= 1'b0;
      expect_capture <= 1'b0;
      read_data      <= '0;
    end else begin
      check_sample   <= check_issue && !abort;
      expect_sample  <= expect_issue;
      check_capture  <= check_sample && !abort;
      expect_capture <= expect_sample;
      if (check_sample) begin
        read_data <= dout1;
      end
    end
  end

  // Compare
  assign mismatch = read_data != {32{expect_capture}};

  assign wmask0 = 4'hF;
  assign addr0  = address_out;
  assign din0   = {32{write_value}};
  assign addr1  = address_out;

endmodule
