// APB register file, split between the pclk and clk domains.
// Reads complete without wait states from registers that are already in the
// pclk domain. Writes to ERROR and BIST_START travel to the core as a request
// toggle with held command data and complete when the core toggles its
// acknowledge back. Status, error and test results return through synchronizers.
module apb_registers (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_reset_n_pclk,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        error_push,
  input  logic        error_pop,
  input  logic        error_pool0,
  input  logic        error_pool1,
  input  logic        error_format,
  input  logic        core_ready,
  output logic        bist_start,
  output logic [7:0]  bist_mask,
  input  logic        bist_busy,
  input  logic        bist_end,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail
);

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h004;
  localparam logic [11:0] ADDRESS_ERROR       = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_START  = 12'h010;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4249_4E01;

  localparam logic [1:0] COMMAND_NONE  = 2'd0;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_START = 2'd2;

  // pclk domain
  logic       waiting;
  logic       command_toggle;
  logic [1:0] command_kind;
  logic [7:0] command_data;
  logic       busy;
  logic       aborted;
  logic [7:0] done_status;
  logic [7:0] fail_status;
  logic       end_expected;
  logic [1:0] answer_wait;
  logic       answer_refused;
  logic [1:0] end_wait;
  logic [7:0] ended_done;
  logic [7:0] ended_fail;

  // clk domain
  logic       request_seen;
  logic       refused;
  logic       end_toggle;
  logic [4:0] error_bits;

  // Synchronized views
  logic       request_sync;
  logic       acknowledge_sync;
  logic       end_sync;
  logic       ready_sync;
  logic       bist_busy_sync;
  logic [4:0] error_sync;

  // Crossings into pclk
  synchronizer u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (request_seen),
    .q     (acknowledge_sync)
  );

  synchronizer u_end_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (end_toggle),
    .q     (end_sync)
  );

  synchronizer u_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  synchronizer u_bist_busy_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (bist_busy),
    .q     (bist_busy_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_error_sync
    synchronizer u_error_sync (
      .clk   (pclk),
      .rst_n (apb_rst_n),
      .d     (error_bits[i]),
      .q     (error_sync[i])
    );
  end

  // Crossing into clk
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (command_toggle),
    .q     (request_sync)
  );

  // Read data and decode
  logic        transfer_start;
  logic        completing;
  logic        address_valid;
  logic        writable;
  logic [31:0] read_data;
  logic        acknowledged;
  logic        answered;
  logic        launch;
  logic        start_taken;
  logic        test_ended;
  logic        end_taken;

  always_comb begin
    address_valid = 1'b1;
    writable      = 1'b0;
    read_data     = '0;
    case (paddr)
      ADDRESS_ID: begin
        read_data = ID_VALUE;
      end
      ADDRESS_STATUS: begin
        read_data = {29'd0, !core_reset_n_pclk, busy || bist_busy_sync, core_reset_n_pclk && ready_sync};
      end
      ADDRESS_ERROR: begin
        read_data = {27'd0, error_sync};
        writable  = 1'b1;
      end
      ADDRESS_BIST_START: begin
        writable = 1'b1;
      end
      ADDRESS_BIST_STATUS: begin
        read_data = {14'd0, aborted, busy, fail_status, done_status};
      end
      default: begin
        address_valid = 1'b0;
      end
    endcase
  end

  // core_reset_n_pclk reads 0 from apb_rst_n until its synchronizer has sampled the
  // core's reset twice, so a transfer starts only from the third pclk edge after the
  // release. A setup phase that arrives earlier is taken from its access phase
  // instead, so that the transfer cannot hang.
  logic [1:0] view_settle;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      view_settle <= '0;
    end else begin
      view_settle <= {view_settle[0], 1'b1};
    end
  end

  assign transfer_start = psel && !pready && !waiting && view_settle[1];
  assign completing     = psel && penable && pready;
  assign acknowledged   = waiting && (answer_wait == '0) && (acknowledge_sync == command_toggle);
  assign answered       = answer_wait == 2'd3;

  // Writes that cross to the core. A BIST_START with a zero mask is not a request and
  // completes at once, as does an ERROR clear while the core is in reset.
  logic       write_error;
  logic       write_start;
  logic       write_clear;

  assign write_clear = (paddr == ADDRESS_ERROR) && core_reset_n_pclk;
  assign write_start = (paddr == ADDRESS_BIST_START) && (pwdata[7:0] != '0);
  assign write_error = !address_valid || !writable || (write_start && (busy || !core_reset_n_pclk));
  assign launch      = transfer_start && pwrite && !write_error && (write_clear || write_start);

  // APB handshake
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prdata  <= '0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      waiting <= 1'b0;
    end else if (completing) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (waiting) begin
      if (!core_reset_n_pclk) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= command_kind == COMMAND_START;
      end else if (answered) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= (command_kind == COMMAND_START) && answer_refused;
      end
    end else if (transfer_start) begin
      prdata  <= pwrite ? '0 : read_data;
      pready  <= !launch;
      pslverr <= pwrite ? write_error : !address_valid;
      waiting <= launch;
    end
  end

  // Command channel. A reset of either domain can leave the request toggle unequal to the
  // core's copy, and the core then sees one extra event. The kind is reset to NONE with the
  // toggle, so that event does nothing.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      command_toggle <= 1'b0;
      command_kind   <= COMMAND_NONE;
      command_data   <= '0;
    end else if (!core_reset_n_pclk) begin
      command_toggle <= 1'b0;
      command_kind   <= COMMAND_NONE;
      command_data   <= '0;
    end else if (launch) begin
      command_toggle <= !command_toggle;
      command_kind   <= write_start ? COMMAND_START : COMMAND_CLEAR;
      command_data   <= write_start ? pwdata[7:0] : {3'd0, pwdata[4:0]};
    end
  end

  // Core answers in flight. An acknowledge or an end of test is taken with the core's
  // held data (refused, bist_done, bist_fail) at the edge where its synchronizer shows
  // it, and acts three pclk edges later. A core reset clears that data at once but
  // reaches core_reset_n_pclk only through u_core_reset_pclk_sync. If it came before
  // the edge that took the data, the view falls within the next two edges, or three
  // where its first stage resolves late, and the reset branches act first.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      answer_wait    <= '0;
      answer_refused <= 1'b0;
    end else if (!core_reset_n_pclk || answered) begin
      answer_wait <= '0;
    end else if (answer_wait != '0) begin
      answer_wait <= answer_wait + 2'd1;
    end else if (acknowledged) begin
      answer_wait    <= 2'd1;
      answer_refused <= refused;
    end
  end

  assign test_ended = busy && (end_wait == '0) && (end_sync == end_expected);
  assign end_taken  = end_wait == 2'd3;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      end_wait   <= '0;
      ended_done <= '0;
      ended_fail <= '0;
    end else if (!core_reset_n_pclk || end_taken) begin
      end_wait <= '0;
    end else if (end_wait != '0) begin
      end_wait <= end_wait + 2'd1;
    end else if (test_ended) begin
      end_wait   <= 2'd1;
      ended_done <= bist_done;
      ended_fail <= bist_fail;
    end
  end

  // Self-test status. The core refuses a start while bist_end is high, so the end toggle
  // of an earlier test always reaches end_sync no later than the acknowledge of the next start.
  assign start_taken = answered && core_reset_n_pclk && (command_kind == COMMAND_START) && !answer_refused;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy         <= 1'b0;
      aborted      <= 1'b0;
      done_status  <= '0;
      fail_status  <= '0;
      end_expected <= 1'b0;
    end else if (!core_reset_n_pclk) begin
      busy <= 1'b0;
      if (busy) begin
        aborted <= 1'b1;
      end
    end else if (start_taken) begin
      busy         <= 1'b1;
      aborted      <= 1'b0;
      done_status  <= '0;
      fail_status  <= '0;
      end_expected <= !end_sync;
    end else if (end_taken) begin
      busy        <= 1'b0;
      done_status <= ended_done;
      fail_status <= ended_fail;
    end
  end

  // Core side of the command channel
  logic       request_event;
  logic [4:0] error_events;
  logic [4:0] error_clear;

  assign request_event = request_sync != request_seen;
  assign error_events  = {error_format, error_pool1, error_pool0, error_pop, error_push};
  assign error_clear   = (request_event && (command_kind == COMMAND_CLEAR)) ? command_data[4:0] : '0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      refused      <= 1'b0;
      bist_start   <= 1'b0;
      bist_mask    <= '0;
      end_toggle   <= 1'b0;
      error_bits   <= '0;
    end else begin
      bist_start <= 1'b0;
      if (request_event) begin
        request_seen <= request_sync;
        refused      <= 1'b0;
        if (command_kind == COMMAND_START) begin
          if (bist_busy || bist_end) begin
            refused <= 1'b1;
          end else begin
            bist_start <= 1'b1;
            bist_mask  <= command_data;
          end
        end
      end

      if (bist_end) begin
        end_toggle <= !end_toggle;
      end

      // Set wins over clear
      error_bits <= (error_bits & ~error_clear) | error_events;
    end
  end

endmodule
