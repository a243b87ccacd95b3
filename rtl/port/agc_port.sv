// ============================================================================
// agc_port.sv : port partition, four lanes to one beam
// ============================================================================

module agc_port
  import niwot_pkg::*;
#(
  parameter int EB_DEPTH = 24
) (
  // Clocks, reset and test
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Lanes
  input  logic        rx_clk_0,
  input  logic        rx_rst_n_0,
  input  logic [11:0] rx_data_0,
  input  logic        rx_marker_0,
  input  logic        rx_clk_1,
  input  logic        rx_rst_n_1,
  input  logic [11:0] rx_data_1,
  input  logic        rx_marker_1,
  input  logic        rx_clk_2,
  input  logic        rx_rst_n_2,
  input  logic [11:0] rx_data_2,
  input  logic        rx_marker_2,
  input  logic        rx_clk_3,
  input  logic        rx_rst_n_3,
  input  logic [11:0] rx_data_3,
  input  logic        rx_marker_3,

  // Lockstep status to the top
  output logic        eb_ready,
  output logic        eb_join,
  output logic        eb_wait,
  output logic        eb_run,
  output logic        eb_full,
  output logic        eb_overflow,
  output logic        eb_misalign,

  // Lockstep control from the top
  input  logic        lock_read,
  input  logic        lock_join,
  input  logic [6:0]  lock_slot,
  input  logic        lock_page,
  input  logic        lock_wfirst,

  // Scaled slot pairs to the beam switch
  output logic [47:0] smp_data,
  output logic        smp_valid,
  output logic        smp_ovl,

  // Beam feedthrough
  input  logic [47:0] beam_in_data,
  input  logic        beam_in_valid,
  input  logic        beam_in_frame,
  output logic [47:0] beam_data,
  output logic        beam_valid,
  output logic        beam_frame,

  // Memory-access bus
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic        mem_acc,
  input  logic [7:0]  mem_addr,
  input  logic [1:0]  mem_wmask,
  input  logic [31:0] mem_wdata,
  output logic        mem_rvalid,
  output logic [63:0] mem_rdata
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       clk;
  logic [3:0] rx_clk_pin;
  logic [3:0] rx_rst_pin_n;
  logic [3:0] rx_clk;
  logic [3:0] rx_rst_n;
  logic [3:0] lane_rst_core_n;

  assign rx_clk_pin   = {rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
  assign rx_rst_pin_n = {rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Lane capture and elastic buffers
  // --------------------------------------------------------------------------

  logic [3:0][11:0] rx_data_pin;
  logic [3:0]       rx_marker_pin;
  logic [3:0][12:0] lane_word;
  logic [3:0][12:0] head_word;
  logic [3:0][$clog2(EB_DEPTH+1)-1:0] head_fill;
  logic [3:0]       lane_pop;
  logic [3:0]       lane_overflow;

  assign rx_data_pin   = {rx_data_3, rx_data_2, rx_data_1, rx_data_0};
  assign rx_marker_pin = {rx_marker_3, rx_marker_2, rx_marker_1, rx_marker_0};

  for (genvar n = 0; n < LANES; n++) begin : g_lane

    clock_mux u_rx_clk_mux (
      .clk_func  (rx_clk_pin[n]),
      .clk_test  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (rx_clk[n])
    );

    // A core reset also clears the write side, so both pointers restart together
    reset_sync u_rx_rst_sync (
      .clk       (rx_clk[n]),
      .rst_in_n  (rx_rst_pin_n[n] & core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (rx_rst_n[n])
    );

    // Lane reset seen in core_clk, asserted and released synchronously.
    // It samples the stretched write-side reset, so a pulse shorter than a
    // core cycle still clears the read side together with the write side.
    sync_cell #(
      .RESET_VALUE (1'b0)
    ) u_lane_rst_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (rx_rst_n[n]),
      .q     (lane_rst_core_n[n])
    );

    lane_capture u_lane_capture (
      .rx_clk    (rx_clk[n]),
      .rx_rst_n  (rx_rst_n[n]),
      .rx_data   (rx_data_pin[n]),
      .rx_marker (rx_marker_pin[n]),
      .word      (lane_word[n])
    );

    elastic_buffer #(
      .DEPTH (EB_DEPTH)
    ) u_eb (
      .wr_clk      (rx_clk[n]),
      .wr_rst_n    (rx_rst_n[n]),
      .wr_word     (lane_word[n]),
      .scan_en     (scan_en),
      .rd_clk      (clk),
      .rd_rst_n    (core_rst_n),
      .rd_clear    (~lane_rst_core_n[n]),
      .rd_pop      (lane_pop[n]),
      .rd_word     (head_word[n]),
      .rd_fill     (head_fill[n]),
      .rd_overflow (lane_overflow[n])
    );

  end

  // --------------------------------------------------------------------------
  // Marker deskew and lockstep read
  // --------------------------------------------------------------------------

  logic [47:0] e0_word;
  logic        e0_read;
  logic        e0_run;
  logic [6:0]  e0_slot;
  logic        e0_page;
  logic        e0_wfirst;
  logic        pre_read;
  logic [6:0]  pre_slot;

  marker_deskew #(
    .DEPTH (EB_DEPTH)
  ) u_deskew (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_clear    (~lane_rst_core_n),
    .head_word     (head_word),
    .head_fill     (head_fill),
    .lane_overflow (lane_overflow),
    .lane_pop      (lane_pop),
    .lock_read     (lock_read),
    .lock_join     (lock_join),
    .lock_slot     (lock_slot),
    .lock_page     (lock_page),
    .lock_wfirst   (lock_wfirst),
    .eb_ready      (eb_ready),
    .eb_join       (eb_join),
    .eb_wait       (eb_wait),
    .eb_run        (eb_run),
    .eb_full       (eb_full),
    .eb_overflow   (eb_overflow),
    .eb_misalign   (eb_misalign),
    .pre_read      (pre_read),
    .pre_slot      (pre_slot),
    .e0_word       (e0_word),
    .e0_read       (e0_read),
    .e0_run        (e0_run),
    .e0_slot       (e0_slot),
    .e0_page       (e0_page),
    .e0_wfirst     (e0_wfirst)
  );

  // --------------------------------------------------------------------------
  // Gain and accumulator memories
  // --------------------------------------------------------------------------

  logic [1:0]       gain_a_en;
  logic [1:0][7:0]  gain_a_addr;
  logic [1:0][15:0] gain_a_rdata;
  logic [1:0]       gain_b_en;
  logic [1:0]       gain_b_we;
  logic [1:0][7:0]  gain_b_addr;
  logic [1:0][15:0] gain_b_wdata;
  logic [1:0][15:0] gain_b_rdata;

  logic [1:0]       acc_a_en;
  logic [1:0][7:0]  acc_a_addr;
  logic [1:0][31:0] acc_a_rdata;
  logic [1:0]       acc_b_en;
  logic [1:0][7:0]  acc_b_addr;
  logic [1:0][31:0] acc_b_wdata;

  // Even parity on index 0, odd on index 1
  for (genvar k = 0; k < 2; k++) begin : g_parity

    // Port A reads the gain of the slot being read from the lanes
    assign gain_a_en[k]   = pre_read;
    assign gain_a_addr[k] = {1'b0, pre_slot};

    sram_2p_256x16 u_gain_ram (
      .clk     (clk),
      .a_en    (gain_a_en[k]),
      .a_we    (1'b0),
      .a_addr  (gain_a_addr[k]),
      .a_wdata (16'd0),
      .a_rdata (gain_a_rdata[k]),
      .b_en    (gain_b_en[k]),
      .b_we    (gain_b_we[k]),
      .b_addr  (gain_b_addr[k]),
      .b_wdata (gain_b_wdata[k]),
      .b_rdata (gain_b_rdata[k])
    );

    sram_2p_256x32 u_acc_ram (
      .clk     (clk),
      .a_en    (acc_a_en[k]),
      .a_we    (1'b0),
      .a_addr  (acc_a_addr[k]),
      .a_wdata (32'd0),
      .a_rdata (acc_a_rdata[k]),
      .b_en    (acc_b_en[k]),
      .b_we    (1'b1),
      .b_addr  (acc_b_addr[k]),
      .b_wdata (acc_b_wdata[k]),
      .b_rdata ()
    );

  end

  // --------------------------------------------------------------------------
  // Gain multiply and power estimate, one of each per parity
  // --------------------------------------------------------------------------

  logic [1:0][23:0] e4_pair;
  logic [1:0]       e4_ovl;
  logic             e4_valid;
  logic [1:0]       est_a_en;
  logic [1:0][7:0]  est_a_addr;

  for (genvar k = 0; k < 2; k++) begin : g_datapath

    logic e4_valid_parity;

    gain_multiply u_gain_mul (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .e0_valid  (e0_read),
      .e0_i      (e0_word[24*k +: 12]),
      .e0_q      (e0_word[24*k + 12 +: 12]),
      .gain_raw  (gain_a_rdata[k][13:0]),
      .e4_valid  (e4_valid_parity),
      .e4_i      (e4_pair[k][11:0]),
      .e4_q      (e4_pair[k][23:12]),
      .e4_ovl    (e4_ovl[k])
    );

    power_estimator u_power (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .e0_valid  (e0_read & e0_run),
      .e0_i      (e0_word[24*k +: 12]),
      .e0_q      (e0_word[24*k + 12 +: 12]),
      .e0_slot   (e0_slot),
      .e0_page   (e0_page),
      .e0_wfirst (e0_wfirst),
      .e4_ovl    (e4_ovl[k]),
      .acc_a_en    (est_a_en[k]),
      .acc_a_addr  (est_a_addr[k]),
      .acc_a_rdata (acc_a_rdata[k]),
      .acc_b_en    (acc_b_en[k]),
      .acc_b_addr  (acc_b_addr[k]),
      .acc_b_wdata (acc_b_wdata[k])
    );

    if (k == 0) begin : g_valid
      assign e4_valid = e4_valid_parity;
    end

  end

  // Registered at E4 inside the multipliers
  assign smp_data  = {e4_pair[1], e4_pair[0]};
  assign smp_valid = e4_valid;
  assign smp_ovl   = |e4_ovl;

  // --------------------------------------------------------------------------
  // Memory-access bus
  // --------------------------------------------------------------------------

  memory_port u_mem_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_acc      (mem_acc),
    .mem_addr     (mem_addr),
    .mem_wmask    (mem_wmask),
    .mem_wdata    (mem_wdata),
    .mem_rvalid   (mem_rvalid),
    .mem_rdata    (mem_rdata),
    .pre_read     (pre_read),
    .pre_slot     (pre_slot),
    .est_a_en     (est_a_en),
    .est_a_addr   (est_a_addr),
    .acc_a_en     (acc_a_en),
    .acc_a_addr   (acc_a_addr),
    .acc_a_rdata  (acc_a_rdata),
    .gain_b_en    (gain_b_en),
    .gain_b_we    (gain_b_we),
    .gain_b_addr  (gain_b_addr),
    .gain_b_wdata (gain_b_wdata),
    .gain_b_rdata (gain_b_rdata)
  );

  // --------------------------------------------------------------------------
  // Beam feedthrough
  // --------------------------------------------------------------------------

  beam_feedthrough u_beam (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beam_in_data  (beam_in_data),
    .beam_in_valid (beam_in_valid),
    .beam_in_frame (beam_in_frame),
    .beam_data     (beam_data),
    .beam_valid    (beam_valid),
    .beam_frame    (beam_frame)
  );

endmodule
