// ============================================================================
// niwot_agc.sv : top level, shared engines and four partitions
// ============================================================================

module niwot_agc
  import niwot_pkg::*;
(
  // Clocks, resets and test
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        frame_sync,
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
  input  logic        rx_clk_4,
  input  logic        rx_rst_n_4,
  input  logic [11:0] rx_data_4,
  input  logic        rx_marker_4,
  input  logic        rx_clk_5,
  input  logic        rx_rst_n_5,
  input  logic [11:0] rx_data_5,
  input  logic        rx_marker_5,
  input  logic        rx_clk_6,
  input  logic        rx_rst_n_6,
  input  logic [11:0] rx_data_6,
  input  logic        rx_marker_6,
  input  logic        rx_clk_7,
  input  logic        rx_rst_n_7,
  input  logic [11:0] rx_data_7,
  input  logic        rx_marker_7,
  input  logic        rx_clk_8,
  input  logic        rx_rst_n_8,
  input  logic [11:0] rx_data_8,
  input  logic        rx_marker_8,
  input  logic        rx_clk_9,
  input  logic        rx_rst_n_9,
  input  logic [11:0] rx_data_9,
  input  logic        rx_marker_9,
  input  logic        rx_clk_10,
  input  logic        rx_rst_n_10,
  input  logic [11:0] rx_data_10,
  input  logic        rx_marker_10,
  input  logic        rx_clk_11,
  input  logic        rx_rst_n_11,
  input  logic [11:0] rx_data_11,
  input  logic        rx_marker_11,
  input  logic        rx_clk_12,
  input  logic        rx_rst_n_12,
  input  logic [11:0] rx_data_12,
  input  logic        rx_marker_12,
  input  logic        rx_clk_13,
  input  logic        rx_rst_n_13,
  input  logic [11:0] rx_data_13,
  input  logic        rx_marker_13,
  input  logic        rx_clk_14,
  input  logic        rx_rst_n_14,
  input  logic [11:0] rx_data_14,
  input  logic        rx_marker_14,
  input  logic        rx_clk_15,
  input  logic        rx_rst_n_15,
  input  logic [11:0] rx_data_15,
  input  logic        rx_marker_15,

  // Beams
  output logic [47:0] beam_data_0,
  output logic        beam_valid_0,
  output logic        beam_frame_0,
  output logic [47:0] beam_data_1,
  output logic        beam_valid_1,
  output logic        beam_frame_1,
  output logic [47:0] beam_data_2,
  output logic        beam_valid_2,
  output logic        beam_frame_2,
  output logic [47:0] beam_data_3,
  output logic        beam_valid_3,
  output logic        beam_frame_3,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic cfg_clk_int;
  logic rst_n;
  logic cfg_rst_int_n;
  logic cfg_rst_core_n;
  logic core_rst_caught_n;
  logic core_rst_cfg_n;

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_mux u_cfg_clk_mux (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk_int)
  );

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk_int),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_int_n)
  );

  // The core side sees the cfg reset only through two synchronous stages
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_cfg_rst_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_rst_n),
    .q     (cfg_rst_core_n)
  );

  // A core reset shorter than a cfg_clk cycle, or one without a clock, must
  // still reach the slave, so the cfg side first catches it in a reset
  // synchronizer of its own, which holds it until its second cfg_clk edge
  // after release. Its output is data, not a reset, so it keeps the catch in
  // test mode as well.
  reset_sync u_core_rst_cfg_catch (
    .clk       (cfg_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_caught_n)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_core_rst_cfg_sync (
    .clk   (cfg_clk_int),
    .rst_n (cfg_rst_int_n),
    .d     (core_rst_caught_n),
    .q     (core_rst_cfg_n)
  );

  // --------------------------------------------------------------------------
  // Partition buses
  // --------------------------------------------------------------------------

  logic [3:0]        eb_ready;
  logic [3:0]        eb_join;
  logic [3:0]        eb_wait;
  logic [3:0]        eb_run;
  logic [3:0]        eb_full;
  logic [3:0]        eb_overflow;
  logic [3:0]        eb_misalign;

  logic              lock_read;
  logic [3:0]        lock_join;
  logic [6:0]        lock_slot;
  logic              lock_page;
  logic              lock_wfirst;
  logic              window_start;
  logic [3:0]        page_valid;
  logic [15:0]       window_count;

  logic [3:0][47:0]  smp_data;
  logic [3:0]        smp_valid;
  logic [3:0]        smp_ovl;

  logic [3:0][47:0]  beam_sw_data;
  logic [3:0]        beam_sw_valid;
  logic [3:0]        beam_sw_frame;
  logic [3:0][47:0]  beam_pin_data;
  logic [3:0]        beam_pin_valid;
  logic [3:0]        beam_pin_frame;

  logic [3:0]        mem_req;
  logic [3:0]        mem_we;
  logic [3:0]        mem_acc;
  logic [3:0][7:0]   mem_addr;
  logic [3:0][1:0]   mem_wmask;
  logic [3:0][31:0]  mem_wdata;
  logic [3:0]        mem_rvalid;
  logic [3:0][63:0]  mem_rdata;


  // --------------------------------------------------------------------------
  // Port partitions
  // --------------------------------------------------------------------------

  logic [7:0] scan_port_0;

  agc_port u_port0 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_port_0),
    .rx_clk_0      (rx_clk_0),
    .rx_rst_n_0    (rx_rst_n_0),
    .rx_data_0     (rx_data_0),
    .rx_marker_0   (rx_marker_0),
    .rx_clk_1      (rx_clk_1),
    .rx_rst_n_1    (rx_rst_n_1),
    .rx_data_1     (rx_data_1),
    .rx_marker_1   (rx_marker_1),
    .rx_clk_2      (rx_clk_2),
    .rx_rst_n_2    (rx_rst_n_2),
    .rx_data_2     (rx_data_2),
    .rx_marker_2   (rx_marker_2),
    .rx_clk_3      (rx_clk_3),
    .rx_rst_n_3    (rx_rst_n_3),
    .rx_data_3     (rx_data_3),
    .rx_marker_3   (rx_marker_3),
    .eb_ready      (eb_ready[0]),
    .eb_join       (eb_join[0]),
    .eb_wait       (eb_wait[0]),
    .eb_run        (eb_run[0]),
    .eb_full       (eb_full[0]),
    .eb_overflow   (eb_overflow[0]),
    .eb_misalign   (eb_misalign[0]),
    .lock_read     (lock_read),
    .lock_join     (lock_join[0]),
    .lock_slot     (lock_slot),
    .lock_page     (lock_page),
    .lock_wfirst   (lock_wfirst),
    .smp_data      (smp_data[0]),
    .smp_valid     (smp_valid[0]),
    .smp_ovl       (smp_ovl[0]),
    .beam_in_data  (beam_sw_data[0]),
    .beam_in_valid (beam_sw_valid[0]),
    .beam_in_frame (beam_sw_frame[0]),
    .beam_data     (beam_pin_data[0]),
    .beam_valid    (beam_pin_valid[0]),
    .beam_frame    (beam_pin_frame[0]),
    .mem_req       (mem_req[0]),
    .mem_we        (mem_we[0]),
    .mem_acc       (mem_acc[0]),
    .mem_addr      (mem_addr[0]),
    .mem_wmask     (mem_wmask[0]),
    .mem_wdata     (mem_wdata[0]),
    .mem_rvalid    (mem_rvalid[0]),
    .mem_rdata     (mem_rdata[0])
  );

  logic [7:0] scan_port_1;

  agc_port u_port1 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_port_0),
    .scan_out      (scan_port_1),
    .rx_clk_0      (rx_clk_4),
    .rx_rst_n_0    (rx_rst_n_4),
    .rx_data_0     (rx_data_4),
    .rx_marker_0   (rx_marker_4),
    .rx_clk_1      (rx_clk_5),
    .rx_rst_n_1    (rx_rst_n_5),
    .rx_data_1     (rx_data_5),
    .rx_marker_1   (rx_marker_5),
    .rx_clk_2      (rx_clk_6),
    .rx_rst_n_2    (rx_rst_n_6),
    .rx_data_2     (rx_data_6),
    .rx_marker_2   (rx_marker_6),
    .rx_clk_3      (rx_clk_7),
    .rx_rst_n_3    (rx_rst_n_7),
    .rx_data_3     (rx_data_7),
    .rx_marker_3   (rx_marker_7),
    .eb_ready      (eb_ready[1]),
    .eb_join       (eb_join[1]),
    .eb_wait       (eb_wait[1]),
    .eb_run        (eb_run[1]),
    .eb_full       (eb_full[1]),
    .eb_overflow   (eb_overflow[1]),
    .eb_misalign   (eb_misalign[1]),
    .lock_read     (lock_read),
    .lock_join     (lock_join[1]),
    .lock_slot     (lock_slot),
    .lock_page     (lock_page),
    .lock_wfirst   (lock_wfirst),
    .smp_data      (smp_data[1]),
    .smp_valid     (smp_valid[1]),
    .smp_ovl       (smp_ovl[1]),
    .beam_in_data  (beam_sw_data[1]),
    .beam_in_valid (beam_sw_valid[1]),
    .beam_in_frame (beam_sw_frame[1]),
    .beam_data     (beam_pin_data[1]),
    .beam_valid    (beam_pin_valid[1]),
    .beam_frame    (beam_pin_frame[1]),
    .mem_req       (mem_req[1]),
    .mem_we        (mem_we[1]),
    .mem_acc       (mem_acc[1]),
    .mem_addr      (mem_addr[1]),
    .mem_wmask     (mem_wmask[1]),
    .mem_wdata     (mem_wdata[1]),
    .mem_rvalid    (mem_rvalid[1]),
    .mem_rdata     (mem_rdata[1])
  );

  logic [7:0] scan_port_2;

  agc_port u_port2 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_port_1),
    .scan_out      (scan_port_2),
    .rx_clk_0      (rx_clk_8),
    .rx_rst_n_0    (rx_rst_n_8),
    .rx_data_0     (rx_data_8),
    .rx_marker_0   (rx_marker_8),
    .rx_clk_1      (rx_clk_9),
    .rx_rst_n_1    (rx_rst_n_9),
    .rx_data_1     (rx_data_9),
    .rx_marker_1   (rx_marker_9),
    .rx_clk_2      (rx_clk_10),
    .rx_rst_n_2    (rx_rst_n_10),
    .rx_data_2     (rx_data_10),
    .rx_marker_2   (rx_marker_10),
    .rx_clk_3      (rx_clk_11),
    .rx_rst_n_3    (rx_rst_n_11),
    .rx_data_3     (rx_data_11),
    .rx_marker_3   (rx_marker_11),
    .eb_ready      (eb_ready[2]),
    .eb_join       (eb_join[2]),
    .eb_wait       (eb_wait[2]),
    .eb_run        (eb_run[2]),
    .eb_full       (eb_full[2]),
    .eb_overflow   (eb_overflow[2]),
    .eb_misalign   (eb_misalign[2]),
    .lock_read     (lock_read),
    .lock_join     (lock_join[2]),
    .lock_slot     (lock_slot),
    .lock_page     (lock_page),
    .lock_wfirst   (lock_wfirst),
    .smp_data      (smp_data[2]),
    .smp_valid     (smp_valid[2]),
    .smp_ovl       (smp_ovl[2]),
    .beam_in_data  (beam_sw_data[2]),
    .beam_in_valid (beam_sw_valid[2]),
    .beam_in_frame (beam_sw_frame[2]),
    .beam_data     (beam_pin_data[2]),
    .beam_valid    (beam_pin_valid[2]),
    .beam_frame    (beam_pin_frame[2]),
    .mem_req       (mem_req[2]),
    .mem_we        (mem_we[2]),
    .mem_acc       (mem_acc[2]),
    .mem_addr      (mem_addr[2]),
    .mem_wmask     (mem_wmask[2]),
    .mem_wdata     (mem_wdata[2]),
    .mem_rvalid    (mem_rvalid[2]),
    .mem_rdata     (mem_rdata[2])
  );

  logic [7:0] scan_port_3;

  agc_port u_port3 (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_port_2),
    .scan_out      (scan_port_3),
    .rx_clk_0      (rx_clk_12),
    .rx_rst_n_0    (rx_rst_n_12),
    .rx_data_0     (rx_data_12),
    .rx_marker_0   (rx_marker_12),
    .rx_clk_1      (rx_clk_13),
    .rx_rst_n_1    (rx_rst_n_13),
    .rx_data_1     (rx_data_13),
    .rx_marker_1   (rx_marker_13),
    .rx_clk_2      (rx_clk_14),
    .rx_rst_n_2    (rx_rst_n_14),
    .rx_data_2     (rx_data_14),
    .rx_marker_2   (rx_marker_14),
    .rx_clk_3      (rx_clk_15),
    .rx_rst_n_3    (rx_rst_n_15),
    .rx_data_3     (rx_data_15),
    .rx_marker_3   (rx_marker_15),
    .eb_ready      (eb_ready[3]),
    .eb_join       (eb_join[3]),
    .eb_wait       (eb_wait[3]),
    .eb_run        (eb_run[3]),
    .eb_full       (eb_full[3]),
    .eb_overflow   (eb_overflow[3]),
    .eb_misalign   (eb_misalign[3]),
    .lock_read     (lock_read),
    .lock_join     (lock_join[3]),
    .lock_slot     (lock_slot),
    .lock_page     (lock_page),
    .lock_wfirst   (lock_wfirst),
    .smp_data      (smp_data[3]),
    .smp_valid     (smp_valid[3]),
    .smp_ovl       (smp_ovl[3]),
    .beam_in_data  (beam_sw_data[3]),
    .beam_in_valid (beam_sw_valid[3]),
    .beam_in_frame (beam_sw_frame[3]),
    .beam_data     (beam_pin_data[3]),
    .beam_valid    (beam_pin_valid[3]),
    .beam_frame    (beam_pin_frame[3]),
    .mem_req       (mem_req[3]),
    .mem_we        (mem_we[3]),
    .mem_acc       (mem_acc[3]),
    .mem_addr      (mem_addr[3]),
    .mem_wmask     (mem_wmask[3]),
    .mem_wdata     (mem_wdata[3]),
    .mem_rvalid    (mem_rvalid[3]),
    .mem_rdata     (mem_rdata[3])
  );

  // Chain i runs through u_port0 to u_port3 in order; the top's own chain i
  // is stitched in at layout between u_port3's scan_out and scan_out
  assign scan_out = scan_port_3;

  assign beam_data_0  = beam_pin_data[0];
  assign beam_valid_0 = beam_pin_valid[0];
  assign beam_frame_0 = beam_pin_frame[0];
  assign beam_data_1  = beam_pin_data[1];
  assign beam_valid_1 = beam_pin_valid[1];
  assign beam_frame_1 = beam_pin_frame[1];
  assign beam_data_2  = beam_pin_data[2];
  assign beam_valid_2 = beam_pin_valid[2];
  assign beam_frame_2 = beam_pin_frame[2];
  assign beam_data_3  = beam_pin_data[3];
  assign beam_valid_3 = beam_pin_valid[3];
  assign beam_frame_3 = beam_pin_frame[3];

  // --------------------------------------------------------------------------
  // Lockstep control
  // --------------------------------------------------------------------------

  logic [3:0] port_enable;
  logic [3:0] port_allowed;
  logic       init_done;

  // No port joins before the arbiter has loaded unity gains
  assign port_allowed = port_enable & {4{init_done}};

  lockstep_ctrl u_lockstep (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_allowed),
    .eb_ready     (eb_ready),
    .eb_join      (eb_join),
    .eb_wait      (eb_wait),
    .eb_run       (eb_run),
    .eb_full      (eb_full),
    .lock_read    (lock_read),
    .lock_join    (lock_join),
    .lock_slot    (lock_slot),
    .lock_page    (lock_page),
    .lock_wfirst  (lock_wfirst),
    .read_next    (),
    .window_start (window_start),
    .page_valid   (page_valid),
    .window_count (window_count)
  );

  // --------------------------------------------------------------------------
  // Beam switch
  // --------------------------------------------------------------------------

  logic        map_swap_req;
  logic        map_swap_done;
  logic        map_page;
  logic        map_req;
  logic        map_we;
  logic [6:0]  map_addr;
  logic [15:0] map_wdata;
  logic        map_done;
  logic [15:0] map_rdata;

  beam_switch u_beam_switch (
    .clk           (clk),
    .rst_n         (rst_n),
    .lock_read     (lock_read),
    .lock_slot     (lock_slot),
    .frame_sync    (frame_sync),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .beam_data     (beam_sw_data),
    .beam_valid    (beam_sw_valid),
    .beam_frame    (beam_sw_frame),
    .map_swap_req  (map_swap_req),
    .map_swap_done (map_swap_done),
    .map_page      (map_page),
    .map_req       (map_req),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_done      (map_done),
    .map_rdata     (map_rdata)
  );

  // --------------------------------------------------------------------------
  // AGC engine and histogram
  // --------------------------------------------------------------------------

  logic             agc_enable;
  logic [7:0]       agc_target;
  logic [13:0]      agc_step;
  logic [15:0]      agc_holdoff;

  logic [3:0]       eng_req;
  logic [3:0]       eng_we;
  logic [3:0]       eng_acc;
  logic [3:0][7:0]  eng_addr;
  logic [3:0][1:0]  eng_wmask;
  logic [3:0][31:0] eng_wdata;
  logic [3:0]       eng_lock;
  logic [3:0]       eng_gnt;
  logic [3:0]       eng_rvalid;
  logic [3:0][63:0] eng_rdata;

  logic             hist_valid;
  logic [7:0]       hist_bin;
  logic             eng_busy;

  logic             hist_swap_req;
  logic             hist_swap_done;
  logic             hist_bank;
  logic             hist_rd_req;
  logic [7:0]       hist_rd_addr;
  logic             hist_rd_done;
  logic [31:0]      hist_rd_data;

  agc_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_start (window_start),
    .lock_page    (lock_page),
    .page_valid   (page_valid),
    .agc_enable   (agc_enable),
    .agc_target   (agc_target),
    .agc_step     (agc_step),
    .agc_holdoff  (agc_holdoff),
    .init_done    (init_done),
    .eng_req      (eng_req),
    .eng_we       (eng_we),
    .eng_acc      (eng_acc),
    .eng_addr     (eng_addr),
    .eng_wmask    (eng_wmask),
    .eng_wdata    (eng_wdata),
    .eng_lock     (eng_lock),
    .eng_gnt      (eng_gnt),
    .eng_rvalid   (eng_rvalid),
    .eng_rdata    (eng_rdata),
    .hist_valid   (hist_valid),
    .hist_bin     (hist_bin),
    .eng_busy     (eng_busy)
  );

  histogram u_histogram (
    .clk       (clk),
    .rst_n     (rst_n),
    .hist_valid (hist_valid),
    .hist_bin  (hist_bin),
    .eng_busy  (eng_busy),
    .swap_req  (hist_swap_req),
    .swap_done (hist_swap_done),
    .bank      (hist_bank),
    .rd_req    (hist_rd_req),
    .rd_addr   (hist_rd_addr),
    .rd_done   (hist_rd_done),
    .rd_data   (hist_rd_data)
  );

  // --------------------------------------------------------------------------
  // Configuration, AXI4-Lite and memory access
  // --------------------------------------------------------------------------

  logic             csr_req;
  logic             csr_we;
  logic             csr_acc;
  logic [1:0]       csr_port;
  logic [7:0]       csr_addr;
  logic [1:0]       csr_wmask;
  logic [31:0]      csr_wdata;
  logic             csr_done;
  logic [63:0]      csr_rdata;

  mem_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .lock_read    (lock_read),
    .window_start (window_start),
    .init_done    (init_done),
    .eng_req      (eng_req),
    .eng_we       (eng_we),
    .eng_acc      (eng_acc),
    .eng_addr     (eng_addr),
    .eng_wmask    (eng_wmask),
    .eng_wdata    (eng_wdata),
    .eng_lock     (eng_lock),
    .eng_gnt      (eng_gnt),
    .eng_rvalid   (eng_rvalid),
    .eng_rdata    (eng_rdata),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_acc      (csr_acc),
    .csr_port     (csr_port),
    .csr_addr     (csr_addr),
    .csr_wmask    (csr_wmask),
    .csr_wdata    (csr_wdata),
    .csr_done     (csr_done),
    .csr_rdata    (csr_rdata),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_acc      (mem_acc),
    .mem_addr     (mem_addr),
    .mem_wmask    (mem_wmask),
    .mem_wdata    (mem_wdata),
    .mem_rvalid   (mem_rvalid),
    .mem_rdata    (mem_rdata)
  );

  // BEGIN configuration section
  logic        xfer_req;
  logic        xfer_we;
  logic [15:0] xfer_addr;
  logic [15:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  axi_slave u_axi_slave (
    .clk            (cfg_clk_int),
    .rst_n          (cfg_rst_int_n),
    .core_rst_cfg_n (core_rst_cfg_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .xfer_req       (xfer_req),
    .xfer_we        (xfer_we),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
    .xfer_error     (xfer_error)
  );

  csr_block u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_core_n (cfg_rst_core_n),
    .core_rst_cfg_n (core_rst_cfg_n),
    .xfer_req       (xfer_req),
    .xfer_we        (xfer_we),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
    .xfer_error     (xfer_error),
    .port_enable    (port_enable),
    .agc_enable     (agc_enable),
    .agc_target     (agc_target),
    .agc_step       (agc_step),
    .agc_holdoff    (agc_holdoff),
    .eb_run         (eb_run),
    .eb_wait        (eb_wait),
    .eb_overflow    (eb_overflow),
    .eb_misalign    (eb_misalign),
    .smp_valid      (smp_valid),
    .smp_ovl        (smp_ovl),
    .init_done      (init_done),
    .lock_page      (lock_page),
    .window_start   (window_start),
    .window_count   (window_count),
    .frame_sync     (frame_sync),
    .map_swap_req   (map_swap_req),
    .map_swap_done  (map_swap_done),
    .map_page       (map_page),
    .map_req        (map_req),
    .map_we         (map_we),
    .map_addr       (map_addr),
    .map_wdata      (map_wdata),
    .map_done       (map_done),
    .map_rdata      (map_rdata),
    .hist_swap_req  (hist_swap_req),
    .hist_swap_done (hist_swap_done),
    .hist_bank      (hist_bank),
    .hist_rd_req    (hist_rd_req),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_done   (hist_rd_done),
    .hist_rd_data   (hist_rd_data),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_acc        (csr_acc),
    .csr_port       (csr_port),
    .csr_addr       (csr_addr),
    .csr_wmask      (csr_wmask),
    .csr_wdata      (csr_wdata),
    .csr_done       (csr_done),
    .csr_rdata      (csr_rdata)
  );
  // END configuration section

endmodule
