// Memory self-test sequencer in the core clock domain.
// A start first holds the intake and waits until the binner has drained, then
// switches the selected collars to their march engines and waits for every
// selected engine. Afterwards it hands the collars back and requests the same
// clear as FRAME, because the march has destroyed the tile state, pools and store.
module bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_reset_n_core,
  input  logic       bist_start,
  input  logic [7:0] bist_mask,
  output logic       bist_busy,
  output logic       bist_end,
  output logic [7:0] bist_done,
  output logic [7:0] bist_fail,
  output logic       intake_hold,
  input  logic       drained,
  output logic [7:0] bist_select,
  output logic [7:0] engine_start,
  input  logic [7:0] engine_done,
  input  logic [7:0] engine_fail,
  output logic       clear_request,
  input  logic       clear_done,
  output logic       pool_blocked
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    BLOCK,
    SELECT,
    LAUNCH,
    MARCH,
    RELEASE,
    CLEAR
  } state_t;

  // Drained must stay high this long, because it lags a header taken just as the hold rises
  localparam logic [3:0] QUIET_CYCLES = 4'd15;
  // Pool reads taken before pool_ready fell reach the macro within three cycles
  localparam logic [3:0] SETTLE_CYCLES = 4'd3;

  state_t     state;
  logic [7:0] mask;
  logic       aborted;
  logic [3:0] count;
  logic       clear_done_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      mask                <= '0;
      aborted             <= 1'b0;
      count               <= '0;
      clear_done_previous <= 1'b0;
      bist_busy           <= 1'b0;
      bist_end            <= 1'b0;
      bist_done           <= '0;
      bist_fail           <= '0;
      intake_hold         <= 1'b0;
      bist_select         <= '0;
      engine_start        <= '0;
      clear_request       <= 1'b0;
      pool_blocked        <= 1'b0;
    end else begin
      bist_end            <= 1'b0;
      engine_start        <= '0;
      clear_request       <= 1'b0;
      clear_done_previous <= clear_done;

      // APB reset stops the test but never skips the drain and clear
      if (!apb_reset_n_core && (state != IDLE)) begin
        aborted <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (bist_start && apb_reset_n_core && (bist_mask != '0)) begin
            state       <= DRAIN;
            mask        <= bist_mask;
            aborted     <= 1'b0;
            count       <= '0;
            bist_busy   <= 1'b1;
            bist_done   <= '0;
            bist_fail   <= '0;
            intake_hold <= 1'b1;
          end
        end

        DRAIN: begin
          if (!drained) begin
            count <= '0;
          end else if (count != QUIET_CYCLES) begin
            count <= count + 4'd1;
          end else if (aborted || !apb_reset_n_core) begin
            state <= RELEASE;
            count <= '0;
          end else begin
            state        <= BLOCK;
            count        <= '0;
            pool_blocked <= mask[2] || mask[3];
          end
        end

        BLOCK: begin
          if (aborted || !apb_reset_n_core) begin
            state <= RELEASE;
            count <= '0;
          end else if (count != SETTLE_CYCLES) begin
            count <= count + 4'd1;
          end else begin
            state       <= SELECT;
            bist_select <= mask;
          end
        end

        SELECT: begin
          state        <= LAUNCH;
          engine_start <= mask;
        end

        // Engines drop done one cycle after their start, so done is not sampled here
        LAUNCH: begin
          state <= MARCH;
        end

        MARCH: begin
          if (aborted || !apb_reset_n_core) begin
            state       <= RELEASE;
            count       <= '0;
            bist_select <= '0;
          end else if ((engine_done & mask) == mask) begin
            state       <= RELEASE;
            count       <= '0;
            bist_select <= '0;
            bist_done   <= mask;
            bist_fail   <= engine_fail & mask;
          end
        end

        RELEASE: begin
          bist_select <= '0;
          if (count != SETTLE_CYCLES) begin
            count <= count + 4'd1;
          end else begin
            state         <= CLEAR;
            pool_blocked  <= 1'b0;
            clear_request <= 1'b1;
          end
        end

        // A rising edge of clear_done ends the sweep, whether it is a pulse or a level
        CLEAR: begin
          if (clear_done && !clear_done_previous) begin
            state       <= IDLE;
            bist_busy   <= 1'b0;
            bist_end    <= 1'b1;
            intake_hold <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
