// ============================================================================
// lane_capture.sv : lane word register at the pins
// ============================================================================

module lane_capture (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [11:0] rx_data,
  input  logic        rx_marker,
  output logic [12:0] word
);

  // Placed next to the lane pins, so the capture clock stays short
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      word <= '0;
    end else begin
      word <= {rx_marker, rx_data};
    end
  end

endmodule
