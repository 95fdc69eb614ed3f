// Four-state check that no control output of the binner is unknown once reset has acted
`timescale 1ns/1ps
module reset_xcheck_tb;
  localparam int SCAN_CHAINS = binner_pkg::SCAN_CHAINS;

  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 1;
  reg presetn = 1;
  reg hub_valid = 0;
  reg [63:0] hub_data = 0;
  reg bin_ready = 0;
  reg pool_read = 0;
  reg [9:0] pool_addr = 0;
  reg psel = 0;
  reg penable = 0;
  reg pwrite = 0;
  reg [11:0] paddr = 0;
  reg [31:0] pwdata = 0;
  reg test_mode = 0;
  reg scan_en = 0;
  reg [SCAN_CHAINS-1:0] scan_in = 0;

  wire hub_ready;
  wire bin_valid;
  wire [127:0] bin_data;
  wire pool_ready;
  wire [31:0] pool_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [SCAN_CHAINS-1:0] scan_out;

  binner dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hub_valid(hub_valid),
    .hub_ready(hub_ready),
    .hub_data(hub_data),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .pool_read(pool_read),
    .pool_ready(pool_ready),
    .pool_addr(pool_addr),
    .pool_data(pool_data),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #6.0 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // The resets fall after time 0, so that their edges reach every flop, and outputs are judged from then on
  reg checking = 0;
  integer unknown = 0;

  task check_outputs;
    if (checking && ^{hub_ready, bin_valid, pool_ready, pready, pslverr, scan_out} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("XCHECK unknown output at %t: hub_ready %b bin_valid %b pool_ready %b pready %b pslverr %b scan_out %b",
                 $realtime, hub_ready, bin_valid, pool_ready, pready, pslverr, scan_out);
    end
  endtask

  always @(negedge clk)
    check_outputs;

  always @(negedge pclk)
    check_outputs;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1.0;
    rst_n = 0;
    presetn = 0;
    #1.0;
    checking = 1;
    #98.3;
    presetn = 1;
    #7.1;
    rst_n = 1;
    repeat (400) @(negedge clk);
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d samples with an unknown control output", unknown);
    end
    $finish;
  end
endmodule
