// ============================================================================
// marker_deskew.sv : lane alignment and lockstep read of one port
// ============================================================================

module marker_deskew #(
  parameter int DEPTH = 24
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [3:0]                            lane_clear,

  // Elastic-buffer heads
  input  logic [3:0][12:0]                      head_word,
  input  logic [3:0][$clog2(DEPTH+1)-1:0]       head_fill,
  input  logic [3:0]                            lane_overflow,
  output logic [3:0]                            lane_pop,

  // Lockstep control from the top
  input  logic                                  lock_read,
  input  logic                                  lock_join,
  input  logic [6:0]                            lock_slot,
  input  logic                                  lock_page,
  input  logic                                  lock_wfirst,

  // Lockstep status to the top
  output logic                                  eb_ready,
  output logic                                  eb_join,
  output logic                                  eb_wait,
  output logic                                  eb_run,
  output logic                                  eb_full,
  output logic                                  eb_overflow,
  output logic                                  eb_misalign,

  // Read in flight (E-1)
  output logic                                  pre_read,
  output logic [6:0]                            pre_slot,

  // Elastic-buffer read (E0)
  output logic [47:0]                           e0_word,
  output logic                                  e0_read,
  output logic                                  e0_run,
  output logic [6:0]                            e0_slot,
  output logic                                  e0_page,
  output logic                                  e0_wfirst
);

  localparam int FILL_W = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Fill thresholds, in words seen by the read side
  // --------------------------------------------------------------------------

  // A join needs four words: the join read at E0 acts on eb_join from E-3,
  // and three common reads may be in flight behind it.
  localparam int READY_FILL  = 4;

  // A lane waiting at its marker gives up here. Up to two written words are
  // not yet seen, and the write side sees the pops that follow three rx
  // cycles late, so the write side peaks below DEPTH.
  localparam int GIVEUP_FILL = DEPTH - 7;

  // A join read lands three edges after eb_join, before any give-up
  localparam int JOIN_FILL   = GIVEUP_FILL - 3;

  // The top stops holding a frame start when a running lane reaches this.
  // Three reads are in flight, two written words are unseen and three more
  // arrive before the write side sees the reads resume: DEPTH-10+8 words.
  localparam int HOLD_FILL   = DEPTH - 10;

  // --------------------------------------------------------------------------
  // Input registers (E-1)
  // --------------------------------------------------------------------------

  logic pre_join;
  logic pre_page;
  logic pre_wfirst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_read   <= 1'b0;
      pre_join   <= 1'b0;
      pre_slot   <= '0;
      pre_page   <= 1'b0;
      pre_wfirst <= 1'b0;
    end else begin
      pre_read   <= lock_read;
      pre_join   <= lock_join;
      pre_slot   <= lock_slot;
      pre_page   <= lock_page;
      pre_wfirst <= lock_wfirst;
    end
  end

  // --------------------------------------------------------------------------
  // Lane conditions
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    HOLD   = 2'd1,
    RUN    = 2'd2
  } lane_state_e;

  lane_state_e state      [4];
  lane_state_e state_next [4];

  logic [3:0] lane_valid;
  logic [3:0] head_marker;
  logic [3:0] lane_ready;
  logic [3:0] lane_joinable;
  logic [3:0] lane_giveup;
  logic [3:0] lane_full;
  logic [3:0] lane_hold;
  logic [3:0] lane_run;
  logic [3:0] next_hold;
  logic [3:0] next_run;

  // Readiness for the read at E0 is registered at E-3, while the reads at
  // E-3, E-2 and E-1 are in flight. They are counted from pre_read and the
  // last two eb_ready values, so a skipped read lowers the bar at once (a
  // fixed bar of four skips three reads in a row and keeps two more words in
  // every lane). A running lane also delivers a word every rx cycle, so at
  // least one more word becomes visible before E0 even when a synchronizer
  // resolves late. A read therefore needs as many words as reads in flight.
  // The top also reads without eb_ready after three cycles with no read.
  // When neither pre_read nor e0_read holds a read, the two reads not yet
  // seen here are therefore both counted.
  logic             ready_last;
  logic             read_unseen;
  logic [1:0]       ready_count;

  assign read_unseen = !pre_read && !e0_read;
  assign ready_count = {1'b0, pre_read}
                     + {1'b0, eb_ready || read_unseen}
                     + {1'b0, ready_last || read_unseen};

  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign lane_valid[n]    = head_fill[n] != '0;
    assign head_marker[n]   = head_word[n][12];
    assign lane_ready[n]    = head_fill[n] >= FILL_W'(ready_count);
    assign lane_joinable[n] = (head_fill[n] >= FILL_W'(READY_FILL)) && (head_fill[n] <= FILL_W'(JOIN_FILL));
    assign lane_giveup[n]   = head_fill[n] >= FILL_W'(GIVEUP_FILL);
    assign lane_full[n]     = head_fill[n] >= FILL_W'(HOLD_FILL);
    assign lane_hold[n]     = state[n] == HOLD;
    assign lane_run[n]      = state[n] == RUN;
    assign next_hold[n]     = state_next[n] == HOLD;
    assign next_run[n]      = state_next[n] == RUN;
  end

  // --------------------------------------------------------------------------
  // Port events
  // --------------------------------------------------------------------------

  logic any_clear;
  logic port_run;
  logic join_read;
  logic run_read;
  logic marker_error;
  logic overflow_error;
  logic leave_run;
  logic sample_run;

  assign any_clear = |lane_clear;
  assign port_run  = &lane_run;

  // The four lanes leave HOLD together on the join read of slot 0
  assign join_read = pre_read && pre_join && (&lane_hold) && !any_clear && !(|lane_overflow);
  assign run_read  = pre_read && port_run && !any_clear;

  // Every marker must sit on slot 0, and an empty lane counts as a slip
  assign marker_error   = run_read && ((|(head_marker ^ {4{pre_slot == 7'd0}})) || !(&lane_valid));
  assign overflow_error = port_run && !any_clear && (|lane_overflow);
  assign leave_run      = port_run && (any_clear || marker_error || overflow_error);
  assign sample_run     = (run_read && !leave_run) || join_read;

  // --------------------------------------------------------------------------
  // Lane state and pops
  // --------------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      state_next[n] = state[n];
      lane_pop[n]   = 1'b0;
      if (lane_clear[n]) begin
        state_next[n] = SEARCH;
      end else begin
        case (state[n])
          SEARCH: begin
            if (lane_valid[n] && head_marker[n]) begin
              state_next[n] = HOLD;
            end else begin
              lane_pop[n] = lane_valid[n];
            end
          end
          HOLD: begin
            if (join_read) begin
              state_next[n] = RUN;
              lane_pop[n]   = 1'b1;
            end else if (lane_overflow[n] || lane_giveup[n]) begin
              state_next[n] = SEARCH;
              lane_pop[n]   = 1'b1;
            end
          end
          RUN: begin
            lane_pop[n] = run_read && lane_valid[n];
            if (leave_run || !port_run) begin
              state_next[n] = SEARCH;
            end
          end
          default: begin
            state_next[n] = SEARCH;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        state[n] <= SEARCH;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        state[n] <= state_next[n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status to the top
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eb_ready    <= 1'b0;
      ready_last  <= 1'b0;
      eb_join     <= 1'b0;
      eb_wait     <= 1'b0;
      eb_run      <= 1'b0;
      eb_full     <= 1'b0;
      eb_overflow <= 1'b0;
      eb_misalign <= 1'b0;
    end else begin
      eb_ready    <= (&lane_ready) && !any_clear;
      ready_last  <= eb_ready;
      eb_join     <= (&next_hold) && (&lane_joinable) && !any_clear;
      eb_wait     <= !any_clear && !(&next_run);
      eb_run      <= &next_run;
      eb_full     <= |lane_full;
      eb_overflow <= overflow_error;
      eb_misalign <= marker_error && !overflow_error;
    end
  end

  // --------------------------------------------------------------------------
  // Read registers (E0)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_word   <= '0;
      e0_read   <= 1'b0;
      e0_run    <= 1'b0;
      e0_slot   <= '0;
      e0_page   <= 1'b0;
      e0_wfirst <= 1'b0;
    end else begin
      e0_read   <= pre_read;
      e0_run    <= sample_run;
      e0_slot   <= pre_slot;
      e0_page   <= pre_page;
      e0_wfirst <= pre_wfirst;
      if (sample_run) begin
        e0_word <= {head_word[3][11:0], head_word[2][11:0], head_word[1][11:0], head_word[0][11:0]};
      end else begin
        e0_word <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A read that finds a lane empty, as after its rx_clk stopped, takes the
  // port out as a marker disagreement
  a_empty_read_leaves : assert property (
    @(posedge clk) disable iff (!rst_n)
    (run_read && !(&lane_valid)) |-> (marker_error && !(|next_run))
  );

  // Lost write in a running port is flagged
  a_overflow_flagged : assert property (
    @(posedge clk) disable iff (!rst_n)
    (port_run && !any_clear && (|lane_overflow)) |=> eb_overflow
  );

  // Join only with the read of slot 0
  a_join_slot_zero : assert property (
    @(posedge clk) disable iff (!rst_n)
    pre_join |-> (pre_read && (pre_slot == 7'd0))
  );

endmodule
