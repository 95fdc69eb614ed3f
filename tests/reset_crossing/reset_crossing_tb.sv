// Reset crossings: a reset falls at a chosen edge of the other domain's clock,
// during a self-test or an APB write, and each register that samples the other
// domain's reset sees the fall at that edge or one edge later, at random.
//
// Two copies of the binner run on the same stimulus. The reset pin of dut falls
// just before the edge and that of late just after it, so at that edge late's
// registers take the value that dut's would have taken had they missed the
// fall. Right after the edge every bit of the registers listed in
// reset_crossing_registers.svh takes dut's or late's value at random. From then
// on only dut is checked, and at every pclk edge where the first stage of dut's
// end or acknowledge synchronizer takes a new value it may keep its old one for
// one more edge, at random, so that those events reach the pclk domain one edge
// before or after the reset view.
module reset_crossing_tb;

  localparam int SCAN_CHAINS = binner_pkg::SCAN_CHAINS;

  localparam bit [11:0] REGISTER_ID = 12'h000;
  localparam bit [11:0] REGISTER_STATUS = 12'h004;
  localparam bit [11:0] REGISTER_ERROR = 12'h008;
  localparam bit [11:0] REGISTER_BIST_START = 12'h010;
  localparam bit [11:0] REGISTER_BIST_STATUS = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4249_4E01;

  localparam bit [31:0] BANK0 = 32'h10;
  localparam bit [31:0] DONE_BANK0 = 32'h0000_0010;
  localparam bit [31:0] ABORTED = 32'h0002_0000;

  // Edges 1.7 ns apart at the closest, so that a fall 0.5 ns either side of an
  // edge of one clock has no edge of the other between
  localparam realtime CLK_HALF = 6.0;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_PHASE = 3.7;
  localparam realtime SPLIT = 0.5;

  localparam realtime RST_MIN = 24.0;
  localparam realtime PRESET_MIN = 40.0;

  localparam int HUB_READY_LIMIT = 1500;
  localparam int WAIT_LIMIT = 40;

  // Ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n_dut = 0;
  logic rst_n_late = 0;
  logic presetn_dut = 0;
  logic presetn_late = 0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic hub_ready_dut, hub_ready_late;
  logic bin_valid_dut, bin_valid_late;
  logic [127:0] bin_data_dut, bin_data_late;
  logic pool_ready_dut, pool_ready_late;
  logic [31:0] pool_data_dut, pool_data_late;
  logic [31:0] prdata_dut, prdata_late;
  logic pready_dut, pready_late;
  logic pslverr_dut, pslverr_late;
  logic [SCAN_CHAINS-1:0] scan_out_dut, scan_out_late;

  binner dut (
    .clk(clk), .rst_n(rst_n_dut), .pclk(pclk), .presetn(presetn_dut),
    .hub_valid(1'b0), .hub_ready(hub_ready_dut), .hub_data(64'd0),
    .bin_valid(bin_valid_dut), .bin_ready(1'b1), .bin_data(bin_data_dut),
    .pool_read(1'b0), .pool_ready(pool_ready_dut), .pool_addr(10'd0), .pool_data(pool_data_dut),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata_dut), .pready(pready_dut), .pslverr(pslverr_dut),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out_dut)
  );

  binner late (
    .clk(clk), .rst_n(rst_n_late), .pclk(pclk), .presetn(presetn_late),
    .hub_valid(1'b0), .hub_ready(hub_ready_late), .hub_data(64'd0),
    .bin_valid(bin_valid_late), .bin_ready(1'b1), .bin_data(bin_data_late),
    .pool_read(1'b0), .pool_ready(pool_ready_late), .pool_addr(10'd0), .pool_data(pool_data_late),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata_late), .pready(pready_late), .pslverr(pslverr_late),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out_late)
  );

  // Run settings
  string kind = "presetn";
  string scenario = "selftest";
  int first_phase = 0;
  int last_phase = 0;
  int phase_step = 1;
  int seed = 1;
  string where = "";
  int failures = 0;
  int split_registers = 0;
  bit twin = 1;
  int cycle = 0;
  int pcycle = 0;

  function automatic void fail(string reason);
    failures++;
    $display("CROSSING FAIL %s: %s (time %0.1f ns)", where, reason, $realtime);
  endfunction

  // Clocks
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // The copies stay alike until the split
  always @(negedge clk)
    if (twin && {hub_ready_dut, bin_valid_dut, bin_data_dut, pool_ready_dut, pool_data_dut, prdata_dut, pready_dut, pslverr_dut}
             !== {hub_ready_late, bin_valid_late, bin_data_late, pool_ready_late, pool_data_late, prdata_late, pready_late, pslverr_late})
      fail("the two copies differ at their ports before the reset");

  // Late resolution of the event synchronizers of dut
  bit late_events = 0;
  int late_resolutions = 0;
  logic end_first;
  logic acknowledge_first;

  always @(negedge pclk) begin
    end_first = dut.u_apb_registers.u_end_sync.sync_stage[0];
    acknowledge_first = dut.u_apb_registers.u_acknowledge_sync.sync_stage[0];
  end

  always @(posedge pclk) begin
    #(0.2);
    if (late_events && dut.u_apb_registers.u_end_sync.sync_stage[0] !== end_first && $urandom_range(0, 1) == 1) begin
      dut.u_apb_registers.u_end_sync.sync_stage[0] = end_first;
      late_resolutions++;
    end
    if (late_events && dut.u_apb_registers.u_acknowledge_sync.sync_stage[0] !== acknowledge_first
        && $urandom_range(0, 1) == 1) begin
      dut.u_apb_registers.u_acknowledge_sync.sync_stage[0] = acknowledge_first;
      late_resolutions++;
    end
  end

  // APB outputs of dut
  always @(posedge pclk)
    if (presetn_dut && pready_dut && !(psel && penable))
      fail("pready high outside an access phase");

  // Register split
  function automatic logic [63:0] pick(logic [63:0] on_time, logic [63:0] missed, output bit differed);
    logic [63:0] mask;
    mask = {$urandom, $urandom};
    differed = on_time != missed;
    return (on_time & ~mask) | (missed & mask);
  endfunction

`define SPLIT_REGISTER(path) \
  begin \
    bit differed; \
    if ($bits(dut.path) > 64) \
      $fatal(1, "register %s is wider than 64 bits", `"path`"); \
    dut.path = $bits(dut.path)'(pick(64'(dut.path), 64'(late.path), differed)); \
    split_registers += int'(differed); \
  end

`define SAME_REGISTER(path) \
  if (dut.path !== late.path) \
    fail({"the copies differ in ", `"path`", " before the reset"});

  `include "reset_crossing_registers.svh"

  // APB master, on dut's outputs
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit done);
    int waits;
    done = 0;
    error = 0;
    read_data = '0;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1;
    waits = 0;
    while (!pready_dut) begin
      @(negedge pclk);
      if (!presetn_dut) begin
        psel = 0;
        penable = 0;
        return;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h: pready low for %0d cycles", write ? "write" : "read", address, waits));
        psel = 0;
        penable = 0;
        return;
      end
    end
    read_data = prdata_dut;
    error = pslverr_dut;
    done = 1;
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    bit done;
    apb_access(0, address, '0, value, error, done);
    if (!done)
      fail($sformatf("read of %03h did not complete", address));
    else if (error)
      fail($sformatf("read of %03h: pslverr", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit expect_error);
    bit [31:0] unused;
    bit error;
    bit done;
    apb_access(1, address, value, unused, error, done);
    if (!done)
      fail($sformatf("write of %08h to %03h did not complete", value, address));
    else if (error != expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", value, address, error, expect_error));
  endtask

  // Waiting
  task automatic wait_hub_ready(int limit, output int waited);
    waited = 0;
    while (!(rst_n_dut && hub_ready_dut)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("hub_ready still low %0d cycles after the reset", limit));
        return;
      end
    end
  endtask

  task automatic wait_bist_idle(int limit, output bit [31:0] value);
    int start;
    start = cycle;
    forever begin
      apb_read(REGISTER_BIST_STATUS, value);
      if (!value[16] || failures > 0)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("BIST_STATUS busy %0d cycles on", limit));
        break;
      end
      repeat (8) @(negedge pclk);
    end
  endtask

  // Both copies from both resets, as at power-up
  task automatic bring_up();
    int waited;
    twin = 1;
    late_events = 0;
    late_resolutions = 0;
    rst_n_dut = 0;
    rst_n_late = 0;
    presetn_dut = 0;
    presetn_late = 0;
    psel = 0;
    penable = 0;
    #(100.0);
    presetn_dut = 1;
    presetn_late = 1;
    #(7.3);
    rst_n_dut = 1;
    rst_n_late = 1;
    wait_hub_ready(HUB_READY_LIMIT, waited);
    repeat (4) @(negedge clk);
  endtask

  // A reset of dut just before the next edge of the other domain's clock and of late just
  // after it, then the split of the registers that sample it, held low for length
  task automatic split_reset(realtime length);
    if (kind == "presetn")
      @(posedge clk);
    else
      @(posedge pclk);
    if (kind == "presetn")
      #(2.0 * CLK_HALF - SPLIT);
    else
      #(2.0 * PCLK_HALF - SPLIT);
    if (kind == "presetn") begin
      same_core();
      presetn_dut = 0;
    end else begin
      same_apb();
      rst_n_dut = 0;
    end
    twin = 0;
    late_events = kind == "rst_n";
    #(SPLIT + 0.2);
    split_registers = 0;
    if (kind == "presetn")
      split_core();
    else
      split_apb();
    #(SPLIT - 0.2);
    if (kind == "presetn")
      presetn_late = 0;
    else
      rst_n_late = 0;
    #(length - 2.0 * SPLIT);
    if (kind == "presetn")
      presetn_dut = 1;
    else
      rst_n_dut = 1;
  endtask

  function automatic realtime reset_length();
    realtime shortest;
    shortest = (kind == "presetn") ? PRESET_MIN : RST_MIN;
    return shortest + real'($urandom_range(0, 40));
  endfunction

  // A self-test of bank0 on dut alone, which must pass
  task automatic self_test_passes();
    bit [31:0] value;
    int waited;
    apb_write(REGISTER_BIST_START, BANK0, 0);
    wait_bist_idle(4000, value);
    if (value != DONE_BANK0)
      fail($sformatf("BIST_STATUS reads %08h after the next self-test, expected %08h", value, DONE_BANK0));
    wait_hub_ready(HUB_READY_LIMIT, waited);
    apb_read(REGISTER_STATUS, value);
    if (value != 32'h1)
      fail($sformatf("STATUS reads %08h after the next self-test, expected 00000001", value));
  endtask

  // What dut must show once the reset has ended
  task automatic check_after(input bit test_running);
    bit [31:0] value;
    int waited;
    wait_hub_ready(HUB_READY_LIMIT, waited);
    apb_read(REGISTER_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    wait_bist_idle(4000, value);
    if (kind == "presetn") begin
      if (value != 0)
        fail($sformatf("BIST_STATUS reads %08h after presetn, expected 0", value));
    end else if (scenario == "refused_write") begin
      if (value != 0)
        fail($sformatf("BIST_STATUS reads %08h after rst_n in a refused start, expected 0", value));
    end else if (test_running) begin
      if (value != ABORTED && value != DONE_BANK0)
        fail($sformatf("BIST_STATUS reads %08h after rst_n in a self-test, expected aborted or done", value));
    end else if (value != 0 && value != ABORTED && value != DONE_BANK0) begin
      fail($sformatf("BIST_STATUS reads %08h after rst_n", value));
    end
    repeat (8) @(negedge pclk);
    apb_read(REGISTER_STATUS, value);
    if (value != 32'h1)
      fail($sformatf("STATUS reads %08h once hub_ready is up, expected 00000001", value));
    apb_read(REGISTER_ERROR, value);
    if (value != 0)
      fail($sformatf("ERROR reads %08h", value));
    if (failures == 0)
      self_test_passes();
  endtask

  // The reset at the given edge of its clock after the start write has completed
  task automatic selftest_case(int phase);
    apb_write(REGISTER_BIST_START, BANK0, 0);
    if (kind == "presetn")
      repeat (phase) @(posedge clk);
    else
      repeat (phase) @(posedge pclk);
    split_reset(reset_length());
    check_after(1);
  endtask

  // A self-test that presetn stops on both copies, so that the core still ends it and
  // refuses the next start
  task automatic stopped_test();
    bit [31:0] value;
    bit error;
    bit done;
    apb_write(REGISTER_BIST_START, BANK0, 0);
    repeat (300) @(negedge clk);
    @(negedge pclk);
    #(2.1);
    presetn_dut = 0;
    presetn_late = 0;
    #(PRESET_MIN);
    presetn_dut = 1;
    presetn_late = 1;
    repeat (5) @(negedge pclk);
    apb_access(0, REGISTER_STATUS, '0, value, error, done);
    if (!done || !value[1])
      fail($sformatf("STATUS reads %08h after presetn in a self-test, expected bist", value));
  endtask

  // The reset at the given edge of its clock after the write's setup phase began
  task automatic write_case(int phase);
    bit [31:0] unused;
    bit error;
    bit done;
    bit [11:0] address;
    bit [31:0] data;
    address = (scenario == "error_write") ? REGISTER_ERROR : REGISTER_BIST_START;
    data = (scenario == "error_write") ? 32'h1f : BANK0;
    if (scenario == "refused_write")
      stopped_test();
    fork
      apb_access(1, address, data, unused, error, done);
      begin
        @(posedge psel);
        if (kind == "presetn")
          repeat (phase) @(posedge clk);
        else
          repeat (phase) @(posedge pclk);
        split_reset(reset_length());
      end
    join
    if (kind == "rst_n" && !done)
      fail("the write did not complete across rst_n");
    if (scenario == "refused_write" && done && !error)
      fail("a start refused while STATUS.bist is 1 completed without pslverr");
    check_after(0);
  endtask

  initial begin
    int phase;
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("first=%d", first_phase));
    void'($value$plusargs("last=%d", last_phase));
    void'($value$plusargs("step=%d", phase_step));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (kind != "presetn" && kind != "rst_n") begin
      $display("CROSSING FAIL unknown kind %s", kind);
      $finish;
    end
    for (phase = first_phase; phase <= last_phase; phase += phase_step) begin
      where = $sformatf("%s %s edge %0d", kind, scenario, phase);
      bring_up();
      case (scenario)
        "selftest": selftest_case(phase);
        "error_write", "start_write", "refused_write": write_case(phase);
        default: fail("unknown scenario");
      endcase
      $display("CROSSING %s: %0d late events, %0d registers split, %s", where, late_resolutions, split_registers,
               failures == 0 ? "pass" : "FAIL");
      if (failures > 0)
        break;
    end
    $display("%s", failures == 0 ? "CROSSING PASS" : "CROSSING FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e9);
    $display("CROSSING FAIL watchdog");
    $finish;
  end

endmodule
