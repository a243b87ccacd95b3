// ============================================================================
// agc_engine.sv : per-window gain update of all sub-channels
// ============================================================================

module agc_engine
  import niwot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          window_start,
  input  logic                          lock_page,
  input  logic [PORTS-1:0]              page_valid,

  input  logic                          agc_enable,
  input  logic [LOGP_W-1:0]             agc_target,
  input  logic [GAIN_W-1:0]             agc_step,
  input  logic [15:0]                   agc_holdoff,
  input  logic                          init_done,

  output logic [PORTS-1:0]              eng_req,
  output logic [PORTS-1:0]              eng_we,
  output logic [PORTS-1:0]              eng_acc,
  output logic [PORTS-1:0][7:0]         eng_addr,
  output logic [PORTS-1:0][1:0]         eng_wmask,
  output logic [PORTS-1:0][31:0]        eng_wdata,
  output logic [PORTS-1:0]              eng_lock,
  input  logic [PORTS-1:0]              eng_gnt,
  input  logic [PORTS-1:0]              eng_rvalid,
  input  logic [PORTS-1:0][63:0]        eng_rdata,

  output logic                          hist_valid,
  output logic [LOGP_W-1:0]             hist_bin,
  output logic                          eng_busy
);

  localparam int        INDEX_W    = $clog2(SLOTS);
  localparam int        HOLD_W     = 16;
  localparam int        EXP_W      = 5;
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(SLOTS - 1);
  localparam logic [GAIN_W-1:0]  GAIN_MAX   = '1;

  typedef enum logic [3:0] {
    PORT_IDLE,
    PORT_ACC,
    PORT_GAIN,
    PORT_HOLD,
    PORT_NEXT,
    PORT_WAIT,
    PORT_WGAIN,
    PORT_WHOLD,
    PORT_GAP,
    PORT_PAUSE,
    PORT_DONE
  } port_state_t;

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic                 pass_start;
  logic                 pass_end;
  logic                 pass_page;
  logic [PORTS-1:0]     pass_valid;
  logic                 pass_agc;
  logic [LOGP_W-1:0]    target_q;
  logic [GAIN_W-1:0]    step_q;
  logic [HOLD_W-1:0]    holdoff_q;
  logic [PORTS-1:0]     port_done;

  logic                 select;
  logic                 x0_valid;
  logic                 x1_valid;
  logic                 x2_valid;

  // A window_start during a pass is ignored, because a pass is shorter than a window
  assign pass_start = window_start & init_done & (|page_valid) & ~eng_busy;
  assign pass_end   = eng_busy & (&port_done) & ~select & ~x0_valid & ~x1_valid & ~x2_valid & ~hist_valid;

  // Settings are held for the whole pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_busy   <= 1'b0;
      pass_page  <= 1'b0;
      pass_valid <= '0;
      pass_agc   <= 1'b0;
      target_q   <= '0;
      step_q     <= '0;
      holdoff_q  <= '0;
    end else begin
      if (pass_start) begin
        eng_busy   <= 1'b1;
        pass_page  <= ~lock_page;
        pass_valid <= page_valid;
        pass_agc   <= agc_enable;
        target_q   <= agc_target;
        step_q     <= agc_step;
        holdoff_q  <= agc_holdoff;
      end else if (pass_end) begin
        eng_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data buffers
  // --------------------------------------------------------------------------

  // Responses return in request order: accumulator, gain, hold-off and again,
  // or accumulators only for a port that is not updated. The accumulator word
  // of the next index is read ahead into the second buffer.
  // Buffers are indexed {port, buffer, parity} and {port, parity}. The new
  // gain and hold-off overwrite the words read, which X0 has already taken.
  logic [PORTS-1:0]     update;
  logic [POWER_W:0]     acc_word  [4*PORTS];
  logic [GAIN_W-1:0]    gain_word [2*PORTS];
  logic [HOLD_W-1:0]    hold_word [2*PORTS];

  assign update = pass_valid & {PORTS{pass_agc}};

  // --------------------------------------------------------------------------
  // Sub-channel scheduling
  // --------------------------------------------------------------------------

  port_state_t          state [PORTS];
  logic [INDEX_W-1:0]   index [PORTS];
  logic [PORTS-1:0]     data_ready;
  logic [PORTS-1:0]     index_done;
  logic [2*PORTS-1:0]   job_issued;
  logic [2*PORTS-1:0]   job_done;

  logic                 pick;
  logic [1:0]           pick_port;
  logic                 pick_parity;
  logic [1:0]           select_port;
  logic                 select_parity;
  logic                 select_buffer;

  // Lowest port first, even before odd
  always_comb begin
    pick        = 1'b0;
    pick_port   = '0;
    pick_parity = 1'b0;
    for (int job = 2 * PORTS - 1; job >= 0; job--) begin
      if (data_ready[job/2] && pass_valid[job/2] && !job_issued[job]) begin
        pick        = 1'b1;
        pick_port   = 2'(job / 2);
        pick_parity = (job % 2) == 1;
      end
    end
  end

  // The choice is registered ahead of the operand multiplexer, which has a wide fanout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select        <= 1'b0;
      select_port   <= '0;
      select_parity <= 1'b0;
      select_buffer <= 1'b0;
    end else begin
      select        <= pick;
      select_port   <= pick_port;
      select_parity <= pick_parity;
      select_buffer <= index[pick_port][0];
    end
  end

  // --------------------------------------------------------------------------
  // X0: operands of one sub-channel
  // --------------------------------------------------------------------------

  logic [1:0]           x0_port;
  logic                 x0_parity;
  logic [POWER_W-1:0]   x0_sum;
  logic                 x0_ovl;
  logic [GAIN_W-1:0]    x0_gain;
  logic [HOLD_W-1:0]    x0_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_valid  <= 1'b0;
      x0_port   <= '0;
      x0_parity <= 1'b0;
      x0_sum    <= '0;
      x0_ovl    <= 1'b0;
      x0_gain   <= '0;
      x0_hold   <= '0;
    end else begin
      x0_valid  <= select;
      x0_port   <= select_port;
      x0_parity <= select_parity;
      x0_sum    <= acc_word[{select_port, select_buffer, select_parity}][POWER_W-1:0];
      x0_ovl    <= acc_word[{select_port, select_buffer, select_parity}][POWER_W];
      x0_gain   <= gain_word[{select_port, select_parity}];
      x0_hold   <= hold_word[{select_port, select_parity}];
    end
  end

  // --------------------------------------------------------------------------
  // X1: log-power, 5.3 bits of log2
  // --------------------------------------------------------------------------

  logic [EXP_W-1:0]     exponent;
  logic [2:0]           below_lead;
  logic [LOGP_W-1:0]    logp;

  // Leading one of the sum, zero for an empty sum
  always_comb begin
    exponent = '0;
    for (int i = 0; i < POWER_W; i++) begin
      if (x0_sum[i]) begin
        exponent = EXP_W'(i);
      end
    end
  end

  // The three bits below the leading one, with zeros shifted in under bit 3
  assign below_lead = 3'({x0_sum, 3'b000} >> exponent);
  assign logp       = {exponent, below_lead};

  logic [1:0]           x1_port;
  logic                 x1_parity;
  logic [LOGP_W-1:0]    x1_logp;
  logic                 x1_ovl;
  logic [GAIN_W-1:0]    x1_gain;
  logic [HOLD_W-1:0]    x1_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_valid  <= 1'b0;
      x1_port   <= '0;
      x1_parity <= 1'b0;
      x1_logp   <= '0;
      x1_ovl    <= 1'b0;
      x1_gain   <= '0;
      x1_hold   <= '0;
    end else begin
      x1_valid  <= x0_valid;
      x1_port   <= x0_port;
      x1_parity <= x0_parity;
      x1_logp   <= logp;
      x1_ovl    <= x0_ovl;
      x1_gain   <= x0_gain;
      x1_hold   <= x0_hold;
    end
  end

  // --------------------------------------------------------------------------
  // X2: planned gain, histogram result
  // --------------------------------------------------------------------------

  logic signed [LOGP_W:0]   distance;
  logic signed [4:0]        octave;
  logic [3:0]               fraction;
  logic [12:0]              mantissa;
  logic [4:0]               right_shift;
  logic [GAIN_W-1:0]        gain_plan;

  assign distance    = $signed({1'b0, target_q}) - $signed({1'b0, x1_logp});
  assign octave      = distance[LOGP_W:4];
  assign fraction    = distance[3:0];
  assign right_shift = -octave;

  // round(4096 * 2^(f/16))
  always_comb begin
    case (fraction)
      4'd0:    mantissa = 13'd4096;
      4'd1:    mantissa = 13'd4277;
      4'd2:    mantissa = 13'd4467;
      4'd3:    mantissa = 13'd4664;
      4'd4:    mantissa = 13'd4871;
      4'd5:    mantissa = 13'd5087;
      4'd6:    mantissa = 13'd5312;
      4'd7:    mantissa = 13'd5547;
      4'd8:    mantissa = 13'd5793;
      4'd9:    mantissa = 13'd6049;
      4'd10:   mantissa = 13'd6317;
      4'd11:   mantissa = 13'd6597;
      4'd12:   mantissa = 13'd6889;
      4'd13:   mantissa = 13'd7194;
      4'd14:   mantissa = 13'd7512;
      default: mantissa = 13'd7845;
    endcase
  end

  // Two octaves up always exceeds the 14-bit gain
  always_comb begin
    if (octave >= 5'sd2) begin
      gain_plan = GAIN_MAX;
    end else if (octave == 5'sd1) begin
      gain_plan = {mantissa, 1'b0};
    end else if (octave == 5'sd0) begin
      gain_plan = {1'b0, mantissa};
    end else begin
      gain_plan = {1'b0, mantissa >> right_shift};
    end
  end

  logic [1:0]           x2_port;
  logic                 x2_parity;
  logic [GAIN_W-1:0]    x2_plan;
  logic                 x2_ovl;
  logic [GAIN_W-1:0]    x2_gain;
  logic [HOLD_W-1:0]    x2_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_valid   <= 1'b0;
      x2_port    <= '0;
      x2_parity  <= 1'b0;
      x2_plan    <= '0;
      x2_ovl     <= 1'b0;
      x2_gain    <= '0;
      x2_hold    <= '0;
      hist_valid <= 1'b0;
      hist_bin   <= '0;
    end else begin
      x2_valid   <= x1_valid;
      x2_port    <= x1_port;
      x2_parity  <= x1_parity;
      x2_plan    <= gain_plan;
      x2_ovl     <= x1_ovl;
      x2_gain    <= x1_gain;
      x2_hold    <= x1_hold;
      hist_valid <= x1_valid;
      hist_bin   <= x1_logp;
    end
  end

  // --------------------------------------------------------------------------
  // X3: gain and hold-off update
  // --------------------------------------------------------------------------

  logic [GAIN_W:0]      gain_raised;
  logic [GAIN_W-1:0]    gain_capped;
  logic [GAIN_W-1:0]    gain_next;
  logic [HOLD_W-1:0]    hold_next;

  assign gain_raised = {1'b0, x2_gain} + {1'b0, step_q};
  assign gain_capped = (gain_raised > {1'b0, x2_plan}) ? x2_plan : gain_raised[GAIN_W-1:0];

  always_comb begin
    if (x2_gain > x2_plan) begin
      gain_next = x2_plan;
    end else if ((x2_hold == '0) && !x2_ovl) begin
      gain_next = gain_capped;
    end else begin
      gain_next = x2_gain;
    end
  end

  always_comb begin
    if (x2_ovl) begin
      hold_next = holdoff_q;
    end else if (x2_hold != '0) begin
      hold_next = x2_hold - HOLD_W'(1);
    end else begin
      hold_next = '0;
    end
  end


  // --------------------------------------------------------------------------
  // Memory-access requests
  // --------------------------------------------------------------------------

  // Per index: gain and hold-off reads, read-ahead of the next accumulator
  // word, update, gain and hold-off writes. eng_lock is dropped for two cycles
  // between indices, so a waiting register write gets the bus.

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam logic [1:0] PORT = 2'(p);

    logic [1:0] response_kind;
    logic       acc_fill;
    logic [1:0] acc_full;
    logic       gain_full;
    logic       hold_full;

    assign data_ready[p] = (state[p] == PORT_WAIT) && acc_full[index[p][0]] && (!update[p] || (gain_full && hold_full));
    assign index_done[p] = data_ready[p] && (!pass_valid[p] || (job_done[2*p+1 -: 2] == 2'b11));
    assign port_done[p]  = (state[p] == PORT_DONE);

    // Read data and results
    always_ff @(posedge clk) begin
      if (eng_rvalid[p]) begin
        case (response_kind)
          2'd0: begin
            acc_word[{PORT, acc_fill, 1'b0}] <= eng_rdata[p][POWER_W:0];
            acc_word[{PORT, acc_fill, 1'b1}] <= eng_rdata[p][32+POWER_W:32];
          end
          2'd1: begin
            gain_word[{PORT, 1'b0}] <= eng_rdata[p][GAIN_W-1:0];
            gain_word[{PORT, 1'b1}] <= eng_rdata[p][32+GAIN_W-1:32];
          end
          default: begin
            hold_word[{PORT, 1'b0}] <= eng_rdata[p][HOLD_W-1:0];
            hold_word[{PORT, 1'b1}] <= eng_rdata[p][32+HOLD_W-1:32];
          end
        endcase
      end
      if (x2_valid && (x2_port == PORT)) begin
        gain_word[{PORT, x2_parity}] <= gain_next;
        hold_word[{PORT, x2_parity}] <= hold_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[p]          <= PORT_IDLE;
        index[p]          <= '0;
        response_kind     <= '0;
        acc_fill          <= 1'b0;
        acc_full          <= '0;
        gain_full         <= 1'b0;
        hold_full         <= 1'b0;
        job_issued[2*p]   <= 1'b0;
        job_issued[2*p+1] <= 1'b0;
        job_done[2*p]     <= 1'b0;
        job_done[2*p+1]   <= 1'b0;
        eng_req[p]        <= 1'b0;
        eng_we[p]         <= 1'b0;
        eng_acc[p]        <= 1'b0;
        eng_addr[p]       <= '0;
        eng_wmask[p]      <= '0;
        eng_wdata[p]      <= '0;
        eng_lock[p]       <= 1'b0;
      end else begin

        // Response and result tracking
        if (eng_rvalid[p]) begin
          case (response_kind)
            2'd0: begin
              acc_full[acc_fill] <= 1'b1;
              acc_fill           <= ~acc_fill;
            end
            2'd1: begin
              gain_full <= 1'b1;
            end
            default: begin
              hold_full <= 1'b1;
            end
          endcase
          if (update[p] && (response_kind != 2'd2)) begin
            response_kind <= response_kind + 2'd1;
          end else begin
            response_kind <= 2'd0;
          end
        end
        if (pick && (pick_port == PORT) && !pick_parity) begin
          job_issued[2*p] <= 1'b1;
        end
        if (pick && (pick_port == PORT) && pick_parity) begin
          job_issued[2*p+1] <= 1'b1;
        end
        if (x2_valid && (x2_port == PORT) && !x2_parity) begin
          job_done[2*p] <= 1'b1;
        end
        if (x2_valid && (x2_port == PORT) && x2_parity) begin
          job_done[2*p+1] <= 1'b1;
        end
        if (index_done[p]) begin
          acc_full[index[p][0]] <= 1'b0;
          gain_full             <= 1'b0;
          hold_full             <= 1'b0;
          job_issued[2*p]       <= 1'b0;
          job_issued[2*p+1]     <= 1'b0;
          job_done[2*p]         <= 1'b0;
          job_done[2*p+1]       <= 1'b0;
        end

        // Request sequence
        case (state[p])
          PORT_IDLE: begin
            if (pass_start) begin
              state[p]      <= PORT_ACC;
              index[p]      <= '0;
              response_kind <= '0;
              acc_fill      <= 1'b0;
              eng_req[p]    <= 1'b1;
              eng_we[p]     <= 1'b0;
              eng_acc[p]    <= 1'b1;
              eng_addr[p]   <= {~lock_page, INDEX_W'(0)};
            end
          end

          PORT_ACC: begin
            if (eng_gnt[p]) begin
              if (update[p]) begin
                state[p]    <= PORT_GAIN;
                eng_acc[p]  <= 1'b0;
                eng_addr[p] <= {1'b0, index[p]};
                eng_lock[p] <= 1'b1;
              end else begin
                state[p]    <= PORT_NEXT;
                eng_addr[p] <= {pass_page, index[p] + INDEX_W'(1)};
              end
            end
          end

          PORT_GAIN: begin
            if (eng_gnt[p]) begin
              state[p]    <= PORT_HOLD;
              eng_addr[p] <= {1'b1, index[p]};
            end
          end

          PORT_HOLD: begin
            if (eng_gnt[p]) begin
              if (index[p] == LAST_INDEX) begin
                state[p]   <= PORT_WAIT;
                eng_req[p] <= 1'b0;
              end else begin
                state[p]    <= PORT_NEXT;
                eng_acc[p]  <= 1'b1;
                eng_addr[p] <= {pass_page, index[p] + INDEX_W'(1)};
              end
            end
          end

          PORT_NEXT: begin
            if (eng_gnt[p]) begin
              state[p]   <= PORT_WAIT;
              eng_req[p] <= 1'b0;
              eng_acc[p] <= 1'b0;
            end
          end

          PORT_WAIT: begin
            if (index_done[p] && update[p]) begin
              state[p]     <= PORT_WGAIN;
              eng_req[p]   <= 1'b1;
              eng_we[p]    <= 1'b1;
              eng_addr[p]  <= {1'b0, index[p]};
              eng_wmask[p] <= 2'b11;
              eng_wdata[p] <= {2'b00, gain_word[2*p+1], 2'b00, gain_word[2*p]};
            end else if (index_done[p]) begin
              if (index[p] == LAST_INDEX) begin
                state[p] <= PORT_DONE;
              end else if (index[p] == LAST_INDEX - INDEX_W'(1)) begin
                index[p] <= index[p] + INDEX_W'(1);
              end else begin
                state[p]    <= PORT_NEXT;
                index[p]    <= index[p] + INDEX_W'(1);
                eng_req[p]  <= 1'b1;
                eng_acc[p]  <= 1'b1;
                eng_addr[p] <= {pass_page, index[p] + INDEX_W'(2)};
              end
            end
          end

          PORT_WGAIN: begin
            if (eng_gnt[p]) begin
              state[p]     <= PORT_WHOLD;
              eng_addr[p]  <= {1'b1, index[p]};
              eng_wdata[p] <= {hold_word[2*p+1], hold_word[2*p]};
            end
          end

          PORT_WHOLD: begin
            if (eng_gnt[p]) begin
              eng_req[p]   <= 1'b0;
              eng_we[p]    <= 1'b0;
              eng_wmask[p] <= 2'b00;
              eng_lock[p]  <= 1'b0;
              if (index[p] == LAST_INDEX) begin
                state[p] <= PORT_DONE;
              end else begin
                state[p] <= PORT_GAP;
                index[p] <= index[p] + INDEX_W'(1);
              end
            end
          end

          // The cycle after a write is never granted, so the bus is left free for one more
          PORT_GAP: begin
            state[p] <= PORT_PAUSE;
          end

          PORT_PAUSE: begin
            state[p]    <= PORT_GAIN;
            eng_req[p]  <= 1'b1;
            eng_addr[p] <= {1'b0, index[p]};
            eng_lock[p] <= 1'b1;
          end

          default: begin
            if (pass_end) begin
              state[p] <= PORT_IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
