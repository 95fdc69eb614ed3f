// Self-test timing probes, bound into the bench by scripts/test_description.sh
`timescale 1ns / 1ps

// Cycles from the edge that takes a march engine's start to the edge that sets done
module march_timing_probe #(
  parameter int ADDR_WIDTH = 9
) (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic abort,
  input logic done
);

  longint cycle = 0;
  longint begun = 0;
  bit     running = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || abort) begin
      running <= 0;
    end else if (start) begin
      begun   <= cycle;
      running <= 1;
    end else if (running && done) begin
      $display("MARCH %m words %0d cycles %0d", 1 << ADDR_WIDTH, cycle - begun - 1);
      running <= 0;
    end
  end

endmodule

// Cycles the controller spends in each state of one self-test, from the
// request to bist_end
module bist_timing_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic [7:0] mask,
  input logic       bist_end,
  input logic [7:0] bist_fail
);

  longint spent [8];
  bit     counting = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      counting <= 0;
    end else if (bist_end) begin
      $display("BIST mask %02h drain %0d block %0d select %0d march %0d release %0d clear %0d total %0d fail %02h",
               mask, spent[1], spent[2], spent[3] + spent[4], spent[5], spent[6], spent[7],
               spent[1] + spent[2] + spent[3] + spent[4] + spent[5] + spent[6] + spent[7], bist_fail);
      counting <= 0;
    end else if (state != 3'd0) begin
      if (!counting) begin
        foreach (spent[i]) spent[i] = 0;
        counting <= 1;
      end
      spent[state] = spent[state] + 1;
    end
  end

endmodule

bind march_engine march_timing_probe #(.ADDR_WIDTH(ADDR_WIDTH)) u_timing_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .start (start),
  .abort (abort),
  .done  (done)
);

bind bist_controller bist_timing_probe u_timing_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .state     (state),
  .mask      (mask),
  .bist_end  (bist_end),
  .bist_fail (bist_fail)
);
