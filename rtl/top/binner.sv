// Bentong-BIN tile binner: four binning lanes around the primitive store, the
// clip-list pools, the record merge and the APB and self-test control. The
// top's own logic is the intake, store, broadcast, allocators, merge and pool
// port, and every SRAM sits in a collar with its march engine beside it.
module binner
  import binner_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Hub stream
  input  logic                   hub_valid,
  output logic                   hub_ready,
  input  logic [63:0]            hub_data,

  // Bin records
  output logic                   bin_valid,
  input  logic                   bin_ready,
  output logic [127:0]           bin_data,

  // Pool port
  input  logic                   pool_read,
  output logic                   pool_ready,
  input  logic [9:0]             pool_addr,
  output logic [31:0]            pool_data,

  // APB
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clocks and resets
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_n_pclk_async;
  logic apb_reset_n_core_async;
  logic core_reset_n_pclk;
  logic apb_reset_n_core;

  clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Each domain's view of the other domain's reset. The reset synchronizer
  // holds a short pulse, but its output falls at any moment against its clock,
  // so it feeds only a two-flop synchronizer on the same clock, cleared by the
  // receiving domain's own reset; every register that uses the view as data
  // takes the synchronizer's output.
  reset_synchronizer u_core_reset_pclk (
    .clk       (apb_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n_pclk_async)
  );

  synchronizer u_core_reset_pclk_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_reset_n_pclk_async),
    .q     (core_reset_n_pclk)
  );

  reset_synchronizer u_apb_reset_core (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n_core_async)
  );

  synchronizer u_apb_reset_core_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_reset_n_core_async),
    .q     (apb_reset_n_core)
  );

  // Lane signals
  logic [LANES-1:0]                        cmd_ready;
  logic                                    cmd_valid;
  logic [63:0]                             cmd_data;
  logic [LANES-1:0]                        state_read;
  logic [LANES-1:0][BANK_ADDR_WIDTH-1:0]   state_read_addr;
  logic [LANES-1:0][31:0]                  state_read_data;
  logic [LANES-1:0]                        state_write;
  logic [LANES-1:0][BANK_ADDR_WIDTH-1:0]   state_write_addr;
  logic [LANES-1:0][31:0]                  state_write_data;
  logic [LANES-1:0]                        link_grant_valid;
  logic [1:0][9:0]                         link_grant_addr;
  logic [LANES-1:0]                        link_exhausted;
  logic [LANES-1:0]                        link_valid;
  logic [LANES-1:0][9:0]                   link_addr;
  logic [LANES-1:0][31:0]                  link_data;
  logic [LANES-1:0]                        link_done;
  logic [LANES-1:0]                        record_valid;
  logic [LANES-1:0][31:0]                  record_data;
  logic [LANES-1:0]                        record_almost_full;
  logic [LANES-1:0]                        status_busy;
  logic [LANES-1:0]                        status_frame;
  logic [LANES-1:0]                        status_push_error;
  logic [LANES-1:0]                        status_pop_error;
  logic [LANES-1:0]                        status_pool_error;

  // Control signals
  logic                                    intake_hold;
  logic                                    clear_request;
  logic                                    clear_done;
  logic                                    core_ready;
  logic                                    drained;
  logic                                    pool_blocked;
  logic [MEMORIES-1:0]                     bist_select;
  logic [MEMORIES-1:0]                     engine_start;
  logic [MEMORIES-1:0]                     engine_done;
  logic [MEMORIES-1:0]                     engine_fail;
  logic                                    bist_start;
  logic [MEMORIES-1:0]                     bist_mask;
  logic                                    bist_busy;
  logic                                    bist_end;
  logic [MEMORIES-1:0]                     bist_done;
  logic [MEMORIES-1:0]                     bist_fail;
  logic                                    error_push;
  logic                                    error_pop;
  logic                                    error_pool0;
  logic                                    error_pool1;
  logic                                    error_format;

  // Datapath signals
  logic                                    store_write;
  logic [63:0]                             store_write_data;
  logic                                    store_commit;
  logic                                    store_room;
  logic                                    store_available;
  logic                                    store_read;
  logic                                    store_read_valid;
  logic [63:0]                             store_read_data;
  logic                                    store_empty;
  logic                                    store_memory_write;
  logic [STORE_ADDR_WIDTH-1:0]             store_memory_write_addr;
  logic [1:0][31:0]                        store_memory_write_data;
  logic                                    store_memory_read;
  logic [STORE_ADDR_WIDTH-1:0]             store_memory_read_addr;
  logic [1:0][31:0]                        store_memory_read_data;
  logic                                    marker_push;
  logic [15:0]                             marker_id;
  logic                                    marker_full;
  logic [1:0]                              pool_write;
  logic [1:0][POOL_ADDR_WIDTH-1:0]         pool_write_addr;
  logic [1:0][31:0]                        pool_write_data;
  logic [1:0]                              pool_memory_read;
  logic [POOL_ADDR_WIDTH-1:0]              pool_memory_read_addr;
  logic [1:0][31:0]                        pool_memory_read_data;
  logic [1:0]                              allocator_empty;
  logic                                    intake_idle;
  logic                                    broadcast_idle;
  logic                                    merge_empty;

  // BIST side of the collars
  logic [MEMORIES-1:0]                     march_csb0;
  logic [MEMORIES-1:0]                     march_web0;
  logic [MEMORIES-1:0][3:0]                march_wmask0;
  logic [MEMORIES-1:0][8:0]                march_addr0;
  logic [MEMORIES-1:0][31:0]               march_din0;
  logic [MEMORIES-1:0][31:0]               march_dout0;
  logic [MEMORIES-1:0]                     march_csb1;
  logic [MEMORIES-1:0][8:0]                march_addr1;
  logic [MEMORIES-1:0][31:0]               march_dout1;

  // Intake and primitive store
  intake u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hub_valid        (hub_valid),
    .hub_ready        (hub_ready),
    .hub_data         (hub_data),
    .store_write      (store_write),
    .store_write_data (store_write_data),
    .store_commit     (store_commit),
    .store_room       (store_room),
    .intake_hold      (intake_hold),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .core_ready       (core_ready),
    .error_format     (error_format),
    .idle             (intake_idle)
  );

  primitive_store u_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear             (clear_request),
    .write             (store_write),
    .write_data        (store_write_data),
    .commit            (store_commit),
    .room              (store_room),
    .available         (store_available),
    .read              (store_read),
    .read_valid        (store_read_valid),
    .read_data         (store_read_data),
    .empty             (store_empty),
    .memory_write      (store_memory_write),
    .memory_write_addr (store_memory_write_addr),
    .memory_write_low  (store_memory_write_data[0]),
    .memory_write_high (store_memory_write_data[1]),
    .memory_read       (store_memory_read),
    .memory_read_addr  (store_memory_read_addr),
    .memory_read_low   (store_memory_read_data[0]),
    .memory_read_high  (store_memory_read_data[1])
  );

  sram_collar #(.ADDR_WIDTH (STORE_ADDR_WIDTH)) store0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_STORE0]),
    .write       (store_memory_write),
    .write_addr  (store_memory_write_addr),
    .write_data  (store_memory_write_data[0]),
    .read        (store_memory_read),
    .read_addr   (store_memory_read_addr),
    .read_data   (store_memory_read_data[0]),
    .bist_csb0   (march_csb0[MEMORY_STORE0]),
    .bist_web0   (march_web0[MEMORY_STORE0]),
    .bist_wmask0 (march_wmask0[MEMORY_STORE0]),
    .bist_addr0  (march_addr0[MEMORY_STORE0]),
    .bist_din0   (march_din0[MEMORY_STORE0]),
    .bist_dout0  (march_dout0[MEMORY_STORE0]),
    .bist_csb1   (march_csb1[MEMORY_STORE0]),
    .bist_addr1  (march_addr1[MEMORY_STORE0]),
    .bist_dout1  (march_dout1[MEMORY_STORE0])
  );

  sram_collar #(.ADDR_WIDTH (STORE_ADDR_WIDTH)) store1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_STORE1]),
    .write       (store_memory_write),
    .write_addr  (store_memory_write_addr),
    .write_data  (store_memory_write_data[1]),
    .read        (store_memory_read),
    .read_addr   (store_memory_read_addr),
    .read_data   (store_memory_read_data[1]),
    .bist_csb0   (march_csb0[MEMORY_STORE1]),
    .bist_web0   (march_web0[MEMORY_STORE1]),
    .bist_wmask0 (march_wmask0[MEMORY_STORE1]),
    .bist_addr0  (march_addr0[MEMORY_STORE1]),
    .bist_din0   (march_din0[MEMORY_STORE1]),
    .bist_dout0  (march_dout0[MEMORY_STORE1]),
    .bist_csb1   (march_csb1[MEMORY_STORE1]),
    .bist_addr1  (march_addr1[MEMORY_STORE1]),
    .bist_dout1  (march_dout1[MEMORY_STORE1])
  );

  // Broadcast
  broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .store_available  (store_available),
    .store_read       (store_read),
    .store_read_valid (store_read_valid),
    .store_read_data  (store_read_data),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .status_busy      (status_busy),
    .marker_push      (marker_push),
    .marker_id        (marker_id),
    .marker_full      (marker_full),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .idle             (broadcast_idle)
  );

  // Lanes and their banks
  lane u_lane0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_index         (2'd0),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_ready          (cmd_ready[0]),
    .state_read         (state_read[0]),
    .state_read_addr    (state_read_addr[0]),
    .state_read_data    (state_read_data[0]),
    .state_write        (state_write[0]),
    .state_write_addr   (state_write_addr[0]),
    .state_write_data   (state_write_data[0]),
    .link_grant_valid   (link_grant_valid[0]),
    .link_grant_addr    (link_grant_addr[0]),
    .link_exhausted     (link_exhausted[0]),
    .link_valid         (link_valid[0]),
    .link_addr          (link_addr[0]),
    .link_data          (link_data[0]),
    .link_done          (link_done[0]),
    .record_valid       (record_valid[0]),
    .record_data        (record_data[0]),
    .record_almost_full (record_almost_full[0]),
    .status_busy        (status_busy[0]),
    .status_frame       (status_frame[0]),
    .status_push_error  (status_push_error[0]),
    .status_pop_error   (status_pop_error[0]),
    .status_pool_error  (status_pool_error[0])
  );

  sram_collar #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_BANK0 + 0]),
    .write       (state_write[0]),
    .write_addr  (state_write_addr[0]),
    .write_data  (state_write_data[0]),
    .read        (state_read[0]),
    .read_addr   (state_read_addr[0]),
    .read_data   (state_read_data[0]),
    .bist_csb0   (march_csb0[MEMORY_BANK0 + 0]),
    .bist_web0   (march_web0[MEMORY_BANK0 + 0]),
    .bist_wmask0 (march_wmask0[MEMORY_BANK0 + 0]),
    .bist_addr0  (march_addr0[MEMORY_BANK0 + 0][BANK_ADDR_WIDTH-1:0]),
    .bist_din0   (march_din0[MEMORY_BANK0 + 0]),
    .bist_dout0  (march_dout0[MEMORY_BANK0 + 0]),
    .bist_csb1   (march_csb1[MEMORY_BANK0 + 0]),
    .bist_addr1  (march_addr1[MEMORY_BANK0 + 0][BANK_ADDR_WIDTH-1:0]),
    .bist_dout1  (march_dout1[MEMORY_BANK0 + 0])
  );

  lane u_lane1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_index         (2'd1),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_ready          (cmd_ready[1]),
    .state_read         (state_read[1]),
    .state_read_addr    (state_read_addr[1]),
    .state_read_data    (state_read_data[1]),
    .state_write        (state_write[1]),
    .state_write_addr   (state_write_addr[1]),
    .state_write_data   (state_write_data[1]),
    .link_grant_valid   (link_grant_valid[1]),
    .link_grant_addr    (link_grant_addr[0]),
    .link_exhausted     (link_exhausted[1]),
    .link_valid         (link_valid[1]),
    .link_addr          (link_addr[1]),
    .link_data          (link_data[1]),
    .link_done          (link_done[1]),
    .record_valid       (record_valid[1]),
    .record_data        (record_data[1]),
    .record_almost_full (record_almost_full[1]),
    .status_busy        (status_busy[1]),
    .status_frame       (status_frame[1]),
    .status_push_error  (status_push_error[1]),
    .status_pop_error   (status_pop_error[1]),
    .status_pool_error  (status_pool_error[1])
  );

  sram_collar #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_BANK0 + 1]),
    .write       (state_write[1]),
    .write_addr  (state_write_addr[1]),
    .write_data  (state_write_data[1]),
    .read        (state_read[1]),
    .read_addr   (state_read_addr[1]),
    .read_data   (state_read_data[1]),
    .bist_csb0   (march_csb0[MEMORY_BANK0 + 1]),
    .bist_web0   (march_web0[MEMORY_BANK0 + 1]),
    .bist_wmask0 (march_wmask0[MEMORY_BANK0 + 1]),
    .bist_addr0  (march_addr0[MEMORY_BANK0 + 1][BANK_ADDR_WIDTH-1:0]),
    .bist_din0   (march_din0[MEMORY_BANK0 + 1]),
    .bist_dout0  (march_dout0[MEMORY_BANK0 + 1]),
    .bist_csb1   (march_csb1[MEMORY_BANK0 + 1]),
    .bist_addr1  (march_addr1[MEMORY_BANK0 + 1][BANK_ADDR_WIDTH-1:0]),
    .bist_dout1  (march_dout1[MEMORY_BANK0 + 1])
  );

  lane u_lane2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_index         (2'd2),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_ready          (cmd_ready[2]),
    .state_read         (state_read[2]),
    .state_read_addr    (state_read_addr[2]),
    .state_read_data    (state_read_data[2]),
    .state_write        (state_write[2]),
    .state_write_addr   (state_write_addr[2]),
    .state_write_data   (state_write_data[2]),
    .link_grant_valid   (link_grant_valid[2]),
    .link_grant_addr    (link_grant_addr[1]),
    .link_exhausted     (link_exhausted[2]),
    .link_valid         (link_valid[2]),
    .link_addr          (link_addr[2]),
    .link_data          (link_data[2]),
    .link_done          (link_done[2]),
    .record_valid       (record_valid[2]),
    .record_data        (record_data[2]),
    .record_almost_full (record_almost_full[2]),
    .status_busy        (status_busy[2]),
    .status_frame       (status_frame[2]),
    .status_push_error  (status_push_error[2]),
    .status_pop_error   (status_pop_error[2]),
    .status_pool_error  (status_pool_error[2])
  );

  sram_collar #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_BANK0 + 2]),
    .write       (state_write[2]),
    .write_addr  (state_write_addr[2]),
    .write_data  (state_write_data[2]),
    .read        (state_read[2]),
    .read_addr   (state_read_addr[2]),
    .read_data   (state_read_data[2]),
    .bist_csb0   (march_csb0[MEMORY_BANK0 + 2]),
    .bist_web0   (march_web0[MEMORY_BANK0 + 2]),
    .bist_wmask0 (march_wmask0[MEMORY_BANK0 + 2]),
    .bist_addr0  (march_addr0[MEMORY_BANK0 + 2][BANK_ADDR_WIDTH-1:0]),
    .bist_din0   (march_din0[MEMORY_BANK0 + 2]),
    .bist_dout0  (march_dout0[MEMORY_BANK0 + 2]),
    .bist_csb1   (march_csb1[MEMORY_BANK0 + 2]),
    .bist_addr1  (march_addr1[MEMORY_BANK0 + 2][BANK_ADDR_WIDTH-1:0]),
    .bist_dout1  (march_dout1[MEMORY_BANK0 + 2])
  );

  lane u_lane3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_index         (2'd3),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_ready          (cmd_ready[3]),
    .state_read         (state_read[3]),
    .state_read_addr    (state_read_addr[3]),
    .state_read_data    (state_read_data[3]),
    .state_write        (state_write[3]),
    .state_write_addr   (state_write_addr[3]),
    .state_write_data   (state_write_data[3]),
    .link_grant_valid   (link_grant_valid[3]),
    .link_grant_addr    (link_grant_addr[1]),
    .link_exhausted     (link_exhausted[3]),
    .link_valid         (link_valid[3]),
    .link_addr          (link_addr[3]),
    .link_data          (link_data[3]),
    .link_done          (link_done[3]),
    .record_valid       (record_valid[3]),
    .record_data        (record_data[3]),
    .record_almost_full (record_almost_full[3]),
    .status_busy        (status_busy[3]),
    .status_frame       (status_frame[3]),
    .status_push_error  (status_push_error[3]),
    .status_pop_error   (status_pop_error[3]),
    .status_pool_error  (status_pool_error[3])
  );

  sram_collar #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_BANK0 + 3]),
    .write       (state_write[3]),
    .write_addr  (state_write_addr[3]),
    .write_data  (state_write_data[3]),
    .read        (state_read[3]),
    .read_addr   (state_read_addr[3]),
    .read_data   (state_read_data[3]),
    .bist_csb0   (march_csb0[MEMORY_BANK0 + 3]),
    .bist_web0   (march_web0[MEMORY_BANK0 + 3]),
    .bist_wmask0 (march_wmask0[MEMORY_BANK0 + 3]),
    .bist_addr0  (march_addr0[MEMORY_BANK0 + 3][BANK_ADDR_WIDTH-1:0]),
    .bist_din0   (march_din0[MEMORY_BANK0 + 3]),
    .bist_dout0  (march_dout0[MEMORY_BANK0 + 3]),
    .bist_csb1   (march_csb1[MEMORY_BANK0 + 3]),
    .bist_addr1  (march_addr1[MEMORY_BANK0 + 3][BANK_ADDR_WIDTH-1:0]),
    .bist_dout1  (march_dout1[MEMORY_BANK0 + 3])
  );

  // Scan chains of the top are stitched in the netlist
  assign scan_out[SCAN_CHAINS-1:4*LANES] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1:4*LANES];

  // Clip-list allocators and pools
  clip_allocator #(.POOL (0)) u_allocator0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .status_frame     (status_frame[1:0]),
    .link_grant_valid (link_grant_valid[1:0]),
    .link_grant_addr  (link_grant_addr[0]),
    .link_exhausted   (link_exhausted[1:0]),
    .link_valid       (link_valid[1:0]),
    .link_addr        (link_addr[1:0]),
    .link_data        (link_data[1:0]),
    .link_done        (link_done[1:0]),
    .pool_write       (pool_write[0]),
    .pool_write_addr  (pool_write_addr[0]),
    .pool_write_data  (pool_write_data[0]),
    .empty            (allocator_empty[0])
  );

  sram_collar #(.ADDR_WIDTH (POOL_ADDR_WIDTH)) pool0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_POOL0]),
    .write       (pool_write[0]),
    .write_addr  (pool_write_addr[0]),
    .write_data  (pool_write_data[0]),
    .read        (pool_memory_read[0]),
    .read_addr   (pool_memory_read_addr),
    .read_data   (pool_memory_read_data[0]),
    .bist_csb0   (march_csb0[MEMORY_POOL0]),
    .bist_web0   (march_web0[MEMORY_POOL0]),
    .bist_wmask0 (march_wmask0[MEMORY_POOL0]),
    .bist_addr0  (march_addr0[MEMORY_POOL0]),
    .bist_din0   (march_din0[MEMORY_POOL0]),
    .bist_dout0  (march_dout0[MEMORY_POOL0]),
    .bist_csb1   (march_csb1[MEMORY_POOL0]),
    .bist_addr1  (march_addr1[MEMORY_POOL0]),
    .bist_dout1  (march_dout1[MEMORY_POOL0])
  );

  clip_allocator #(.POOL (1)) u_allocator1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .status_frame     (status_frame[3:2]),
    .link_grant_valid (link_grant_valid[3:2]),
    .link_grant_addr  (link_grant_addr[1]),
    .link_exhausted   (link_exhausted[3:2]),
    .link_valid       (link_valid[3:2]),
    .link_addr        (link_addr[3:2]),
    .link_data        (link_data[3:2]),
    .link_done        (link_done[3:2]),
    .pool_write       (pool_write[1]),
    .pool_write_addr  (pool_write_addr[1]),
    .pool_write_data  (pool_write_data[1]),
    .empty            (allocator_empty[1])
  );

  sram_collar #(.ADDR_WIDTH (POOL_ADDR_WIDTH)) pool1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_select (bist_select[MEMORY_POOL1]),
    .write       (pool_write[1]),
    .write_addr  (pool_write_addr[1]),
    .write_data  (pool_write_data[1]),
    .read        (pool_memory_read[1]),
    .read_addr   (pool_memory_read_addr),
    .read_data   (pool_memory_read_data[1]),
    .bist_csb0   (march_csb0[MEMORY_POOL1]),
    .bist_web0   (march_web0[MEMORY_POOL1]),
    .bist_wmask0 (march_wmask0[MEMORY_POOL1]),
    .bist_addr0  (march_addr0[MEMORY_POOL1]),
    .bist_din0   (march_din0[MEMORY_POOL1]),
    .bist_dout0  (march_dout0[MEMORY_POOL1]),
    .bist_csb1   (march_csb1[MEMORY_POOL1]),
    .bist_addr1  (march_addr1[MEMORY_POOL1]),
    .bist_dout1  (march_dout1[MEMORY_POOL1])
  );

  pool_port u_pool_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pool_blocked     (pool_blocked),
    .pool_read        (pool_read),
    .pool_ready       (pool_ready),
    .pool_addr        (pool_addr),
    .pool_data        (pool_data),
    .memory_read      (pool_memory_read),
    .memory_read_addr (pool_memory_read_addr),
    .memory_read_data (pool_memory_read_data)
  );

  // Record merge
  record_merge u_merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_almost_full (record_almost_full),
    .marker_push        (marker_push),
    .marker_id          (marker_id),
    .marker_full        (marker_full),
    .bin_valid          (bin_valid),
    .bin_ready          (bin_ready),
    .bin_data           (bin_data),
    .empty              (merge_empty)
  );

  // Error events and drain status
  // PUSH and POP errors come from every lane for the same primitive, and the
  // sticky ERROR bits make one OR of the lanes enough.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_push  <= 1'b0;
      error_pop   <= 1'b0;
      error_pool0 <= 1'b0;
      error_pool1 <= 1'b0;
      drained     <= 1'b0;
    end else begin
      error_push  <= |status_push_error;
      error_pop   <= |status_pop_error;
      error_pool0 <= |status_pool_error[1:0];
      error_pool1 <= |status_pool_error[3:2];
      drained     <= intake_idle && store_empty && broadcast_idle && status_busy == '0 && merge_empty
                     && &allocator_empty;
    end
  end

  // APB registers and self-test
  apb_registers u_apb_registers (
    .pclk              (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .core_reset_n_pclk (core_reset_n_pclk),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .error_push        (error_push),
    .error_pop         (error_pop),
    .error_pool0       (error_pool0),
    .error_pool1       (error_pool1),
    .error_format      (error_format),
    .core_ready        (core_ready),
    .bist_start        (bist_start),
    .bist_mask         (bist_mask),
    .bist_busy         (bist_busy),
    .bist_end          (bist_end),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  bist_controller u_bist_controller (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_reset_n_core (apb_reset_n_core),
    .bist_start       (bist_start),
    .bist_mask        (bist_mask),
    .bist_busy        (bist_busy),
    .bist_end         (bist_end),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .intake_hold      (intake_hold),
    .drained          (drained),
    .bist_select      (bist_select),
    .engine_start     (engine_start),
    .engine_done      (engine_done),
    .engine_fail      (engine_fail),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .pool_blocked     (pool_blocked)
  );

  // March engines, one beside each macro
  march_engine #(.ADDR_WIDTH (STORE_ADDR_WIDTH)) u_march_store0 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[0]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[0]),
    .fail   (engine_fail[0]),
    .csb0   (march_csb0[0]),
    .web0   (march_web0[0]),
    .wmask0 (march_wmask0[0]),
    .addr0  (march_addr0[0]),
    .din0   (march_din0[0]),
    .dout0  (march_dout0[0]),
    .csb1   (march_csb1[0]),
    .addr1  (march_addr1[0]),
    .dout1  (march_dout1[0])
  );

  march_engine #(.ADDR_WIDTH (STORE_ADDR_WIDTH)) u_march_store1 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[1]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[1]),
    .fail   (engine_fail[1]),
    .csb0   (march_csb0[1]),
    .web0   (march_web0[1]),
    .wmask0 (march_wmask0[1]),
    .addr0  (march_addr0[1]),
    .din0   (march_din0[1]),
    .dout0  (march_dout0[1]),
    .csb1   (march_csb1[1]),
    .addr1  (march_addr1[1]),
    .dout1  (march_dout1[1])
  );

  march_engine #(.ADDR_WIDTH (POOL_ADDR_WIDTH)) u_march_pool0 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[2]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[2]),
    .fail   (engine_fail[2]),
    .csb0   (march_csb0[2]),
    .web0   (march_web0[2]),
    .wmask0 (march_wmask0[2]),
    .addr0  (march_addr0[2]),
    .din0   (march_din0[2]),
    .dout0  (march_dout0[2]),
    .csb1   (march_csb1[2]),
    .addr1  (march_addr1[2]),
    .dout1  (march_dout1[2])
  );

  march_engine #(.ADDR_WIDTH (POOL_ADDR_WIDTH)) u_march_pool1 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[3]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[3]),
    .fail   (engine_fail[3]),
    .csb0   (march_csb0[3]),
    .web0   (march_web0[3]),
    .wmask0 (march_wmask0[3]),
    .addr0  (march_addr0[3]),
    .din0   (march_din0[3]),
    .dout0  (march_dout0[3]),
    .csb1   (march_csb1[3]),
    .addr1  (march_addr1[3]),
    .dout1  (march_dout1[3])
  );

  march_engine #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) u_march_bank0 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[4]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[4]),
    .fail   (engine_fail[4]),
    .csb0   (march_csb0[4]),
    .web0   (march_web0[4]),
    .wmask0 (march_wmask0[4]),
    .addr0  (march_addr0[4][BANK_ADDR_WIDTH-1:0]),
    .din0   (march_din0[4]),
    .dout0  (march_dout0[4]),
    .csb1   (march_csb1[4]),
    .addr1  (march_addr1[4][BANK_ADDR_WIDTH-1:0]),
    .dout1  (march_dout1[4])
  );

  march_engine #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) u_march_bank1 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[5]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[5]),
    .fail   (engine_fail[5]),
    .csb0   (march_csb0[5]),
    .web0   (march_web0[5]),
    .wmask0 (march_wmask0[5]),
    .addr0  (march_addr0[5][BANK_ADDR_WIDTH-1:0]),
    .din0   (march_din0[5]),
    .dout0  (march_dout0[5]),
    .csb1   (march_csb1[5]),
    .addr1  (march_addr1[5][BANK_ADDR_WIDTH-1:0]),
    .dout1  (march_dout1[5])
  );

  march_engine #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) u_march_bank2 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[6]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[6]),
    .fail   (engine_fail[6]),
    .csb0   (march_csb0[6]),
    .web0   (march_web0[6]),
    .wmask0 (march_wmask0[6]),
    .addr0  (march_addr0[6][BANK_ADDR_WIDTH-1:0]),
    .din0   (march_din0[6]),
    .dout0  (march_dout0[6]),
    .csb1   (march_csb1[6]),
    .addr1  (march_addr1[6][BANK_ADDR_WIDTH-1:0]),
    .dout1  (march_dout1[6])
  );

  march_engine #(.ADDR_WIDTH (BANK_ADDR_WIDTH)) u_march_bank3 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (engine_start[7]),
    .abort  (!apb_reset_n_core),
    .done   (engine_done[7]),
    .fail   (engine_fail[7]),
    .csb0   (march_csb0[7]),
    .web0   (march_web0[7]),
    .wmask0 (march_wmask0[7]),
    .addr0  (march_addr0[7][BANK_ADDR_WIDTH-1:0]),
    .din0   (march_din0[7]),
    .dout0  (march_dout0[7]),
    .csb1   (march_csb1[7]),
    .addr1  (march_addr1[7][BANK_ADDR_WIDTH-1:0]),
    .dout1  (march_dout1[7])
  );

  // Bank addresses are one bit narrower than the store and pool addresses
  for (genvar bank = MEMORY_BANK0; bank < MEMORIES; bank++) begin : g_bank_address
    assign march_addr0[bank][8] = 1'b0;
    assign march_addr1[bank][8] = 1'b0;
  end

endmodule
