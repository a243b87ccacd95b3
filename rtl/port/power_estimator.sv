// ============================================================================
// power_estimator.sv : per sub-channel power sum and overload flag
// ============================================================================

module power_estimator
  import niwot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Input sample at E0
  input  logic                e0_valid,
  input  logic [SAMPLE_W-1:0] e0_i,
  input  logic [SAMPLE_W-1:0] e0_q,
  input  logic [6:0]          e0_slot,
  input  logic                e0_page,
  input  logic                e0_wfirst,

  // Overload of the same sample at E4
  input  logic                e4_ovl,

  // Accumulator port A read, port B write
  output logic                acc_a_en,
  output logic [7:0]          acc_a_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         acc_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                acc_b_en,
  output logic [7:0]          acc_b_addr,
  output logic [31:0]         acc_b_wdata
);

  localparam int HALF_W         = SAMPLE_W / 2;
  localparam int PARTIAL_W      = SAMPLE_W + HALF_W + 1;
  localparam int SAMPLE_POWER_W = 2 * SAMPLE_W;

  // --------------------------------------------------------------------------
  // E0: accumulator read request, clocked at E1
  // --------------------------------------------------------------------------

  // Frame 0 of a window starts a new sum, so its read is skipped
  assign acc_a_en   = e0_valid & ~e0_wfirst;
  assign acc_a_addr = {e0_page, e0_slot};

  // --------------------------------------------------------------------------
  // E1: sample
  // --------------------------------------------------------------------------

  logic                       e1_valid;
  logic                       e1_wfirst;
  logic [7:0]                 e1_addr;
  logic signed [SAMPLE_W-1:0] e1_i;
  logic signed [SAMPLE_W-1:0] e1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid  <= 1'b0;
      e1_wfirst <= 1'b0;
      e1_addr   <= '0;
      e1_i      <= '0;
      e1_q      <= '0;
    end else begin
      e1_valid  <= e0_valid;
      e1_wfirst <= e0_wfirst;
      e1_addr   <= {e0_page, e0_slot};
      e1_i      <= e0_i;
      e1_q      <= e0_q;
    end
  end

  // --------------------------------------------------------------------------
  // E2: partial squares and accumulator word
  // --------------------------------------------------------------------------

  // The read data settles about 5.3 ns after E1, so it is taken at the pins with no logic in front
  logic signed [HALF_W:0]      sample_i_low;
  logic signed [HALF_W:0]      sample_i_high;
  logic signed [HALF_W:0]      sample_q_low;
  logic signed [HALF_W:0]      sample_q_high;
  logic                        e2_valid;
  logic                        e2_wfirst;
  logic [7:0]                  e2_addr;
  logic [POWER_W:0]            e2_word;
  logic signed [PARTIAL_W-1:0] e2_i_low;
  logic signed [PARTIAL_W-1:0] e2_i_high;
  logic signed [PARTIAL_W-1:0] e2_q_low;
  logic signed [PARTIAL_W-1:0] e2_q_high;

  assign sample_i_low  = {1'b0, e1_i[HALF_W-1:0]};
  assign sample_i_high = {e1_i[SAMPLE_W-1], e1_i[SAMPLE_W-1:HALF_W]};
  assign sample_q_low  = {1'b0, e1_q[HALF_W-1:0]};
  assign sample_q_high = {e1_q[SAMPLE_W-1], e1_q[SAMPLE_W-1:HALF_W]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid  <= 1'b0;
      e2_wfirst <= 1'b0;
      e2_addr   <= '0;
      e2_word   <= '0;
      e2_i_low  <= '0;
      e2_i_high <= '0;
      e2_q_low  <= '0;
      e2_q_high <= '0;
    end else begin
      e2_valid  <= e1_valid;
      e2_wfirst <= e1_wfirst;
      e2_addr   <= e1_addr;
      e2_word   <= acc_a_rdata[POWER_W:0];
      e2_i_low  <= e1_i * sample_i_low;
      e2_i_high <= e1_i * sample_i_high;
      e2_q_low  <= e1_q * sample_q_low;
      e2_q_high <= e1_q * sample_q_high;
    end
  end

  // --------------------------------------------------------------------------
  // E3: sample power and the sum to add it to
  // --------------------------------------------------------------------------

  // Frame 0 of a window adds to zero, so a stale word from an earlier window is dropped.
  // I^2 + Q^2 is at most 2^23, so the partial products are added modulo 2^24.
  logic                      e3_valid;
  logic [7:0]                e3_addr;
  logic [POWER_W-1:0]        e3_base;
  logic                      e3_sticky;
  logic [SAMPLE_POWER_W-1:0] e3_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid  <= 1'b0;
      e3_addr   <= '0;
      e3_base   <= '0;
      e3_sticky <= 1'b0;
      e3_power  <= '0;
    end else begin
      e3_valid  <= e2_valid;
      e3_addr   <= e2_addr;
      e3_base   <= e2_wfirst ? '0 : e2_word[POWER_W-1:0];
      e3_sticky <= ~e2_wfirst & e2_word[POWER_W];
      e3_power  <= (SAMPLE_POWER_W'(e2_i_high) <<< HALF_W) + SAMPLE_POWER_W'(e2_i_low)
                 + (SAMPLE_POWER_W'(e2_q_high) <<< HALF_W) + SAMPLE_POWER_W'(e2_q_low);
    end
  end

  // --------------------------------------------------------------------------
  // E4: new sum
  // --------------------------------------------------------------------------

  // A full window of full-scale samples reaches 2^29, so the 30-bit sum cannot wrap
  logic               e4_valid;
  logic [7:0]         e4_addr;
  logic [POWER_W-1:0] e4_sum;
  logic               e4_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid  <= 1'b0;
      e4_addr   <= '0;
      e4_sum    <= '0;
      e4_sticky <= 1'b0;
    end else begin
      e4_valid  <= e3_valid;
      e4_addr   <= e3_addr;
      e4_sum    <= e3_base + POWER_W'(e3_power);
      e4_sticky <= e3_sticky;
    end
  end

  // --------------------------------------------------------------------------
  // E5: accumulator write, lands at E6
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_b_en    <= 1'b0;
      acc_b_addr  <= '0;
      acc_b_wdata <= '0;
    end else begin
      acc_b_en    <= e4_valid;
      acc_b_addr  <= e4_addr;
      acc_b_wdata <= {1'b0, e4_sticky | e4_ovl, e4_sum};
    end
  end

endmodule
