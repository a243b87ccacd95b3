// ============================================================================
// beam_feedthrough.sv : beam path from the top to the pins
// ============================================================================

module beam_feedthrough
  import niwot_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [PAIR_W-1:0] beam_in_data,
  input  logic              beam_in_valid,
  input  logic              beam_in_frame,

  output logic [PAIR_W-1:0] beam_data,
  output logic              beam_valid,
  output logic              beam_frame
);

  // --------------------------------------------------------------------------
  // E6: north register
  // --------------------------------------------------------------------------

  logic [PAIR_W-1:0] north_data;
  logic              north_valid;
  logic              north_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_data  <= '0;
      north_valid <= 1'b0;
      north_frame <= 1'b0;
    end else begin
      north_data  <= beam_in_data;
      north_valid <= beam_in_valid;
      north_frame <= beam_in_frame;
    end
  end

  // --------------------------------------------------------------------------
  // E7: pin register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_data  <= '0;
      beam_valid <= 1'b0;
      beam_frame <= 1'b0;
    end else begin
      beam_data  <= north_data;
      beam_valid <= north_valid;
      beam_frame <= north_frame;
    end
  end

endmodule
