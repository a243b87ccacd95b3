// ============================================================================
// xsim_tb.sv : four-state check of the top's control outputs
// ============================================================================

`timescale 1ns/1ps

module xsim_tb;

  localparam real CORE_HALF  = 3.571;
  localparam real RX_HALF    = 4.0;
  localparam int  IDLE_CYCLES = 300;
  localparam int  WORD_CYCLES = 1500;
  localparam int  FRAME_WORDS = 128;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic rx_rst_n   = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(2 * CORE_HALF) cfg_clk = !cfg_clk;
  always #20.0 scan_clk = !scan_clk;

  // Lane clocks at their own phases
  logic [15:0] rx_clk = '0;

  for (genvar n = 0; n < 16; n++) begin : g_rx_clock
    initial begin
      #(0.37 * n);
      forever #(RX_HALF) rx_clk[n] = !rx_clk[n];
    end
  end

  // --------------------------------------------------------------------------
  // Lane words
  // --------------------------------------------------------------------------

  // Words change 2 ns after the lane clock rises. Each port's lanes start a
  // few words apart to give the elastic buffers some skew.
  logic        lanes_on = 1'b0;
  logic [11:0] rx_data   [16];
  logic [15:0] rx_marker;

  for (genvar n = 0; n < 16; n++) begin : g_lane
    int unsigned word_index;
    initial begin
      rx_data[n]   = 12'd0;
      rx_marker[n] = 1'b0;
      word_index   = (n % 4) * 2;
      forever begin
        @(posedge rx_clk[n]);
        #2.0;
        if (lanes_on) begin
          rx_data[n]   = 12'((word_index * 37 + n * 101) % 4096);
          rx_marker[n] = (word_index % FRAME_WORDS) == 0;
          word_index   = word_index + 1;
        end else begin
          rx_data[n]   = 12'd0;
          rx_marker[n] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Remaining inputs
  // --------------------------------------------------------------------------

  logic        frame_sync    = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'd0;
  logic [15:0] s_axi_awaddr  = 16'd0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = 32'd0;
  logic [3:0]  s_axi_wstrb   = 4'hF;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b1;
  logic [15:0] s_axi_araddr  = 16'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b1;

  logic [7:0]  scan_out;
  logic [47:0] beam_data  [4];
  logic [3:0]  beam_valid;
  logic [3:0]  beam_frame;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  niwot_agc dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .frame_sync    (frame_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_clk_0      (rx_clk[0]),
    .rx_rst_n_0    (rx_rst_n),
    .rx_data_0     (rx_data[0]),
    .rx_marker_0   (rx_marker[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_rst_n_1    (rx_rst_n),
    .rx_data_1     (rx_data[1]),
    .rx_marker_1   (rx_marker[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_rst_n_2    (rx_rst_n),
    .rx_data_2     (rx_data[2]),
    .rx_marker_2   (rx_marker[2]),
    .rx_clk_3      (rx_clk[3]),
    .rx_rst_n_3    (rx_rst_n),
    .rx_data_3     (rx_data[3]),
    .rx_marker_3   (rx_marker[3]),
    .rx_clk_4      (rx_clk[4]),
    .rx_rst_n_4    (rx_rst_n),
    .rx_data_4     (rx_data[4]),
    .rx_marker_4   (rx_marker[4]),
    .rx_clk_5      (rx_clk[5]),
    .rx_rst_n_5    (rx_rst_n),
    .rx_data_5     (rx_data[5]),
    .rx_marker_5   (rx_marker[5]),
    .rx_clk_6      (rx_clk[6]),
    .rx_rst_n_6    (rx_rst_n),
    .rx_data_6     (rx_data[6]),
    .rx_marker_6   (rx_marker[6]),
    .rx_clk_7      (rx_clk[7]),
    .rx_rst_n_7    (rx_rst_n),
    .rx_data_7     (rx_data[7]),
    .rx_marker_7   (rx_marker[7]),
    .rx_clk_8      (rx_clk[8]),
    .rx_rst_n_8    (rx_rst_n),
    .rx_data_8     (rx_data[8]),
    .rx_marker_8   (rx_marker[8]),
    .rx_clk_9      (rx_clk[9]),
    .rx_rst_n_9    (rx_rst_n),
    .rx_data_9     (rx_data[9]),
    .rx_marker_9   (rx_marker[9]),
    .rx_clk_10     (rx_clk[10]),
    .rx_rst_n_10   (rx_rst_n),
    .rx_data_10    (rx_data[10]),
    .rx_marker_10  (rx_marker[10]),
    .rx_clk_11     (rx_clk[11]),
    .rx_rst_n_11   (rx_rst_n),
    .rx_data_11    (rx_data[11]),
    .rx_marker_11  (rx_marker[11]),
    .rx_clk_12     (rx_clk[12]),
    .rx_rst_n_12   (rx_rst_n),
    .rx_data_12    (rx_data[12]),
    .rx_marker_12  (rx_marker[12]),
    .rx_clk_13     (rx_clk[13]),
    .rx_rst_n_13   (rx_rst_n),
    .rx_data_13    (rx_data[13]),
    .rx_marker_13  (rx_marker[13]),
    .rx_clk_14     (rx_clk[14]),
    .rx_rst_n_14   (rx_rst_n),
    .rx_data_14    (rx_data[14]),
    .rx_marker_14  (rx_marker[14]),
    .rx_clk_15     (rx_clk[15]),
    .rx_rst_n_15   (rx_rst_n),
    .rx_data_15    (rx_data[15]),
    .rx_marker_15  (rx_marker[15]),
    .beam_data_0    (beam_data[0]),
    .beam_valid_0   (beam_valid[0]),
    .beam_frame_0   (beam_frame[0]),
    .beam_data_1    (beam_data[1]),
    .beam_valid_1   (beam_valid[1]),
    .beam_frame_1   (beam_frame[1]),
    .beam_data_2    (beam_data[2]),
    .beam_valid_2   (beam_valid[2]),
    .beam_frame_2   (beam_frame[2]),
    .beam_data_3    (beam_data[3]),
    .beam_valid_3   (beam_valid[3]),
    .beam_frame_3   (beam_frame[3]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // --------------------------------------------------------------------------
  // Four-state watch
  // --------------------------------------------------------------------------

  localparam int WATCHED = 16;

  logic [WATCHED-1:0] unknown_now;
  int                 unknown_cycles [WATCHED];
  real                first_unknown  [WATCHED];
  int                 checked_cycles = 0;
  int                 valid_cycles   = 0;
  logic               watching       = 1'b0;

  string watched_name [WATCHED] = '{
    "beam_valid_0", "beam_valid_1", "beam_valid_2", "beam_valid_3",
    "beam_frame_0", "beam_frame_1", "beam_frame_2", "beam_frame_3",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
    "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "scan_out"
  };

  always_comb begin
    unknown_now[0]  = $isunknown(beam_valid[0]);
    unknown_now[1]  = $isunknown(beam_valid[1]);
    unknown_now[2]  = $isunknown(beam_valid[2]);
    unknown_now[3]  = $isunknown(beam_valid[3]);
    unknown_now[4]  = $isunknown(beam_frame[0]);
    unknown_now[5]  = $isunknown(beam_frame[1]);
    unknown_now[6]  = $isunknown(beam_frame[2]);
    unknown_now[7]  = $isunknown(beam_frame[3]);
    unknown_now[8]  = $isunknown(s_axi_awready);
    unknown_now[9]  = $isunknown(s_axi_wready);
    unknown_now[10] = $isunknown(s_axi_arready);
    unknown_now[11] = $isunknown(s_axi_bvalid);
    unknown_now[12] = $isunknown(s_axi_rvalid);
    unknown_now[13] = $isunknown(s_axi_bresp);
    unknown_now[14] = $isunknown(s_axi_rresp);
    unknown_now[15] = $isunknown(scan_out);
  end

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1.0;
    end
  end

  // Sampled mid-cycle, away from every core and cfg edge
  always @(negedge core_clk) begin
    if (watching) begin
      checked_cycles++;
      if (beam_valid != 4'd0) begin
        valid_cycles++;
      end
      for (int i = 0; i < WATCHED; i++) begin
        if (unknown_now[i]) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite accesses
  // --------------------------------------------------------------------------

  task automatic axi_read(input logic [15:0] address, output logic done);
    done = 1'b0;
    @(posedge cfg_clk);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    for (int i = 0; i < 200 && !done; i++) begin
      @(posedge cfg_clk);
      if (s_axi_arready === 1'b1) begin
        s_axi_arvalid <= 1'b0;
        done = 1'b1;
      end
    end
    s_axi_arvalid <= 1'b0;
    if (done) begin
      done = 1'b0;
      for (int i = 0; i < 200 && !done; i++) begin
        @(posedge cfg_clk);
        if (s_axi_rvalid === 1'b1) begin
          done = 1'b1;
        end
      end
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic done);
    done = 1'b0;
    @(posedge cfg_clk);
    s_axi_awaddr  <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wvalid  <= 1'b1;
    for (int i = 0; i < 200 && !done; i++) begin
      @(posedge cfg_clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        done = 1'b1;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    if (done) begin
      done = 1'b0;
      for (int i = 0; i < 200 && !done; i++) begin
        @(posedge cfg_clk);
        if (s_axi_bvalid === 1'b1) begin
          done = 1'b1;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic read_done;
  logic write_done;

  initial begin
    repeat (10) @(posedge core_clk);

    // Every reset released together, away from the clock edges
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    rx_rst_n   = 1'b1;
    watching   = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    lanes_on = 1'b1;
    repeat (WORD_CYCLES / 2) @(posedge core_clk);

    @(negedge core_clk);
    frame_sync = 1'b1;
    @(negedge core_clk);
    frame_sync = 1'b0;

    axi_read(16'h0000, read_done);
    axi_write(16'h0004, 32'h0000_00F1, write_done);
    repeat (WORD_CYCLES / 2) @(posedge core_clk);

    // Results
    for (int i = 0; i < WATCHED; i++) begin
      $display("ITEM %s unknown_cycles=%0d checked_cycles=%0d first_unknown_ns=%0.3f",
               watched_name[i], unknown_cycles[i], checked_cycles, first_unknown[i]);
    end
    $display("INFO beam_valid_cycles=%0d", valid_cycles);
    $display("ACCESS axi_read %s", read_done ? "done" : "timeout");
    $display("ACCESS axi_write %s", write_done ? "done" : "timeout");
    $display("END");
    $finish;
  end

endmodule
