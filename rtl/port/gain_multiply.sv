// ============================================================================
// gain_multiply.sv : complex sample times gain, rounded and saturated
// ============================================================================

module gain_multiply
  import niwot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                e0_valid,
  input  logic [SAMPLE_W-1:0] e0_i,
  input  logic [SAMPLE_W-1:0] e0_q,
  input  logic [GAIN_W-1:0]   gain_raw,

  output logic                e4_valid,
  output logic [SAMPLE_W-1:0] e4_i,
  output logic [SAMPLE_W-1:0] e4_q,
  output logic                e4_ovl
);

  localparam int HALF_W    = GAIN_W / 2;
  localparam int PARTIAL_W = SAMPLE_W + HALF_W + 1;
  localparam int PRODUCT_W = SAMPLE_W + GAIN_W;
  localparam int KEEP_W    = PRODUCT_W - 11;
  localparam int ROUND_W   = PRODUCT_W - 12;

  // --------------------------------------------------------------------------
  // E1: sample and gain memory output
  // --------------------------------------------------------------------------

  // The gain arrives late from the macro, so it is taken at the pins with no logic in front
  logic                       e1_valid;
  logic signed [SAMPLE_W-1:0] e1_i;
  logic signed [SAMPLE_W-1:0] e1_q;
  logic        [GAIN_W-1:0]   e1_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_i     <= '0;
      e1_q     <= '0;
      e1_gain  <= '0;
    end else begin
      e1_valid <= e0_valid;
      e1_i     <= e0_i;
      e1_q     <= e0_q;
      e1_gain  <= gain_raw;
    end
  end

  // --------------------------------------------------------------------------
  // E2: partial products on each half of the gain
  // --------------------------------------------------------------------------

  logic signed [HALF_W:0]      gain_low;
  logic signed [HALF_W:0]      gain_high;
  logic                        e2_valid;
  logic signed [PARTIAL_W-1:0] e2_i_low;
  logic signed [PARTIAL_W-1:0] e2_i_high;
  logic signed [PARTIAL_W-1:0] e2_q_low;
  logic signed [PARTIAL_W-1:0] e2_q_high;

  assign gain_low  = {1'b0, e1_gain[HALF_W-1:0]};
  assign gain_high = {1'b0, e1_gain[GAIN_W-1:HALF_W]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid  <= 1'b0;
      e2_i_low  <= '0;
      e2_i_high <= '0;
      e2_q_low  <= '0;
      e2_q_high <= '0;
    end else begin
      e2_valid  <= e1_valid;
      e2_i_low  <= e1_i * gain_low;
      e2_i_high <= e1_i * gain_high;
      e2_q_low  <= e1_q * gain_low;
      e2_q_high <= e1_q * gain_high;
    end
  end

  // --------------------------------------------------------------------------
  // E3: full product
  // --------------------------------------------------------------------------

  // Bits below the rounding bit are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_W-1:0] product_i;
  logic signed [PRODUCT_W-1:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        e3_valid;
  logic        [KEEP_W-1:0]    e3_i;
  logic        [KEEP_W-1:0]    e3_q;

  assign product_i = (PRODUCT_W'(e2_i_high) <<< HALF_W) + PRODUCT_W'(e2_i_low);
  assign product_q = (PRODUCT_W'(e2_q_high) <<< HALF_W) + PRODUCT_W'(e2_q_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_i     <= '0;
      e3_q     <= '0;
    end else begin
      e3_valid <= e2_valid;
      e3_i     <= product_i[PRODUCT_W-1:11];
      e3_q     <= product_q[PRODUCT_W-1:11];
    end
  end

  // --------------------------------------------------------------------------
  // E4: round to nearest, saturate
  // --------------------------------------------------------------------------

  // Adding 2048 before the shift equals adding product bit 11 after it.
  // Outputs are zero between samples, which keeps the long routes to the beam switch quiet.
  logic signed [ROUND_W-1:0]  round_i;
  logic signed [ROUND_W-1:0]  round_q;
  logic                       over_i;
  logic                       over_q;
  logic        [SAMPLE_W-1:0] sat_i;
  logic        [SAMPLE_W-1:0] sat_q;

  assign round_i = e3_i[KEEP_W-1:1] + ROUND_W'(e3_i[0]);
  assign round_q = e3_q[KEEP_W-1:1] + ROUND_W'(e3_q[0]);

  assign over_i = (round_i[ROUND_W-1:SAMPLE_W-1] != '0) && (round_i[ROUND_W-1:SAMPLE_W-1] != '1);
  assign over_q = (round_q[ROUND_W-1:SAMPLE_W-1] != '0) && (round_q[ROUND_W-1:SAMPLE_W-1] != '1);

  assign sat_i = over_i ? {round_i[ROUND_W-1], {(SAMPLE_W-1){~round_i[ROUND_W-1]}}} : round_i[SAMPLE_W-1:0];
  assign sat_q = over_q ? {round_q[ROUND_W-1], {(SAMPLE_W-1){~round_q[ROUND_W-1]}}} : round_q[SAMPLE_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_i     <= '0;
      e4_q     <= '0;
      e4_ovl   <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_i     <= sat_i & {SAMPLE_W{e3_valid}};
      e4_q     <= sat_q & {SAMPLE_W{e3_valid}};
      e4_ovl   <= e3_valid & (over_i | over_q);
    end
  end

endmodule
