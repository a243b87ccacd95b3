// ============================================================================
// niwot_agc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module niwot_agc_tb;

  localparam int PERIOD_FRAMES = 4;
  localparam int PERIOD_PAIRS  = PERIOD_FRAMES * 128;
  localparam int PASSES        = 6;
  localparam int TABLE_HOST    = PASSES;
  localparam int TABLE_PLAN    = PASSES + 1;
  localparam int TABLE_STICKY  = PASSES + 2;
  localparam int TABLES        = PASSES + 3;
  localparam int MAX_BACKLOG   = 48;
  localparam int REJOIN_FRAMES = 6;
  localparam int HOLD_START    = 9;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string test;
  string case_name;
  real   core_period;
  real   port_ppm [4];
  int    lane_skew [16];
  real   lane_phase [16];
  longint run_cycles;
  int    run_seed;
  real   run_ppm;

  // --------------------------------------------------------------------------
  // Clocks, resets and pins
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        cfg_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        frame_sync;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        rx_clk [16];
  logic        rx_rst_n [16];
  logic [11:0] rx_data [16];
  logic        rx_marker [16];

  logic [47:0] beam_data [4];
  logic        beam_valid [4];
  logic        beam_frame [4];

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // --------------------------------------------------------------------------
  // Design under test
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
    .rx_rst_n_0    (rx_rst_n[0]),
    .rx_data_0     (rx_data[0]),
    .rx_marker_0   (rx_marker[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_rst_n_1    (rx_rst_n[1]),
    .rx_data_1     (rx_data[1]),
    .rx_marker_1   (rx_marker[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_rst_n_2    (rx_rst_n[2]),
    .rx_data_2     (rx_data[2]),
    .rx_marker_2   (rx_marker[2]),
    .rx_clk_3      (rx_clk[3]),
    .rx_rst_n_3    (rx_rst_n[3]),
    .rx_data_3     (rx_data[3]),
    .rx_marker_3   (rx_marker[3]),
    .rx_clk_4      (rx_clk[4]),
    .rx_rst_n_4    (rx_rst_n[4]),
    .rx_data_4     (rx_data[4]),
    .rx_marker_4   (rx_marker[4]),
    .rx_clk_5      (rx_clk[5]),
    .rx_rst_n_5    (rx_rst_n[5]),
    .rx_data_5     (rx_data[5]),
    .rx_marker_5   (rx_marker[5]),
    .rx_clk_6      (rx_clk[6]),
    .rx_rst_n_6    (rx_rst_n[6]),
    .rx_data_6     (rx_data[6]),
    .rx_marker_6   (rx_marker[6]),
    .rx_clk_7      (rx_clk[7]),
    .rx_rst_n_7    (rx_rst_n[7]),
    .rx_data_7     (rx_data[7]),
    .rx_marker_7   (rx_marker[7]),
    .rx_clk_8      (rx_clk[8]),
    .rx_rst_n_8    (rx_rst_n[8]),
    .rx_data_8     (rx_data[8]),
    .rx_marker_8   (rx_marker[8]),
    .rx_clk_9      (rx_clk[9]),
    .rx_rst_n_9    (rx_rst_n[9]),
    .rx_data_9     (rx_data[9]),
    .rx_marker_9   (rx_marker[9]),
    .rx_clk_10     (rx_clk[10]),
    .rx_rst_n_10   (rx_rst_n[10]),
    .rx_data_10    (rx_data[10]),
    .rx_marker_10  (rx_marker[10]),
    .rx_clk_11     (rx_clk[11]),
    .rx_rst_n_11   (rx_rst_n[11]),
    .rx_data_11    (rx_data[11]),
    .rx_marker_11  (rx_marker[11]),
    .rx_clk_12     (rx_clk[12]),
    .rx_rst_n_12   (rx_rst_n[12]),
    .rx_data_12    (rx_data[12]),
    .rx_marker_12  (rx_marker[12]),
    .rx_clk_13     (rx_clk[13]),
    .rx_rst_n_13   (rx_rst_n[13]),
    .rx_data_13    (rx_data[13]),
    .rx_marker_13  (rx_marker[13]),
    .rx_clk_14     (rx_clk[14]),
    .rx_rst_n_14   (rx_rst_n[14]),
    .rx_data_14    (rx_data[14]),
    .rx_marker_14  (rx_marker[14]),
    .rx_clk_15     (rx_clk[15]),
    .rx_rst_n_15   (rx_rst_n[15]),
    .rx_data_15    (rx_data[15]),
    .rx_marker_15  (rx_marker[15]),
    .beam_data_0   (beam_data[0]),
    .beam_valid_0  (beam_valid[0]),
    .beam_frame_0  (beam_frame[0]),
    .beam_data_1   (beam_data[1]),
    .beam_valid_1  (beam_valid[1]),
    .beam_frame_1  (beam_frame[1]),
    .beam_data_2   (beam_data[2]),
    .beam_valid_2  (beam_valid[2]),
    .beam_frame_2  (beam_frame[2]),
    .beam_data_3   (beam_data[3]),
    .beam_valid_3  (beam_valid[3]),
    .beam_frame_3  (beam_frame[3]),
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
  // Expected data from the model
  // --------------------------------------------------------------------------

  logic [47:0] stim_words [PERIOD_PAIRS * 4];
  logic [47:0] exp_words [TABLES * 4 * PERIOD_PAIRS];
  logic [15:0] gain_words [TABLES * 4 * 256];
  logic [31:0] hist_words [4 * 256];
  logic [31:0] acc_words [3 * 4 * 256];
  logic [15:0] hold_words [2 * TABLES * 4 * 256];

  function automatic logic [23:0] expected_half(int table_id, int port, longint m, int half);
    logic [47:0] word;
    word = exp_words[(table_id * 4 + port) * PERIOD_PAIRS + int'(m % PERIOD_PAIRS)];
    return half == 0 ? word[23:0] : word[47:24];
  endfunction

  function automatic int table_gain(int table_id, int port, int sub);
    return int'(gain_words[(table_id * 4 + port) * 256 + sub]);
  endfunction

  // Hold-off count after a number of passes; branch 1 takes every overload
  // that depends on the switch frame as set, branch 0 as clear
  function automatic int table_hold(int branch, int table_id, int port, int sub);
    return int'(hold_words[((branch * TABLES + table_id) * 4 + port) * 256 + sub]);
  endfunction

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int errors;
  int checks_failed;
  longint cyc = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR t=%0t cyc=%0d %s", $time, cyc, what);
    end
  endtask

  task automatic fatal(input string what);
    errors++;
    $display("ERROR t=%0t cyc=%0d %s", $time, cyc, what);
    finish_run();
  endtask

  task automatic check(input bit condition, input string name);
    if (condition) begin
      $display("CHECK %s PASS", name);
    end else begin
      checks_failed++;
      fail({"check ", name, " failed"});
      $display("CHECK %s FAIL", name);
    end
  endtask

  // --------------------------------------------------------------------------
  // Core and cfg clocks, aligned rising edges
  // --------------------------------------------------------------------------

  bit clocks_go = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // cfg_lead moves the cfg edges ahead of the core edges, as a longer
  // core_clk tree does inside the block
  real cfg_lead;

  initial begin
    cfg_clk = 1'b0;
    wait (clocks_go);
    #(core_period / 2.0 + 2.0 * core_period - cfg_lead);
    forever begin
      cfg_clk = ~cfg_clk;
      #(core_period);
    end
  end

  // Bench timing follows the clocks the block runs on
  logic bench_clk;
  logic host_clk;

  assign bench_clk = test_mode === 1'b1 ? scan_clk : core_clk;
  assign host_clk  = test_mode === 1'b1 ? scan_clk : cfg_clk;

  always @(posedge bench_clk) begin
    cyc <= cyc + 1;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lane n of port p sends stream word m = index - skew; marker on slot pair 0
  longint lane_index [16];
  int     lane_slip [16];
  real    lane_change_time [16];
  longint stream_base;

  // A lane in reset may send anything, so lane_junk sends junk with the
  // marker set. lane_window moves the word changes to the ends of the
  // interface's input window, 1.0 and 4.4 ns after the rise, word by word.
  localparam logic [12:0] JUNK_WORD = 13'h1A5A;

  bit     lane_junk [16];
  bit     lane_window;

  // A lane clock makes no rising edge at or after its stop time. It starts
  // again on a new phase once the stop time is moved past the present.
  localparam real NO_STOP = 1.0e15;

  real    lane_stop_time [16];

  // Lane index at the core reset release of start_up, from which the write
  // pointers count over their 2 x 24 states
  localparam int EB_STATES = 48;

  longint lane_release_index [16];

  function automatic logic [12:0] lane_word(int lane, longint m);
    logic [47:0] pair;
    int port;
    int role;
    port = lane / 4;
    role = lane % 4;
    if (m < 0) begin
      return 13'h0A5;
    end
    pair = stim_words[port * PERIOD_PAIRS + int'(m % PERIOD_PAIRS)];
    return {(m % 128) == 0, pair[role*12 +: 12]};
  endfunction

  function automatic longint lane_stream(int lane);
    return lane_index[lane] - lane_skew[lane];
  endfunction

  // Oldest slot pair that every lane of the port has sent
  function automatic longint port_sent(int port);
    longint sent;
    sent = lane_stream(4 * port);
    for (int n = 1; n < 4; n++) begin
      if (lane_stream(4 * port + n) < sent) begin
        sent = lane_stream(4 * port + n);
      end
    end
    return sent;
  endfunction

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    initial begin : drive
      real edge_time;
      real rise_time;
      real period;
      bit  early;
      logic [12:0] word;
      early = 1'b0;
      rx_clk[lane] = 1'b0;
      rx_data[lane] = '0;
      rx_marker[lane] = 1'b0;
      wait (clocks_go);
      edge_time = $realtime + lane_phase[lane];
      forever begin
        period = 8.0 / (1.0 + port_ppm[lane / 4] * 1.0e-6);
        // Edges are placed on a 1 ns grid to keep the number of distinct event
        // times low; the average frequency stays exact, the jitter is 0.5 ns
        rise_time = real'($rtoi(edge_time + 0.5));
        #(rise_time - $realtime);
        if (rise_time >= lane_stop_time[lane]) begin
          wait (lane_stop_time[lane] > $realtime);
          edge_time = $realtime + lane_phase[lane];
          rise_time = real'($rtoi(edge_time + 0.5));
          #(rise_time - $realtime);
        end
        rx_clk[lane] = 1'b1;

        // Data changes with the falling edge, 4 ns after the rise, or at
        // either end of the input window in turn
        early = lane_window && !early;
        if (early) begin
          #(1.0);
        end else begin
          #(4.0);
          rx_clk[lane] = 1'b0;
          if (lane_window) #(0.4);
        end
        lane_index[lane] = lane_index[lane] + 1 + lane_slip[lane];
        lane_change_time[lane] = $realtime;
        lane_slip[lane] = 0;
        word = lane_junk[lane] ? JUNK_WORD : lane_word(lane, lane_stream(lane));
        rx_marker[lane] = word[12];
        rx_data[lane] = word[11:0];
        if (early) begin
          #(3.0);
          rx_clk[lane] = 1'b0;
        end
        edge_time = edge_time + period;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan clock and lanes in test mode
  // --------------------------------------------------------------------------

  // Only scan_clk toggles in test mode. It stops low while scan_run is clear.
  bit scan_go = 1'b0;
  bit scan_run;

  initial begin
    scan_clk = 1'b0;
    wait (scan_go);
    forever begin
      #20.0;
      if (scan_run || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // Lane words change 10 ns after each scan_clk rise
  initial begin : scan_lanes
    logic [12:0] word;
    wait (scan_go);
    forever begin
      @(posedge scan_clk);
      #10.0;
      for (int lane = 0; lane < 16; lane++) begin
        lane_index[lane] = lane_index[lane] + 1;
        word = lane_junk[lane] ? JUNK_WORD : lane_word(lane, lane_stream(lane));
        rx_marker[lane] = word[12];
        rx_data[lane] = word[11:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expected gain per sub-channel
  // --------------------------------------------------------------------------

  // Each sub-channel holds an ordered list of gain tables that its samples may
  // use.  Samples move along the list only forwards; once the deadline passes,
  // only the last entry is accepted.
  int     gain_list [4][256][4];
  int     gain_pos [4][256];
  int     gain_len [4][256];
  longint gain_deadline [4][256];
  int     gain_deadline_window [4][256];
  bit     gain_pinned [4][256];
  longint gain_switch_cycle [4][256];
  int     port_passes [4];
  localparam longint NO_DEADLINE = 64'h7FFF_FFFF_FFFF_FFFF;

  task automatic gain_reset(int port);
    port_passes[port] = 0;
    for (int s = 0; s < 256; s++) begin
      gain_list[port][s][0] = 0;
      gain_pos[port][s] = 0;
      gain_len[port][s] = 1;
      gain_deadline[port][s] = NO_DEADLINE;
      gain_deadline_window[port][s] = -1;
      gain_pinned[port][s] = 1'b0;
      gain_switch_cycle[port][s] = NO_DEADLINE;
    end
  endtask

  task automatic gain_push(int port, int sub, int table_id, longint deadline, int deadline_window);
    int keep;
    keep = gain_len[port][sub] - gain_pos[port][sub];
    for (int n = 0; n < keep; n++) begin
      gain_list[port][sub][n] = gain_list[port][sub][gain_pos[port][sub] + n];
    end
    gain_pos[port][sub] = 0;
    gain_len[port][sub] = keep;
    if (keep == 4) begin
      fail($sformatf("gain list full, port %0d sub-channel %0d", port, sub));
      return;
    end
    gain_list[port][sub][keep] = table_id;
    gain_len[port][sub] = keep + 1;
    gain_deadline[port][sub] = deadline;
    gain_deadline_window[port][sub] = deadline_window;
  endtask

  function automatic bit gain_read_ok(int port, int sub, logic [31:0] value);
    for (int n = gain_pos[port][sub]; n < gain_len[port][sub]; n++) begin
      if (value === 32'(table_gain(gain_list[port][sub][n], port, sub))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int gain_current(int port, int sub);
    return gain_list[port][sub][gain_len[port][sub] - 1];
  endfunction

  // Accumulator word of a complete window under the sub-channel's last gain
  function automatic logic [31:0] acc_expected(int port, int sub);
    int block;
    block = 0;
    if (gain_current(port, sub) == TABLE_HOST) block = 1;
    if (gain_current(port, sub) == TABLE_STICKY) block = 2;
    return acc_words[1024 * block + 256 * port + sub];
  endfunction

  // --------------------------------------------------------------------------
  // Beam monitor state
  // --------------------------------------------------------------------------

  typedef enum int {PORT_IDLE, PORT_RUN} port_state_t;

  port_state_t port_state [4];
  longint port_m [4];
  bit     port_may_drop [4];

  // A lane slip goes unseen until the next marker; until the port drops,
  // its words are shifted and are counted, not checked
  bit     port_slipped [4];
  int     slip_words;
  longint port_join_frame [4];
  int     port_joins [4];
  int     port_drops [4];
  longint port_first_join_cycle [4];
  longint port_join_cycle [4];
  longint port_drop_cycle [4];
  longint init_low_cycle;

  longint out_frames;
  int     out_slot;
  bit     out_started;
  bit     out_stopped;
  longint out_valid_count;
  real    out_valid_first_time;
  real    out_valid_last_time;
  longint out_valid_measured;
  longint out_window_cycle [int];
  int     out_windows;
  bit     measure_rate;

  int     map_active [4][128][2];
  int     map_next [4][128][2];
  bit     map_pending;
  longint map_from_cycle;
  longint map_by_cycle;
  int     map_swaps;

  bit     agc_on;
  longint hist_expected [256];

  task automatic map_identity();
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 128; k++) begin
        map_active[b][k][0] = b;
        map_active[b][k][1] = b;
      end
    end
  endtask

  task automatic monitor_reset();
    for (int p = 0; p < 4; p++) begin
      port_state[p] = PORT_IDLE;
      port_first_join_cycle[p] = -1;
      gain_reset(p);
    end
    init_low_cycle = cyc;
    out_started = 1'b0;
    out_stopped = 1'b0;
    out_frames = 0;
    out_slot = 127;
    map_identity();
    map_pending = 1'b0;
    for (int n = 0; n < 256; n++) begin
      hist_expected[n] = 0;
    end
  endtask

  // Window start at the pins: the engine passes over every port whose page
  // holds a complete window since it joined
  task automatic window_deadline(int window);
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 256; s++) begin
        if (gain_deadline_window[p][s] >= 0 && gain_deadline_window[p][s] <= window) begin
          gain_deadline[p][s] = cyc;
          gain_deadline_window[p][s] = -1;
        end
      end
    end
  endtask

  task automatic window_start_seen(int window);
    window_deadline(window);
    if (window == 0) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (port_state[p] == PORT_RUN && port_join_frame[p] <= 64 * (window - 1)) begin
        for (int n = 0; n < 256; n++) begin
          hist_expected[n] += hist_words[p * 256 + n];
        end
        if (agc_on) begin
          if (port_passes[p] + 1 >= PASSES) begin
            fail($sformatf("port %0d needs more engine passes than the cases hold", p));
          end else begin
            port_passes[p]++;
            for (int s = 0; s < 256; s++) begin
              if (!gain_pinned[p][s]) begin
                gain_push(p, s, port_passes[p], NO_DEADLINE, window + 1);
              end
            end
          end
        end
      end
    end
  endtask

  // One half of a port's slot pair, seen at the pins
  function automatic bit half_matches(int port, longint m, int half, logic [23:0] seen);
    int sub;
    sub = 2 * int'(m % 128) + half;
    if (cyc >= gain_deadline[port][sub]) begin
      gain_pos[port][sub] = gain_len[port][sub] - 1;
    end
    for (int n = gain_pos[port][sub]; n < gain_len[port][sub]; n++) begin
      if (expected_half(gain_list[port][sub][n], port, m, half) == seen) begin
        if (n > gain_pos[port][sub]) begin
          gain_switch_cycle[port][sub] = cyc;
        end
        gain_pos[port][sub] = n;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit half_matches_quiet(int port, longint m, int half, logic [23:0] seen);
    int sub;
    sub = 2 * int'(m % 128) + half;
    for (int n = gain_pos[port][sub]; n < gain_len[port][sub]; n++) begin
      if (expected_half(gain_list[port][sub][n], port, m, half) == seen) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Beam monitor
  // --------------------------------------------------------------------------

  bit     monitor_on;
  int     mismatches;
  int     misaligned;

  always @(posedge bench_clk) begin
    if (monitor_on) begin
      monitor_cycle();
    end
  end

  task automatic monitor_cycle();
    bit          any_valid;
    bit          any_frame;
    int          slot;
    logic [23:0] seen [4][2];
    bit          seen_valid [4][2];
    bit          all_zero;
    bit          matched;
    longint      m;
    int          src;

    any_valid = beam_valid[0] | beam_valid[1] | beam_valid[2] | beam_valid[3];
    any_frame = beam_frame[0] | beam_frame[1] | beam_frame[2] | beam_frame[3];
    for (int b = 1; b < 4; b++) begin
      if (beam_valid[b] !== beam_valid[0] || beam_frame[b] !== beam_frame[0]) begin
        misaligned++;
        fail($sformatf("beam flags differ: valid %b%b%b%b frame %b%b%b%b", beam_valid[3], beam_valid[2],
                       beam_valid[1], beam_valid[0], beam_frame[3], beam_frame[2], beam_frame[1], beam_frame[0]));
        break;
      end
    end
    if (!any_valid) begin
      if (any_frame) begin
        fail("beam_frame without beam_valid");
      end
      return;
    end

    // Slot count and frame flags
    if (any_frame) begin
      if (out_started && out_slot != 127) begin
        fail($sformatf("frame flag after slot pair %0d", out_slot));
      end
      slot = 0;
    end else begin
      if (!out_started) begin
        // The last reads before every port left carry zero samples
        if (!(out_stopped && beam_data[0] === 48'd0 && beam_data[1] === 48'd0 && beam_data[2] === 48'd0 &&
              beam_data[3] === 48'd0)) begin
          fail("output before the first frame flag");
        end
        return;
      end
      if (out_slot == 127) begin
        fail("frame flag missing after slot pair 127");
      end
      slot = (out_slot + 1) % 128;
    end
    out_slot = slot;

    if (slot == 0) begin
      if (!out_started) begin
        out_started = 1'b1;
        out_stopped = 1'b0;
        out_frames = 0;
      end else begin
        out_frames++;
      end
      if (map_pending && cyc > map_by_cycle) begin
        fail("beam map swap missed its frame start");
        map_active = map_next;
        map_pending = 1'b0;
      end else if (map_pending && cyc >= map_from_cycle) begin
        map_choose();
      end
      // A pass ends within 9,000 cycles, before frame 63 of its window
      if (out_frames % 64 == 63) begin
        window_deadline(int'(out_frames / 64) + 1);
      end
      if (out_frames % 64 == 0) begin
        out_windows = int'(out_frames / 64);
        out_window_cycle[out_windows] = cyc;
        window_start_seen(out_windows);
      end
    end

    // Rate measurement
    if (measure_rate) begin
      if (out_valid_measured == 0) begin
        out_valid_first_time = $realtime;
      end
      out_valid_last_time = $realtime;
      out_valid_measured++;
    end
    out_valid_count++;

    // Gather each port's halves through the map
    for (int p = 0; p < 4; p++) begin
      seen_valid[p][0] = 1'b0;
      seen_valid[p][1] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        src = map_active[b][slot][h];
        if (seen_valid[src][h] && seen[src][h] !== beam_data[b][24*h +: 24]) begin
          fail($sformatf("port %0d half %0d differs between beams at slot %0d", src, h, slot));
        end
        seen[src][h] = beam_data[b][24*h +: 24];
        seen_valid[src][h] = 1'b1;
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (!seen_valid[p][0] && !seen_valid[p][1]) begin
        if (port_state[p] == PORT_RUN) begin
          port_m[p]++;
        end
        continue;
      end
      all_zero = 1'b1;
      for (int h = 0; h < 2; h++) begin
        if (seen_valid[p][h] && seen[p][h] !== 24'd0) begin
          all_zero = 1'b0;
        end
      end

      if (port_state[p] == PORT_RUN) begin
        m = port_m[p];
        if (int'(m % 128) != slot) begin
          fail($sformatf("port %0d stream index %0d out of step with slot %0d", p, m, slot));
        end
        matched = 1'b1;
        for (int h = 0; h < 2; h++) begin
          if (seen_valid[p][h] && !half_matches(p, m, h, seen[p][h])) begin
            matched = 1'b0;
          end
        end
        if (!matched) begin
          if (all_zero && port_may_drop[p]) begin
            port_slipped[p] = 1'b0;
            port_state[p] = PORT_IDLE;
            port_drops[p]++;
            port_drop_cycle[p] = cyc;
            $display("NOTE cyc=%0d port %0d left lockstep at slot pair %0d", cyc, p, slot);
          end else if (port_slipped[p]) begin
            slip_words++;
          end else begin
            mismatches++;
            fail($sformatf("port %0d slot %0d index %0d: seen %h %h, tables %0d..%0d expect %h %h", p, slot, m,
                           seen[p][1], seen[p][0], gain_pos[p][2*slot], gain_len[p][2*slot] - 1,
                           expected_half(gain_current(p, 2*slot + 1), p, m, 1),
                           expected_half(gain_current(p, 2*slot), p, m, 0)));
          end
        end
        port_m[p]++;
      end else begin
        if (all_zero) begin
          continue;
        end
        if (slot != 0) begin
          mismatches++;
          fail($sformatf("port %0d output from outside lockstep at slot pair %0d", p, slot));
          continue;
        end
        port_rejoin(p, seen, seen_valid);
      end
    end
  endtask

  // A port joins with slot pair 0; find which frame of the stimulus it carries
  task automatic port_rejoin(int port, logic [23:0] seen [4][2], bit seen_valid [4][2]);
    longint sent;
    longint m;
    bit     ok;
    int     found;
    found = -1;
    for (int f = 0; f < PERIOD_FRAMES; f++) begin
      ok = 1'b1;
      for (int h = 0; h < 2; h++) begin
        if (seen_valid[port][h] && !half_matches_quiet(port, 128 * f, h, seen[port][h])) begin
          ok = 1'b0;
        end
      end
      if (ok) begin
        found = f;
      end
    end
    if (found < 0) begin
      mismatches++;
      fail($sformatf("port %0d joined with data of no frame start: %h %h", port, seen[port][1], seen[port][0]));
      return;
    end

    // Nearest stream index at or below what the lanes have sent
    sent = port_sent(port);
    m = sent - ((sent - 128 * found) % PERIOD_PAIRS + PERIOD_PAIRS) % PERIOD_PAIRS;
    for (int h = 0; h < 2; h++) begin
      if (seen_valid[port][h]) begin
        void'(half_matches(port, m, h, seen[port][h]));
      end
    end
    port_m[port] = m + 1;
    port_state[port] = PORT_RUN;
    port_join_frame[port] = out_frames;
    port_join_cycle[port] = cyc;
    if (port_first_join_cycle[port] < 0) begin
      port_first_join_cycle[port] = cyc;
    end
    port_joins[port]++;
    $display("NOTE cyc=%0d port %0d joined at output frame %0d, stream index %0d, lanes at %0d", cyc, port,
             out_frames, m, sent);
  endtask

  // Beam outputs stay clear while the core reset is asserted
  always @(posedge bench_clk) begin
    if (clocks_go && core_rst_n === 1'b0 && cyc > 2) begin
      check_beams_clear("beam outputs active during core reset");
    end
  end

  task automatic check_beams_clear(string what);
    for (int b = 0; b < 4; b++) begin
      if (beam_valid[b] !== 1'b0 || beam_frame[b] !== 1'b0 || beam_data[b] !== 48'd0) begin
        fail($sformatf("%s: beam %0d valid %b frame %b data %h", what, b, beam_valid[b], beam_frame[b],
                       beam_data[b]));
        break;
      end
    end
  endtask

  // No port left in lockstep: the next join restarts frame and window counts
  always @(posedge bench_clk) begin
    if (monitor_on && out_started && port_state[0] == PORT_IDLE && port_state[1] == PORT_IDLE &&
        port_state[2] == PORT_IDLE && port_state[3] == PORT_IDLE) begin
      out_started = 1'b0;
      out_stopped = 1'b1;
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 256; s++) begin
          if (gain_deadline_window[p][s] >= 0) begin
            gain_deadline[p][s] = cyc;
            gain_deadline_window[p][s] = -1;
          end
        end
      end
    end
  end

  // Lanes must stay within the buffer depth of the output
  task automatic check_backlog(string name);
    longint backlog;
    bit ok;
    ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (port_state[p] == PORT_RUN) begin
        backlog = port_sent(p) - port_m[p];
        $display("NOTE port %0d backlog %0d slot pairs (lanes sent %0d, output reached %0d)", p, backlog,
                 port_sent(p), port_m[p]);
        if (backlog < 0 || backlog > MAX_BACKLOG) begin
          ok = 1'b0;
        end
      end
    end
    check(ok, name);
  endtask

  // Beam map swap: the frame chosen by the data must lie inside the window
  task automatic map_choose();
    bit new_ok;
    int src;
    new_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        src = map_next[b][0][h];
        if (port_state[src] == PORT_RUN &&
            !half_matches_quiet(src, port_m[src], h, beam_data[b][24*h +: 24])) begin
          new_ok = 1'b0;
        end
      end
    end
    if (new_ok) begin
      map_active = map_next;
      map_pending = 1'b0;
      map_swaps++;
      $display("NOTE cyc=%0d beam map swapped at the pins", cyc);
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  bit axi_abort;
  bit axi_immediate;
  int axi_rready_delay;
  int axi_bready_delay;
  longint axi_last_write_cycles;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    int wait_cycles;
    longint start;
    bit aw_taken;
    bit w_taken;
    done = 1'b0;
    resp = 2'bxx;
    start = cyc;
    if (!axi_immediate) begin
      @(posedge host_clk);
      #1;
    end
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    s_axi_bready = (axi_bready_delay == 0);
    wait_cycles = 0;
    forever begin
      @(posedge host_clk);
      if (axi_abort) begin
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      aw_taken = s_axi_awready && s_axi_awvalid;
      w_taken = s_axi_wready && s_axi_wvalid;
      #1;
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (!s_axi_awvalid && !s_axi_wvalid) begin
        break;
      end
      if (++wait_cycles > 4000) begin
        fatal($sformatf("AXI write to %h never accepted", addr));
      end
    end
    wait_cycles = 0;
    forever begin
      @(posedge host_clk);
      if (axi_abort) begin
        #1;
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        break;
      end
      if (s_axi_bvalid && !s_axi_bready) begin
        for (int n = 1; n < axi_bready_delay; n++) begin
          @(posedge host_clk);
        end
        #1;
        s_axi_bready = 1'b1;
      end
      if (++wait_cycles > 4000) begin
        fatal($sformatf("AXI write to %h never answered", addr));
      end
    end
    resp = s_axi_bresp;
    done = 1'b1;
    #1;
    s_axi_bready = 1'b0;
    axi_last_write_cycles = cyc - start;
  endtask

  longint axi_read_min;
  longint axi_read_max;

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    int wait_cycles;
    longint start;
    done = 1'b0;
    start = cyc;
    resp = 2'bxx;
    data = 'x;
    if (!axi_immediate) begin
      @(posedge host_clk);
      #1;
    end
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (axi_rready_delay == 0);
    wait_cycles = 0;
    forever begin
      @(posedge host_clk);
      if (axi_abort) begin
        #1;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_arready) begin
        #1;
        s_axi_arvalid = 1'b0;
        break;
      end
      if (++wait_cycles > 4000) begin
        fatal($sformatf("AXI read of %h never accepted", addr));
      end
    end
    wait_cycles = 0;
    forever begin
      @(posedge host_clk);
      if (axi_abort) begin
        #1;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        break;
      end
      if (s_axi_rvalid && !s_axi_rready) begin
        for (int n = 1; n < axi_rready_delay; n++) begin
          @(posedge host_clk);
        end
        #1;
        s_axi_rready = 1'b1;
      end
      if (++wait_cycles > 4000) begin
        fatal($sformatf("AXI read of %h never answered", addr));
      end
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    done = 1'b1;
    if (cyc - start < axi_read_min) axi_read_min = cyc - start;
    if (cyc - start > axi_read_max) axi_read_max = cyc - start;
    #1;
    s_axi_rready = 1'b0;
  endtask

  // Checked accesses
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, 4'hF, resp, done);
    if (!done || resp !== OKAY) begin
      fail($sformatf("write %h to %h: response %b", data, addr, resp));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done || resp !== OKAY) begin
      fail($sformatf("read of %h: response %b", addr, resp));
    end
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", name, data, addr, expected));
    end
  endtask

  // A sub-channel whose host-table output saturates in some frame of the
  // period but not in the last one
  function automatic bit partial_saturation(int port, int sub);
    logic [23:0] half;
    bit          early;
    bit          last;
    early = 1'b0;
    last = 1'b0;
    for (int f = 0; f < PERIOD_FRAMES; f++) begin
      half = expected_half(TABLE_HOST, port, 128 * f + sub / 2, sub % 2);
      if (half[11:0] == 12'h7FF || half[11:0] == 12'h800 || half[23:12] == 12'h7FF || half[23:12] == 12'h800) begin
        if (f == PERIOD_FRAMES - 1) last = 1'b1;
        else early = 1'b1;
      end
    end
    return early && !last;
  endfunction

  // Frames of the period in which a sub-channel saturates under the sticky table
  function automatic logic [3:0] sticky_frames(int port, int sub);
    logic [23:0] half;
    logic [3:0]  frames;
    frames = '0;
    for (int f = 0; f < PERIOD_FRAMES; f++) begin
      half = expected_half(TABLE_STICKY, port, 128 * f + sub / 2, sub % 2);
      if (half[11:0] == 12'h7FF || half[11:0] == 12'h800 || half[23:12] == 12'h7FF || half[23:12] == 12'h800) begin
        frames[f] = 1'b1;
      end
    end
    return frames;
  endfunction

  // A sub-channel whose I and Q are -2048 in every frame of the period
  function automatic bit full_scale(int port, int sub);
    logic [23:0] half;
    for (int f = 0; f < PERIOD_FRAMES; f++) begin
      half = stim_words[port * PERIOD_PAIRS + 128 * f + sub / 2][24 * (sub % 2) +: 24];
      if (half !== 24'h800800) return 1'b0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Frame sync and cycle stamps
  // --------------------------------------------------------------------------

  longint fsync_edge;

  task automatic pulse_frame_sync();
    @(posedge bench_clk);
    #1;
    frame_sync = 1'b1;
    fsync_edge = cyc;
    @(posedge bench_clk);
    #1;
    frame_sync = 1'b0;
  endtask

  // Latency from the E0 edge of a window's first read to the pins
  task automatic measure_latency(output longint latency);
    logic [31:0] fsync_stamp;
    logic [31:0] window_stamp;
    longint offset;
    int window;
    pulse_frame_sync();
    reg_read(16'h0028, fsync_stamp);
    offset = longint'(fsync_stamp) - fsync_edge;
    window = out_windows;
    reg_read(16'h002C, window_stamp);
    if (out_windows != window) begin
      fail("window changed during the latency measurement");
    end
    latency = out_window_cycle[window] - (longint'(window_stamp) - offset);
    $display("NOTE latency: FSYNC_STAMP %0d at bench edge %0d, WINDOW_STAMP %0d, window %0d at pins at %0d",
             fsync_stamp, fsync_edge, window_stamp, window, out_window_cycle[window]);
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  task automatic wait_cycles(longint n);
    repeat (n) @(posedge bench_clk);
  endtask

  task automatic wait_window(int window);
    longint limit;
    limit = cyc + 12000;
    while (!(out_started && out_windows >= window)) begin
      @(posedge bench_clk);
      if (cyc > limit) begin
        fatal($sformatf("window %0d never started at the pins", window));
      end
    end
  endtask

  task automatic wait_all_running(longint limit_cycles, string name);
    longint limit;
    limit = cyc + limit_cycles;
    while (!(port_state[0] == PORT_RUN && port_state[1] == PORT_RUN && port_state[2] == PORT_RUN &&
             port_state[3] == PORT_RUN)) begin
      @(posedge bench_clk);
      if (cyc > limit) begin
        check(1'b0, name);
        finish_run();
      end
    end
    check(1'b1, name);
  endtask

  // No port may join before init_done; a read that still saw it low bounds
  // the earliest legal join from below

  task automatic wait_init_done();
    logic [31:0] status;
    longint start;
    for (int n = 0; n < 200; n++) begin
      start = cyc;
      reg_read(16'h000C, status);
      if (status[10]) begin
        for (int p = 0; p < 4; p++) begin
          if (port_first_join_cycle[p] >= 0 && port_first_join_cycle[p] - 8 < init_low_cycle) begin
            fail($sformatf("port %0d joined at the pins at %0d, before init_done (still low at %0d)", p,
                           port_first_join_cycle[p], init_low_cycle));
          end
        end
        return;
      end
      init_low_cycle = start;
    end
    fail("STATUS.init_done never set");
  endtask

  // --------------------------------------------------------------------------
  // Histogram
  // --------------------------------------------------------------------------

  // Swap the histogram banks and compare the readable bank with the passes
  // counted since the previous swap.  Request only after a window's pass has
  // begun, so that the swap follows that pass.
  task automatic histogram_check(string name);
    logic [31:0] command;
    logic [31:0] data;
    longint expected [256];
    longint total;
    bit ok;
    expected = hist_expected;
    for (int n = 0; n < 256; n++) begin
      hist_expected[n] = 0;
    end
    total = 0;
    for (int n = 0; n < 256; n++) begin
      total += expected[n];
    end
    reg_write(16'h0008, 32'h2);
    for (int n = 0; n < 2000; n++) begin
      reg_read(16'h0008, command);
      if (!command[1]) begin
        break;
      end
    end
    if (command[1]) begin
      fail("histogram swap never done");
    end
    ok = 1'b1;
    for (int n = 0; n < 256; n++) begin
      reg_read(16'h8000 + 16'(4 * n), data);
      if (longint'(data) != expected[n]) begin
        ok = 1'b0;
        fail($sformatf("%s: histogram bin %0d holds %0d, expected %0d", name, n, data, expected[n]));
      end
    end
    $display("NOTE %s: readable bank expected %0d counts", name, total);
    check(ok, name);
  endtask

  // --------------------------------------------------------------------------
  // Lane spread and restart times
  // --------------------------------------------------------------------------

  localparam int CORE_RESTART_MAX = 830;
  localparam int LANE_REJOIN_MAX  = 320;
  localparam int SPREAD_MAX       = 6;
  localparam int CORE_KIND        = 0;
  localparam int LANE_KIND        = 1;

  longint release_cycle;
  int     mismatch_mark;
  int     misalign_mark;
  longint restart_low [2];
  longint restart_high [2];
  real    spread_low;
  real    spread_high;

  // Port offsets reverse after every 1.25 words of drift, so the ports are
  // frequency-locked on average. Lane 2 then never falls behind lane 13, and
  // the spread stays that of set_skew.
  longint swing_cycles = 0;

  initial begin : ppm_swing
    wait (clocks_go && swing_cycles > 0);
    forever begin
      repeat (swing_cycles) @(posedge core_clk);
      for (int p = 0; p < 4; p++) begin
        port_ppm[p] = -port_ppm[p];
      end
    end
  end

  task automatic swing_offsets();
    port_ppm[0] = -run_ppm;
    port_ppm[2] = run_ppm;
    swing_cycles = longint'(1.25e6 / run_ppm * 8.0 / core_period);
  endtask

  // Lane position in word times, counted on from its last word change
  function automatic real lane_position(int lane);
    real period;
    period = 8.0 / (1.0 + port_ppm[lane / 4] * 1.0e-6);
    return real'(lane_stream(lane)) + ($realtime - lane_change_time[lane]) / period;
  endfunction

  function automatic longint lead_stream();
    longint lead;
    lead = lane_stream(0);
    for (int lane = 1; lane < 16; lane++) begin
      if (lane_stream(lane) > lead) lead = lane_stream(lane);
    end
    return lead;
  endfunction

  function automatic longint lag_stream();
    longint lag;
    lag = lane_stream(0);
    for (int lane = 1; lane < 16; lane++) begin
      if (lane_stream(lane) < lag) lag = lane_stream(lane);
    end
    return lag;
  endfunction

  // The lane phases add up to 2 ns on top of the word skews, so lanes are
  // compared in word times and the spread is rounded to whole words. The
  // raw lane_stream difference reads one more while a word is in transit.
  task automatic spread_guard(string name);
    real lead;
    real lag;
    real spread;
    int  lead_lane;
    int  lag_lane;
    lead = lane_position(0);
    lag = lead;
    lead_lane = 0;
    lag_lane = 0;
    for (int lane = 1; lane < 16; lane++) begin
      if (lane_position(lane) > lead) begin
        lead = lane_position(lane);
        lead_lane = lane;
      end
      if (lane_position(lane) < lag) begin
        lag = lane_position(lane);
        lag_lane = lane;
      end
    end
    spread = lead - lag;
    if (spread < spread_low) spread_low = spread;
    if (spread > spread_high) spread_high = spread;
    $display("NOTE cyc=%0d %s: lane spread %0.2f words from lane %0d to lane %0d, lane_stream %0d apart", cyc, name,
             spread, lead_lane, lag_lane, lead_stream() - lag_stream());
    if ($rtoi(spread + 0.5) > SPREAD_MAX) begin
      fatal($sformatf("environment error: %s released at a lane spread of %0.2f words, above the %0d words %s",
                      name, spread, SPREAD_MAX, "that start-up and join must take"));
    end
  endtask

  task automatic restart_note(int kind, longint cycles);
    if (cycles < restart_low[kind]) restart_low[kind] = cycles;
    if (cycles > restart_high[kind]) restart_high[kind] = cycles;
  endtask

  function automatic bit no_port_joined();
    return port_first_join_cycle[0] < 0 && port_first_join_cycle[1] < 0 && port_first_join_cycle[2] < 0 &&
           port_first_join_cycle[3] < 0;
  endfunction

  function automatic bit all_ports_joined();
    return port_first_join_cycle[0] >= 0 && port_first_join_cycle[1] >= 0 && port_first_join_cycle[2] >= 0 &&
           port_first_join_cycle[3] >= 0;
  endfunction

  // A transaction caught by a core reset ends with SLVERR, unless its answer
  // left before the two cfg synchronizer stages and the response register
  // saw the reset
  function automatic bit spanning_answer_ok(bit done, logic [1:0] resp, longint done_cycle, longint assert_cycle);
    if (!done) return 1'b0;
    if (resp === SLVERR) return 1'b1;
    return resp === OKAY && done_cycle - assert_cycle <= 6;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset steps
  // --------------------------------------------------------------------------

  task automatic core_assert(string name);
    core_rst_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end
    $display("NOTE cyc=%0d %s: core reset asserted %0d cycles after the last release, leading lane at word %0d", cyc,
             name, cyc - release_cycle, lead_stream() % 128);
  endtask

  // Release on a cfg edge. A phase of 0 to 127 first waits until the leading
  // lane sends that word of its frame.
  task automatic core_release(string name, int low_cycles, int phase);
    logic [31:0] id_data;
    logic [1:0]  id_resp;
    logic [1:0]  control_resp;
    bit          id_done;
    bit          control_done;
    wait_cycles(low_cycles);
    if (phase >= 0) begin
      while (lead_stream() % 128 != phase) @(posedge bench_clk);
    end
    @(posedge host_clk);
    #1;
    spread_guard(name);
    core_rst_n = 1'b1;
    release_cycle = cyc;
    monitor_reset();
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b0;
    end

    // First cycle after release
    axi_immediate = 1'b1;
    fork
      axi_read(16'h0000, id_data, id_resp, id_done);
      axi_write(16'h0004, 32'hF1, 4'hF, control_resp, control_done);
      begin
        #2;
        axi_immediate = 1'b0;
      end
    join
    check(id_done && id_resp === OKAY && id_data === 32'h4E414743, {name, "_first_cycle_read"});
    check(control_done && control_resp === OKAY, {name, "_first_cycle_write"});
  endtask

  task automatic core_restart_check(string name);
    longint limit;
    longint worst;
    string  seen;
    limit = release_cycle + 2 * CORE_RESTART_MAX;
    while (!all_ports_joined() && cyc < limit) @(posedge bench_clk);
    worst = 0;
    seen = "";
    for (int p = 0; p < 4; p++) begin
      if (port_first_join_cycle[p] >= 0) begin
        restart_note(CORE_KIND, port_first_join_cycle[p] - release_cycle);
        if (port_first_join_cycle[p] - release_cycle > worst) worst = port_first_join_cycle[p] - release_cycle;
        seen = {seen, $sformatf(" %0d (frame %0d)", port_first_join_cycle[p] - release_cycle, port_join_frame[p])};
      end else begin
        seen = {seen, " none"};
      end
    end
    $display("NOTE %s: ports 0 to 3 at the pins after%s cycles", name, seen);
    check(all_ports_joined() && worst <= CORE_RESTART_MAX, {name, "_restart_within_830"});
  endtask

  // Errors since the previous call, so that each reset answers for its own
  task automatic traffic_check(string name);
    check(mismatches == mismatch_mark, {name, "_output_equals_model"});
    check(misaligned == misalign_mark, {name, "_beams_aligned"});
    check_backlog({name, "_no_lost_sample"});
    mismatch_mark = mismatches;
    misalign_mark = misaligned;
  endtask

  task automatic read_status_until_init(output logic [31:0] status);
    for (int n = 0; n < 200; n++) begin
      reg_read(16'h000C, status);
      if (status[10] === 1'b1) return;
    end
    fail("STATUS.init_done never set");
  endtask

  task automatic restart_summary();
    $display("NOTE lane spread at the releases %0.2f to %0.2f words", spread_low, spread_high);
    if (restart_high[CORE_KIND] >= 0) begin
      $display("NOTE core reset to a port at the pins: %0d to %0d cycles", restart_low[CORE_KIND],
               restart_high[CORE_KIND]);
    end
    if (restart_high[LANE_KIND] >= 0) begin
      $display("NOTE lane reset to its port at the pins: %0d to %0d cycles", restart_low[LANE_KIND],
               restart_high[LANE_KIND]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (errors == 0) begin
      $display("NOTE %0d core cycles, %0d output slot pairs", cyc, out_valid_count);
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors, %0d failed checks", errors, checks_failed);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_go || scan_go);
    #(real'(run_cycles) * (test == "test_mode" ? 40.0 : core_period));
    fatal($sformatf("watchdog: run %s still going after %0d core cycles", test, run_cycles));
  end

  // Every bench variable starts from a known value, also when a simulator
  // fills uninitialized state at random
  task automatic clear_state();
    errors = 0;
    checks_failed = 0;
    mismatches = 0;
    misaligned = 0;
    slip_words = 0;
    map_swaps = 0;
    monitor_on = 1'b0;
    measure_rate = 1'b0;
    agc_on = 1'b0;
    axi_abort = 1'b0;
    axi_immediate = 1'b0;
    axi_last_write_cycles = 0;
    axi_read_min = 1000000;
    axi_read_max = 0;
    out_valid_count = 0;
    out_valid_measured = 0;
    out_valid_first_time = 0.0;
    out_valid_last_time = 0.0;
    out_windows = 0;
    out_started = 1'b0;
    out_stopped = 1'b0;
    out_slot = 127;
    out_frames = 0;
    fsync_edge = 0;
    init_low_cycle = 0;
    map_pending = 1'b0;
    map_from_cycle = 0;
    map_by_cycle = 0;
    for (int p = 0; p < 4; p++) begin
      port_state[p] = PORT_IDLE;
      port_m[p] = 0;
      port_may_drop[p] = 1'b0;
      port_slipped[p] = 1'b0;
      port_join_frame[p] = 0;
      port_joins[p] = 0;
      port_drops[p] = 0;
      port_first_join_cycle[p] = -1;
      port_join_cycle[p] = -1;
      port_drop_cycle[p] = -1;
      port_passes[p] = 0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      lane_index[lane] = 0;
      lane_slip[lane] = 0;
      lane_change_time[lane] = 0.0;
      lane_junk[lane] = 1'b0;
      lane_stop_time[lane] = NO_STOP;
    end
    release_cycle = 0;
    mismatch_mark = 0;
    misalign_mark = 0;
    spread_low = 1.0e9;
    spread_high = 0.0;
    for (int kind = 0; kind < 2; kind++) begin
      restart_low[kind] = 1000000;
      restart_high[kind] = -1;
    end
    lane_window = 1'b0;
  endtask

  task automatic set_defaults();
    core_period = 7.142;
    for (int p = 0; p < 4; p++) begin
      port_ppm[p] = 0.0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[lane] = 0;
      lane_phase[lane] = real'((3 * lane + lane / 4) % 8) + 0.2;
      lane_slip[lane] = 0;
    end
    case_name = "mixed";
    run_cycles = 40000;
    cfg_lead = 0.0;
  endtask

  // Lane skews 0..6 words; port 2 carries the latest data
  task automatic set_skew();
    int skew [16] = '{0, 2, 4, 1, 3, 0, 5, 2, 6, 5, 6, 4, 1, 6, 0, 3};
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[lane] = skew[lane];
    end
  endtask

  task automatic load_case();
    $readmemh({"tests/cases/", case_name, "_stim.hex"}, stim_words);
    $readmemh({"tests/cases/", case_name, "_exp.hex"}, exp_words);
    $readmemh({"tests/cases/", case_name, "_gain.hex"}, gain_words);
    $readmemh({"tests/cases/", case_name, "_hist.hex"}, hist_words);
    $readmemh({"tests/cases/", case_name, "_acc.hex"}, acc_words);
    $readmemh({"tests/cases/", case_name, "_hold.hex"}, hold_words);
    if (^stim_words[PERIOD_PAIRS * 4 - 1] === 1'bx || ^exp_words[TABLES * 4 * PERIOD_PAIRS - 1] === 1'bx ||
        ^gain_words[TABLES * 4 * 256 - 1] === 1'bx || ^acc_words[3071] === 1'bx ||
        ^hold_words[2 * TABLES * 4 * 256 - 1] === 1'bx) begin
      $display("ERROR case files of %s incomplete", case_name);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reset everything, start clocks and lanes, release in domain order
  task automatic start_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    frame_sync = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_clk = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    cyc = 0;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b0;
      lane_index[lane] = stream_base;
    end
    monitor_reset();
    clocks_go = 1'b1;
    #100;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b1;
    end
    @(posedge host_clk);
    #1;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      lane_release_index[lane] = lane_index[lane];
    end
    monitor_on = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    real period_arg;
    clear_state();
    set_defaults();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      core_period = period_arg;
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    if (!$value$plusargs("ppm=%f", run_ppm)) begin
      run_ppm = 100.0;
    end
    void'($urandom(run_seed));
    stream_base = 300;
    axi_rready_delay = 0;
    axi_bready_delay = 0;
    $display("NOTE run %s", test);

    case (test)
      "workload":   run_workload();
      "core_reset": run_core_reset();
      "cfg_reset":  run_cfg_reset();
      "lane_reset": run_lane_reset();
      "core_reset_repeat": run_core_reset_repeat();
      "reset_repeat":      run_reset_repeat();
      "overflow":   run_overflow();
      "axi":        run_axi();
      "agc_host":   run_agc_host();
      "holdoff":    run_holdoff();
      "test_mode":  run_test_mode();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

  // --------------------------------------------------------------------------
  // workload: sustained traffic, the 30,000-cycle exit case
  // --------------------------------------------------------------------------

  // Ports at +200 and -200 ppm at once, 6 words of lane skew, engine on
  task automatic run_workload();
    longint latency;
    longint latency_first;
    bit     latency_same;
    real    msps;
    logic [31:0] data;
    int     acc_ok;
    int     found;

    port_ppm[0] = 200.0;
    port_ppm[1] = 60.0;
    port_ppm[2] = -60.0;
    port_ppm[3] = -200.0;
    set_skew();
    run_cycles = 31000;
    load_case();
    start_up();
    wait_init_done();
    reg_write(16'h0004, 32'hF1);
    agc_on = 1'b1;
    wait_all_running(3000, "exit_all_ports_join_together");
    check(port_join_frame[0] == 0 && port_join_frame[1] == 0 && port_join_frame[2] == 0 &&
          port_join_frame[3] == 0, "exit_joined_same_frame");
    measure_rate = 1'b1;

    // Window 1: first pass, histogram of pass 1, accumulators, latency
    wait_window(1);
    measure_latency(latency_first);
    wait_cycles(400);
    histogram_check("dr8_hist_window1");
    acc_ok = 0;
    for (int n = 0; n < 16; n++) begin
      int p;
      int s;
      p = n % 4;
      s = (n * 37 + 5) % 256;
      reg_read(16'h6000 + 16'(4 * (256 * p + s)), data);
      if (data === acc_words[256 * p + s]) begin
        acc_ok++;
      end else begin
        fail($sformatf("accumulator port %0d sub-channel %0d: read %h, expected %h", p, s, data,
                       acc_words[256 * p + s]));
      end
    end
    check(acc_ok == 16, "dr5_accumulators_finished_page");

    // Full-scale sub-channels: a window sum of exactly 2^29, its log-power bin
    // (counted above) and the gain the first pass leaves
    acc_ok = 0;
    found = 0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 256; s++) begin
        if (!full_scale(p, s)) continue;
        found++;
        reg_read(16'h6000 + 16'(4 * (256 * p + s)), data);
        if (data === 32'h2000_0000 && data === acc_words[256 * p + s]) begin
          acc_ok++;
        end else begin
          fail($sformatf("full-scale accumulator port %0d sub-channel %0d: read %h, expected %h", p, s, data,
                         acc_words[256 * p + s]));
        end
        reg_read(16'h4000 + 16'(4 * (256 * p + s)), data);
        if (data === 32'(table_gain(1, p, s)) && table_gain(1, p, s) < table_gain(0, p, s)) begin
          acc_ok++;
        end else begin
          fail($sformatf("full-scale gain port %0d sub-channel %0d: read %0d, expected %0d", p, s, data,
                         table_gain(1, p, s)));
        end
      end
    end
    check(found == 4 && acc_ok == 2 * found, "full_scale_window_sum_and_gain");

    // Window 2: second pass, swap requested later in the window
    wait_window(2);
    measure_latency(latency);
    latency_same = (latency == latency_first);
    wait_cycles(2500);
    pulse_frame_sync();
    histogram_check("dr8_hist_window2");

    while (cyc < 30000) begin
      @(posedge bench_clk);
    end
    measure_rate = 1'b0;

    msps = 2.0 * real'(out_valid_measured - 1) / ((out_valid_last_time - out_valid_first_time) / 1000.0);
    check(mismatches == 0, "exit_output_equals_model");
    check(misaligned == 0, "exit_beams_frame_aligned");
    check(port_drops[0] + port_drops[1] + port_drops[2] + port_drops[3] == 0 &&
          port_joins[0] == 1 && port_joins[1] == 1 && port_joins[2] == 1 && port_joins[3] == 1,
          "exit_no_port_left_lockstep");
    check_backlog("exit_no_lost_sample");
    check(latency_same && latency_first > 0 && latency_first <= 10, "exit_latency_equal_and_within_10");
    reg_expect(16'h0010, 32'h0, "workload EVENTS");
    $display("FIGURE beam_msps %0.3f", msps);
    $display("FIGURE latency_cycles %0d", latency_first);
    $display("FIGURE cycles %0d", cyc);
  endtask

  // --------------------------------------------------------------------------
  // core_reset: core reset in mid-traffic with AXI transactions outstanding
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [1:0]  wresp;
    bit          rdone;
    bit          wdone;
    logic [31:0] data;
    logic [31:0] id_data;
    logic [1:0]  id_resp;
    logic [1:0]  tgt_resp;
    bit          id_done;
    bit          tgt_done;

    port_ppm[0] = 100.0;
    port_ppm[2] = -100.0;
    set_skew();
    run_cycles = 50000;
    load_case();
    start_up();
    wait_init_done();
    reg_write(16'h0004, 32'hF1);
    reg_write(16'h0014, 32'hC0);
    agc_on = 1'b1;
    wait_all_running(3000, "core_reset_start");

    // Gains that the reset must bring back to unity, late in the init order
    for (int s = 200; s < 256; s++) begin
      gain_push(1, s, TABLE_HOST, NO_DEADLINE, -1);
      reg_write(16'h4000 + 16'(4 * (256 + s)), 32'(table_gain(TABLE_HOST, 1, s)));
      gain_deadline[1][s] = cyc + 16;
    end

    // The reset falls inside the first engine pass, before it reaches the
    // pairs written above, with settings written after the pass took its own
    wait_window(1);
    wait_cycles(400);
    reg_write(16'h0018, 32'd80);
    reg_write(16'h5000 + 16'(4 * (512 + 20)), 32'd5);

    // Accumulator read (waits for a free cycle) and a write, then the reset
    fork
      axi_read(16'h6000 + 16'(4 * 17), rdata, rresp, rdone);
      axi_write(16'h001C, 32'd7, 4'hF, wresp, wdone);
      begin
        while (!(s_axi_arvalid && s_axi_arready)) @(posedge host_clk);
        @(posedge bench_clk);
        #1;
        core_rst_n = 1'b0;
        for (int p = 0; p < 4; p++) begin
          port_may_drop[p] = 1'b1;
        end

        // Traffic keeps running through the reset
        wait_cycles(40);
        @(posedge host_clk);
        #1;
        core_rst_n = 1'b1;
        monitor_reset();
        for (int p = 0; p < 4; p++) begin
          port_may_drop[p] = 1'b0;
        end
      end
    join
    check(rdone && wdone, "dr3_core_reset_transactions_complete");
    check(rresp === SLVERR, "dr3_core_reset_read_spanning_slverr");
    $display("NOTE write spanning or following core reset answered %b", wresp);
    axi_immediate = 1'b1;
    fork
      axi_read(16'h0000, id_data, id_resp, id_done);
      axi_write(16'h0014, 32'hC0, 4'hF, tgt_resp, tgt_done);
      begin
        #2;
        axi_immediate = 1'b0;
      end
    join
    check(id_done && id_resp === OKAY && id_data === 32'h4E414743, "core_reset_first_cycle_read");
    check(tgt_done && tgt_resp === OKAY, "core_reset_first_cycle_write");
    wait_init_done();
    reg_expect(16'h0004, 32'hF0, "CONTROL after core reset");
    reg_expect(16'h4000 + 16'(4 * 300), 32'd4096, "gain after core reset");
    reg_expect(16'h4000 + 16'(4 * 500), 32'd4096, "gain after core reset, pair of the pass");
    reg_expect(16'h5000 + 16'(4 * (512 + 20)), 32'd0, "hold-off after core reset");
    reg_expect(16'h0018, 32'd64, "AGC_STEP after core reset");
    reg_expect(16'h0008, 32'd0, "COMMAND after core reset");
    reg_expect(16'h0010, 32'd0, "EVENTS after core reset");
    for (int n = 0; n < 256; n += 17) begin
      reg_expect(16'h8000 + 16'(4 * n), 32'd0, "readable histogram bin after core reset");
    end
    reg_read(16'h001C, data);
    check((wresp === OKAY && data === 32'd7) || (wresp === SLVERR && data === 32'd4),
          "dr3_core_reset_write_response_matches_effect");
    reg_write(16'h001C, 32'd4);

    reg_write(16'h0004, 32'hF1);
    wait_all_running(3000, "core_reset_rejoin");

    // First window after reset: no gain change, no histogram count
    wait_cycles(600);
    histogram_check("dr7_core_reset_hist_first_window");
    wait_window(1);
    wait_cycles(300);
    histogram_check("dr7_core_reset_hist_second_window");
    wait_window(2);
    wait_cycles(200);
    check(mismatches == 0, "core_reset_output_equals_model");
    check(misaligned == 0, "core_reset_beams_aligned");
    check_backlog("core_reset_no_lost_sample");

    short_core_resets();
    core_resets_cut_gain_read();
  endtask

  // --------------------------------------------------------------------------
  // Core reset pulses across accepted transactions
  // --------------------------------------------------------------------------

  // A write of 0x22 or a read of AGC_TARGET, which holds 0x11, is accepted,
  // and 0 to 5 core cycles later core_rst_n falls for 2, 4 or 5 ns. A pulse
  // starts 3.5 ns after a core edge, so the 4 and 5 ns pulses span the next
  // edge and half of them span a cfg edge. Every such transaction must end
  // with SLVERR and leave AGC_TARGET at its reset value.
  localparam real PULSE_START_NS = 3.5;

  task automatic short_core_resets();
    real         width [3] = '{2.0, 4.0, 5.0};
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    real         accept_time;
    real         pulse_time;
    real         answer_time;
    int          bad [2];
    string       what;

    // Lanes have drifted apart since the last release, so the ports may not
    // all rejoin, and none is needed here
    bad = '{0, 0};
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end
    @(posedge bench_clk);
    #1;
    core_rst_n = 1'b0;
    wait_cycles(8);
    @(posedge host_clk);
    #1;
    core_rst_n = 1'b1;
    monitor_reset();

    for (int kind = 0; kind < 2; kind++) begin
      for (int w = 0; w < 3; w++) begin
        for (int phase = 0; phase < 6; phase++) begin
          reg_write(16'h0014, 32'h11);
          fork
            begin
              if (kind == 0) axi_write(16'h0014, 32'h22, 4'hF, resp, done);
              else axi_read(16'h0014, data, resp, done);
              answer_time = $realtime;
            end
            begin
              if (kind == 0) begin
                while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid)) @(posedge host_clk);
              end else begin
                while (!(s_axi_arvalid && s_axi_arready)) @(posedge host_clk);
              end
              accept_time = $realtime;
              #(real'(phase) * core_period + PULSE_START_NS);
              pulse_time = $realtime;
              core_rst_n = 1'b0;
              #(width[w]);
              core_rst_n = 1'b1;
            end
          join
          wait_cycles(12);
          monitor_reset();
          for (int p = 0; p < 4; p++) begin
            port_may_drop[p] = 1'b1;
          end
          reg_read(16'h0014, data);
          what = kind == 0 ? "write" : "read";
          if (!done || answer_time < pulse_time || resp !== SLVERR || data !== 32'hC0) begin
            bad[kind]++;
            $display("NOTE pulse of %0.0f ns %0d cycles after a %s: answered %b %0.1f ns after the pulse, AGC_TARGET %h",
                     width[w], phase, what, resp, answer_time - pulse_time, data);
          end
        end
      end
    end
    check(bad[0] == 0, "core_pulse_write_ends_slverr_without_effect");
    check(bad[1] == 0, "core_pulse_read_ends_slverr");
    reg_expect(16'h0004, 32'hF0, "CONTROL after the core reset pulses");
  endtask

  // A core reset of 1 to 4 cycles cuts a host read of a gain word between
  // its bus request and its data. The read must end with SLVERR, and the
  // block's own checks must hold across the reset. With the engine idle the
  // request reaches the partition 6 core edges after the AR handshake, and
  // the reset falls 1 ns after that edge.
  localparam int READ_CUT_DELAY = 6;

  task automatic core_resets_cut_gain_read();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          ok;

    ok = 0;
    for (int low_cycles = 1; low_cycles <= 4; low_cycles++) begin
      wait_init_done();
      fork
        axi_read(16'h4000 + 16'(4 * (256 * (low_cycles - 1) + 3)), data, resp, done);
        begin
          while (!(s_axi_arvalid && s_axi_arready)) @(posedge host_clk);
          wait_cycles(READ_CUT_DELAY);
          #1;
          core_rst_n = 1'b0;
          wait_cycles(low_cycles);
          #1;
          core_rst_n = 1'b1;
        end
      join
      $display("NOTE core reset of %0d cycles across a gain read: answered %b", low_cycles, resp);
      if (done && resp === SLVERR) ok++;
      monitor_reset();
      for (int p = 0; p < 4; p++) begin
        port_may_drop[p] = 1'b1;
      end
    end
    check(ok == 4, "short_core_reset_cuts_gain_read");
  endtask

  // --------------------------------------------------------------------------
  // cfg_reset: cfg reset in mid-traffic with AXI transactions outstanding
  // --------------------------------------------------------------------------

  task automatic run_cfg_reset();
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [1:0]  wresp;
    bit          rdone;
    bit          wdone;
    logic [31:0] first_data;
    logic [1:0]  first_resp;
    bit          first_done;
    logic [1:0]  w2_resp;
    bit          w2_done;
    logic [31:0] data;
    int          ok;

    port_ppm[1] = 150.0;
    port_ppm[3] = -150.0;
    cfg_lead = 4.0;
    set_skew();

    // Lane words change at either end of their input window
    lane_window = 1'b1;

    run_cycles = 12000;
    load_case();
    start_up();
    wait_init_done();
    reg_write(16'h4000 + 16'(4 * (256 * 1 + 9)), 32'(table_gain(TABLE_HOST, 1, 9)));
    gain_push(1, 9, TABLE_HOST, cyc + 60, -1);
    wait_all_running(3000, "cfg_reset_start");
    wait_cycles(800);

    // Read of an accumulator and a gain write in flight when cfg_rst_n falls
    gain_push(1, 11, TABLE_HOST, NO_DEADLINE, -1);
    fork
      axi_read(16'h6000 + 16'(4 * 40), rdata, rresp, rdone);
      axi_write(16'h4000 + 16'(4 * (256 * 1 + 11)), 32'(table_gain(TABLE_HOST, 1, 11)), 4'hF, wresp, wdone);
      begin
        while (!(s_axi_arvalid && s_axi_arready)) @(posedge host_clk);
        @(posedge host_clk);
        #1;
        cfg_rst_n = 1'b0;
        axi_abort = 1'b1;
      end
    join
    $display("NOTE transactions cut by cfg reset: read done %0d, write done %0d", rdone, wdone);
    wait_cycles(20);
    @(posedge host_clk);
    #1;
    axi_abort = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    cfg_rst_n = 1'b1;

    // First cycle after release: a read of a known gain and a write
    axi_immediate = 1'b1;
    fork
      axi_read(16'h4000 + 16'(4 * (256 * 1 + 9)), first_data, first_resp, first_done);
      axi_write(16'h0018, 32'd80, 4'hF, w2_resp, w2_done);
      begin
        #2;
        axi_immediate = 1'b0;
      end
    join
    check(first_done && first_resp === OKAY && first_data === 32'(table_gain(TABLE_HOST, 1, 9)),
          "dr3_cfg_reset_first_read_own_data");
    check(w2_done && w2_resp === OKAY, "cfg_reset_first_cycle_write");
    reg_expect(16'h0018, 32'd80, "AGC_STEP written after cfg reset");

    // The cut write either landed or was dropped; later reads give their own data
    reg_read(16'h4000 + 16'(4 * (256 * 1 + 11)), data);
    check(data === 32'(table_gain(TABLE_HOST, 1, 11)) || data === 32'd4096, "dr3_cfg_reset_cut_write_whole");
    if (data === 32'd4096) begin
      gain_reset_sub(1, 11);
    end else begin
      gain_push(1, 11, TABLE_HOST, cyc + 60, -1);
    end
    ok = 0;
    for (int n = 0; n < 8; n++) begin
      reg_read(16'h0000, data);
      if (data === 32'h4E414743) ok++;
      reg_read(16'h0014, data);
      if (data === 32'hC0) ok++;
    end
    check(ok == 16, "dr3_cfg_reset_no_stale_response");
    wait_cycles(2000);
    check(mismatches == 0 && port_drops[0] + port_drops[1] + port_drops[2] + port_drops[3] == 0,
          "cfg_reset_traffic_bit_exact");
    check(misaligned == 0, "cfg_reset_beams_aligned");
    check_backlog("cfg_reset_no_lost_sample");
    check(port_joins[0] == 1 && port_joins[1] == 1 && port_joins[2] == 1 && port_joins[3] == 1 && mismatches == 0,
          "lane_words_at_window_ends_taken");

    cfg_reset_while_request_crosses();
    cfg_reset_drops_waiting_write();
  endtask

  // --------------------------------------------------------------------------
  // cfg resets across the request crossing
  // --------------------------------------------------------------------------

  // A gain write of 0x1000 to 0x4004 is cut by a cfg reset that falls in the
  // middle of the first to fifth core cycle after the request rises. The
  // second case falls after the core's request synchronizer shows the
  // request and before the core takes the request fields, where the block's
  // own check of the held fields applies. Clearing bit 14 or bit 2 of the
  // address would turn the write into one of CONTROL or of the gain at
  // 0x4000, so those are read back with the other writable registers.
  task automatic cfg_reset_while_request_crosses();
    logic [15:0] address [8] = '{16'h0004, 16'h0008, 16'h0014, 16'h0018, 16'h001C, 16'h4000, 16'h4004, 16'h4008};
    logic [31:0] first_value [8];
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    real         first_edge;
    int          kept;
    int          drops_before [4];
    int          joins_before [4];
    bit          ports_kept;

    foreach (address[n]) reg_read(address[n], first_value[n]);
    drops_before = port_drops;
    joins_before = port_joins;
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      fork
        axi_write(16'h4004, 32'h1000, 4'hF, resp, done);
        begin
          while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid)) @(posedge host_clk);
          first_edge = cfg_lead > 0.0 ? cfg_lead : core_period;
          #(first_edge + (real'(edge_index) - 0.5) * core_period);
          cfg_rst_n = 1'b0;
          axi_abort = 1'b1;
        end
      join
      wait_cycles(4);
      @(posedge host_clk);
      #1;
      axi_abort = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      cfg_rst_n = 1'b1;
      wait_cycles(8);
    end
    kept = 0;
    foreach (address[n]) begin
      reg_read(address[n], data);
      if (data === first_value[n] || (address[n] == 16'h4004 && data === 32'h1000)) begin
        kept++;
      end else begin
        $display("NOTE %h read %h before the cut writes and %h after", address[n], first_value[n], data);
      end
    end
    ports_kept = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (port_drops[p] != drops_before[p] || port_joins[p] != joins_before[p] || port_state[p] != PORT_RUN) begin
        ports_kept = 1'b0;
      end
    end
    check(kept == 8 && ports_kept, "cfg_reset_cut_request_changes_no_other_register");
  endtask

  // A gain write to port 1, sub-channel 10, is taken at once after a core
  // reset of 4 cycles and waits for init_done. A cfg reset 100 core cycles
  // after the release drops it, so the gain must read 4096 after init_done.
  task automatic cfg_reset_drops_waiting_write();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    bit          taken;
    longint      release_cycle;

    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end
    @(posedge bench_clk);
    #1;
    core_rst_n = 1'b0;
    wait_cycles(4);
    @(posedge host_clk);
    #1;
    core_rst_n = 1'b1;
    release_cycle = cyc;
    monitor_reset();
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end

    taken = 1'b0;
    axi_immediate = 1'b1;
    fork
      axi_write(16'h4428, 32'd7777, 4'hF, resp, done);
      begin
        #2;
        axi_immediate = 1'b0;
      end
      begin
        while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid)) @(posedge host_clk);
        taken = 1'b1;
        while (cyc < release_cycle + 100) @(posedge bench_clk);
        #1;
        cfg_rst_n = 1'b0;
        axi_abort = 1'b1;
      end
    join
    wait_cycles(4);
    #1;
    axi_abort = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    cfg_rst_n = 1'b1;
    check(taken && !done, "cfg_reset_waiting_write_taken_and_cut");
    reg_expect(16'h0000, 32'h4E414743, "ID after the cut waiting write");
    wait_init_done();
    reg_read(16'h4428, data);
    $display("NOTE gain of port 1 sub-channel 10 reads %0d after init_done", data);
    check(data === 32'd4096, "cfg_reset_waiting_write_never_lands");
  endtask

  task automatic gain_reset_sub(int port, int sub);
    gain_list[port][sub][0] = 0;
    gain_pos[port][sub] = 0;
    gain_len[port][sub] = 1;
    gain_deadline[port][sub] = NO_DEADLINE;
    gain_deadline_window[port][sub] = -1;
  endtask

  // --------------------------------------------------------------------------
  // lane_reset: one lane of the latest port reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_lane_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  resp;
    bit          done;
    longint      release_cycle;
    int          joins_before;
    int          rejoin_window;

    port_ppm[0] = 120.0;
    port_ppm[3] = -120.0;
    set_skew();
    run_cycles = 45000;
    load_case();
    start_up();
    wait_init_done();
    reg_write(16'h0004, 32'hF1);
    agc_on = 1'b1;
    wait_all_running(3000, "lane_reset_start");
    wait_cycles(3000);

    // Lane 9 belongs to port 2, whose lanes are up to 6 words late
    port_may_drop[2] = 1'b1;
    joins_before = port_joins[2];
    @(posedge bench_clk);
    #0.7;
    rx_rst_n[9] = 1'b0;
    wait_cycles(30);
    #0.3;
    rx_rst_n[9] = 1'b1;
    release_cycle = cyc;
    @(posedge host_clk);
    #0.5;
    axi_immediate = 1'b1;
    fork
      axi_read(16'h000C, status, resp, done);
      begin
        #0.1;
        axi_immediate = 1'b0;
      end
    join
    check(done && resp === OKAY, "lane_reset_first_cycle_access");
    while (port_joins[2] == joins_before && cyc < release_cycle + 128 * 9 * REJOIN_FRAMES) begin
      @(posedge bench_clk);
    end
    check(port_joins[2] == joins_before + 1 && port_drops[2] == 1, "s2_latest_port_rejoins");
    check(port_drops[0] + port_drops[1] + port_drops[3] == 0 && mismatches == 0, "s4_other_ports_bit_exact");
    port_may_drop[2] = 1'b0;
    reg_read(16'h0010, data);
    check(data[15:12] === 4'b0100 && data[3:0] === 4'b0000, "lane_reset_events_left_lockstep");
    reg_write(16'h0010, data);
    reg_read(16'h000C, status);
    check(status[3:0] === 4'hF && status[7:4] === 4'h0, "lane_reset_status_all_running");

    // Rejoined port keeps its gains until a complete window has been counted
    rejoin_window = int'(port_join_frame[2] / 64) + 1;
    wait_window(rejoin_window);
    wait_cycles(300);
    histogram_check("dr7_realign_hist_partial_window");
    wait_window(rejoin_window + 1);
    wait_cycles(300);
    histogram_check("dr7_realign_hist_complete_window");
    wait_cycles(200);
    check(mismatches == 0, "dr7_realign_gains_and_output");
    check(misaligned == 0, "lane_reset_beams_aligned");
    check_backlog("dr2_no_lost_sample");

    // A lane reset pulse shorter than a core cycle still clears both sides of
    // lane 1; port 0 leaves, the other ports carry on, and port 0 rejoins
    reg_write(16'h0010, 32'hFFFF);
    port_may_drop[0] = 1'b1;
    joins_before = port_joins[0];
    @(posedge bench_clk);
    #2.0;
    rx_rst_n[1] = 1'b0;
    #2.5;
    rx_rst_n[1] = 1'b1;
    release_cycle = cyc;
    while (port_joins[0] == joins_before && cyc < release_cycle + 128 * 9 * REJOIN_FRAMES) begin
      @(posedge bench_clk);
    end
    check(port_drops[0] == 1 && port_joins[0] == joins_before + 1, "c3_short_lane_reset_leaves_and_rejoins");
    port_may_drop[0] = 1'b0;
    reg_read(16'h0010, data);
    check(data[15:12] === 4'b0001 && data[7:0] === 8'h00, "c3_short_lane_reset_events");
    wait_cycles(300);
    check(mismatches == 0 && port_drops[1] == 0 && port_drops[2] == 1 && port_drops[3] == 0,
          "c3_other_ports_bit_exact");
    check_backlog("c3_no_lost_sample");

    // Lane clocks of ports 1 and 3 stop without a reset, 1.4 ns apart, with
    // every port at one rate. Ports 1 and 3 first drift 3 words apart, the
    // other way, which brings lanes 7 and 13 to one fill, so that they run
    // empty together. Port 0 drifts 3 words back, which takes back its lead
    // from the offsets above and lets the stopped ports rejoin.
    port_ppm[0] = -3000.0;
    port_ppm[1] = -3000.0;
    port_ppm[3] = 3000.0;
    wait_cycles(1100);
    for (int p = 0; p < 4; p++) begin
      port_ppm[p] = 0.0;
    end
    wait_cycles(PAIR_STOP_DELAY);
    stop_lanes("two_lane_stops", 7, PAIR_STOP_NS, 13, PAIR_STOP_NS + 1.4);
    restart_lanes(7, 13);

    // One lane clock stops, the last case of the run
    stop_lanes("one_lane_stop", 10, 2.5, -1, 0.0);
  endtask

  // --------------------------------------------------------------------------
  // Lane clock stops
  // --------------------------------------------------------------------------

  // A stopped lane holds at most 24 words, which the reads take in about
  // 27 cycles, and zero samples reach the pins about 12 cycles after the
  // read that finds it empty
  localparam int STOP_LEAVE_MAX = 48;

  // At this stop time lanes 7 and 13 run empty within a cycle of each other,
  // where two ports whose ready outputs take turns can stall the common
  // read. The value comes from a sweep of the stop time at the end of this
  // run.
  localparam int  PAIR_STOP_DELAY = 300;
  localparam real PAIR_STOP_NS    = 0.0;

  // Up to two lanes stop, at their own offsets from a core edge. Their ports
  // must leave at once by a marker disagreement, and the other ports must
  // keep their samples through the holds at the next two frame starts.
  task automatic stop_lanes(string name, int lane_a, real at_a, int lane_b, real at_b);
    int          drops_before [4];
    logic [3:0]  stopped;
    longint      stop_cycle;
    longint      leave;
    bit          ok;
    logic [31:0] data;

    stopped = 4'(1 << (lane_a / 4));
    if (lane_b >= 0) stopped |= 4'(1 << (lane_b / 4));
    reg_write(16'h0010, 32'hFFFF);
    drops_before = port_drops;
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end
    @(posedge bench_clk);
    stop_cycle = cyc;
    lane_stop_time[lane_a] = $realtime + at_a;
    if (lane_b >= 0) lane_stop_time[lane_b] = $realtime + at_b;
    $display("NOTE cyc=%0d %s: lane %0d stops at %0.1f ns, lane %0d at %0.1f ns", cyc, name, lane_a,
             lane_stop_time[lane_a], lane_b, lane_b >= 0 ? lane_stop_time[lane_b] : 0.0);

    // Stopped ports leave
    leave = 0;
    for (int p = 0; p < 4; p++) begin
      if (stopped[p]) begin
        while (port_drops[p] == drops_before[p] && cyc < stop_cycle + 4 * STOP_LEAVE_MAX) @(posedge bench_clk);
        if (port_drops[p] != drops_before[p] && port_drop_cycle[p] - stop_cycle > leave) begin
          leave = port_drop_cycle[p] - stop_cycle;
        end
      end
    end
    ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (stopped[p] && port_drops[p] != drops_before[p] + 1) ok = 1'b0;
    end
    $display("NOTE %s: ports %b left after %0d cycles", name, stopped, leave);
    check(ok && leave <= STOP_LEAVE_MAX, {name, "_stopped_ports_leave"});

    // Running ports through two frame starts
    wait_cycles(2 * 144 + 20);
    ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (!stopped[p] && (port_drops[p] != drops_before[p] || port_state[p] != PORT_RUN)) ok = 1'b0;
    end
    check(ok, {name, "_running_ports_run_on"});
    traffic_check(name);
    reg_read(16'h0010, data);
    $display("NOTE %s: EVENTS %h", name, data[15:0]);
    check(data[7:0] === {stopped, 4'h0} && data[15:12] === stopped, {name, "_events_misalign_and_left"});
  endtask

  // Stopped lanes are held in reset while their clocks start again, each on
  // the stream of another lane of its port, and their ports rejoin
  task automatic restart_lanes(int lane_a, int lane_b);
    int     lanes [2];
    int     joins_before [4];
    longint release_cycle;
    bit     ok;

    lanes = '{lane_a, lane_b};
    joins_before = port_joins;
    foreach (lanes[n]) rx_rst_n[lanes[n]] = 1'b0;
    wait_cycles(4);
    foreach (lanes[n]) begin
      lane_index[lanes[n]] = lane_index[lanes[n] ^ 1];
      lane_stop_time[lanes[n]] = NO_STOP;
    end
    wait_cycles(8);
    foreach (lanes[n]) rx_rst_n[lanes[n]] = 1'b1;
    release_cycle = cyc;
    while (!(port_joins[lane_a / 4] > joins_before[lane_a / 4] && port_joins[lane_b / 4] > joins_before[lane_b / 4]) &&
           cyc < release_cycle + 2 * LANE_REJOIN_MAX) begin
      @(posedge bench_clk);
    end
    ok = port_state[lane_a / 4] == PORT_RUN && port_state[lane_b / 4] == PORT_RUN;
    check(ok, "stopped_lanes_restart_and_rejoin");
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b0;
    end
    wait_cycles(200);
    traffic_check("stopped_lanes_restart");
    reg_write(16'h0010, 32'hFFFF);
  endtask

  // --------------------------------------------------------------------------
  // core_reset_repeat: core resets at each start-up step and in traffic
  // --------------------------------------------------------------------------

  task automatic run_core_reset_repeat();
    string       name;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    longint      done_cycle;
    longint      assert_cycle;
    longint      target;
    int          low_cycles;
    int          phase;
    int          offset;
    int          kind;
    int          delay;
    int          word;
    int          ok;
    real         edge_ns;
    logic [15:0] address;

    swing_offsets();
    set_skew();
    run_cycles = 40000;
    load_case();
    start_up();
    release_cycle = cyc;
    spread_guard("repeat_start");
    reg_write(16'h0004, 32'hF1);
    agc_on = 1'b1;

    // Lanes searching, init_done low. Its release waits for the leading
    // lane at word 76 to 127 of a frame, so init_done (about 461 words
    // later) comes after every held marker has been given up.
    name = "repeat_search";
    target = release_cycle + $urandom_range(440, 60);
    low_cycles = $urandom_range(60, 2);
    phase = (76 + $urandom_range(52, 0)) % 128;
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    while (cyc < target) @(posedge bench_clk);
    reg_read(16'h000C, status);
    check(status[10] === 1'b0 && status[3:0] === 4'h0 && status[7:4] === 4'hF, {name, "_status_searching"});
    @(posedge bench_clk);
    #(edge_ns);
    core_assert(name);
    core_release(name, low_cycles, phase);

    // Ports waiting after init_done, before the markers of the next frame
    name = "repeat_waiting";
    low_cycles = $urandom_range(60, 2);
    phase = (76 + $urandom_range(52, 0)) % 128;
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    read_status_until_init(status);
    check(status[3:0] === 4'h0 && status[7:4] === 4'hF && no_port_joined(), {name, "_status_waiting"});
    @(posedge bench_clk);
    #(edge_ns);
    core_assert(name);
    core_release(name, low_cycles, phase);

    // Every lane holding the marker of the first frame after init_done
    name = "repeat_held";
    offset = $urandom_range(2, 0);
    low_cycles = $urandom_range(60, 2);
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    read_status_until_init(status);
    while (lag_stream() % 128 != offset) @(posedge bench_clk);
    check(no_port_joined(), {name, "_markers_held_before_join"});
    #(edge_ns);
    core_assert(name);
    core_release(name, low_cycles, -1);

    // First port seen joining at the pins
    name = "repeat_join";
    delay = $urandom_range(3, 0);
    low_cycles = $urandom_range(60, 2);
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    wait_init_done();
    while (no_port_joined() && cyc < release_cycle + 2 * CORE_RESTART_MAX) @(posedge bench_clk);
    check(!no_port_joined(), {name, "_join_seen"});
    wait_cycles(delay);
    #(edge_ns);
    core_assert(name);
    core_release(name, low_cycles, -1);
    wait_init_done();
    core_restart_check(name);
    wait_cycles(400);
    traffic_check(name);

    // Host read in flight: accumulator, gain or histogram bin
    name = "repeat_host";
    kind = $urandom_range(2, 0);
    delay = $urandom_range(3, 0);
    word = $urandom_range(1023, 0);
    low_cycles = $urandom_range(60, 2);
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    address = kind == 0 ? 16'h6000 + 16'(4 * word) : kind == 1 ? 16'h4000 + 16'(4 * word) : 16'h8000 + 16'(4 * (word % 256));
    wait_cycles($urandom_range(1200, 200));
    fork
      begin
        axi_read(address, data, resp, done);
        done_cycle = cyc;
      end
      begin
        while (!(s_axi_arvalid && s_axi_arready)) @(posedge host_clk);
        wait_cycles(delay);
        #(edge_ns);
        assert_cycle = cyc;
        core_assert(name);
      end
    join
    $display("NOTE %s: read of %h answered %b, %0d cycles after the reset", name, address, resp, done_cycle - assert_cycle);
    check(spanning_answer_ok(done, resp, done_cycle, assert_cycle), {name, "_read_in_flight_answered"});
    core_release(name, low_cycles, -1);
    wait_init_done();
    core_restart_check(name);
    wait_cycles(300);
    traffic_check(name);

    // Histogram swap request landing as the reset falls
    name = "repeat_swap";
    delay = $urandom_range(8, 0);
    low_cycles = $urandom_range(60, 2);
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    wait_cycles($urandom_range(1200, 200));
    fork
      begin
        axi_write(16'h0008, 32'h2, 4'hF, resp, done);
        done_cycle = cyc;
      end
      begin
        while (!(s_axi_awvalid && s_axi_awready)) @(posedge host_clk);
        wait_cycles(delay);
        #(edge_ns);
        assert_cycle = cyc;
        core_assert(name);
      end
    join
    $display("NOTE %s: swap request answered %b, %0d cycles after the reset", name, resp, done_cycle - assert_cycle);
    check(spanning_answer_ok(done, resp, done_cycle, assert_cycle), {name, "_swap_request_answered"});
    core_release(name, low_cycles, -1);
    ok = 0;
    reg_read(16'h0008, data);
    if (data === 32'h0) ok++;
    for (int n = 0; n < 256; n += 51) begin
      reg_read(16'h8000 + 16'(4 * n), data);
      if (data === 32'h0) ok++;
    end
    check(ok == 7, {name, "_command_and_histogram_clear"});
    wait_init_done();
    core_restart_check(name);
    wait_cycles(300);
    traffic_check(name);

    // Inside the first engine pass, with a swap request waiting for it
    name = "repeat_pass";
    delay = $urandom_range(2200, 50);
    low_cycles = $urandom_range(60, 2);
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    wait_window(1);
    wait_cycles(delay);
    reg_write(16'h0008, 32'h2);
    reg_read(16'h0008, data);
    check(data[1] === 1'b1, {name, "_swap_waits_for_pass"});
    @(posedge bench_clk);
    #(edge_ns);
    core_assert(name);
    core_release(name, low_cycles, -1);
    ok = 0;
    for (int n = 0; n < 4; n++) begin
      reg_read(16'h4000 + 16'(4 * (256 * n + 37 * n + 11)), data);
      if (data === 32'd4096) ok++;
    end
    check(ok == 4, {name, "_gains_back_to_unity"});
    wait_init_done();
    core_restart_check(name);

    // First pass after the last reset
    wait_window(1);
    wait_cycles(300);
    histogram_check({name, "_hist_first_pass"});
    traffic_check(name);
    check(mismatches == 0 && misaligned == 0, "repeat_whole_run_equals_model");
    restart_summary();
  endtask

  // --------------------------------------------------------------------------
  // reset_repeat: each lane reset alone, and cfg resets, in traffic
  // --------------------------------------------------------------------------

  task automatic lane_reset_once(int lane);
    string       name;
    int          port;
    int          joins_before;
    int          drops_before [4];
    bit          short_pulse;
    real         pulse_ns;
    real         edge_ns;
    int          low_cycles;
    longint      rejoin;
    bit          others_ok;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] id_data;
    logic [1:0]  id_resp;
    logic [1:0]  map_resp;
    bit          id_done;
    bit          map_done;

    name = $sformatf("lane%0d", lane);
    port = lane / 4;
    short_pulse = $urandom_range(3, 0) == 0;
    pulse_ns = real'($urandom_range(50, 10)) / 10.0;
    low_cycles = $urandom_range(60, 30);
    edge_ns = real'($urandom_range(69, 1)) / 10.0;
    wait_cycles($urandom_range(400, 100));

    joins_before = port_joins[port];
    drops_before = port_drops;
    port_may_drop[port] = 1'b1;
    @(posedge bench_clk);
    #(edge_ns);
    rx_rst_n[lane] = 1'b0;
    $display("NOTE cyc=%0d %s: lane reset asserted for %s", cyc, name,
             short_pulse ? $sformatf("%0.1f ns", pulse_ns) : $sformatf("%0d cycles", low_cycles));

    // While the lane is in reset its port neither runs nor waits
    if (short_pulse) begin
      #(pulse_ns);
    end else begin
      fork
        wait_cycles(low_cycles);
        begin
          wait_cycles(8);
          reg_read(16'h000C, status);
        end
      join
      check(status[port] === 1'b0 && status[4 + port] === 1'b0, {name, "_status_during_reset"});
      #(edge_ns);
    end
    spread_guard(name);
    rx_rst_n[lane] = 1'b1;
    release_cycle = cyc;

    // First cycle after release
    axi_immediate = 1'b1;
    fork
      axi_read(16'h0000, id_data, id_resp, id_done);
      axi_write(16'h9000 + 16'(4 * (16 + lane)), 32'(16'hE000 + lane), 4'hF, map_resp, map_done);
      begin
        #0.1;
        axi_immediate = 1'b0;
      end
    join
    check(id_done && id_resp === OKAY && id_data === 32'h4E414743, {name, "_first_cycle_read"});
    check(map_done && map_resp === OKAY, {name, "_first_cycle_write"});

    while (port_joins[port] == joins_before && cyc < release_cycle + 2 * LANE_REJOIN_MAX) @(posedge bench_clk);
    rejoin = -1;
    if (port_joins[port] != joins_before) begin
      rejoin = port_join_cycle[port] - release_cycle;
      restart_note(LANE_KIND, rejoin);
    end
    $display("NOTE %s: port %0d left %0d times and is at the pins %0d cycles after the release", name, port,
             port_drops[port] - drops_before[port], rejoin);
    check(port_drops[port] == drops_before[port] + 1 && port_joins[port] == joins_before + 1 && rejoin >= 0 &&
          rejoin <= LANE_REJOIN_MAX, {name, "_rejoin_within_320"});
    others_ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (p != port && (port_drops[p] != drops_before[p] || port_state[p] != PORT_RUN)) others_ok = 1'b0;
    end
    check(others_ok, {name, "_other_ports_run_on"});
    port_may_drop[port] = 1'b0;
    wait_cycles(200);
    traffic_check(name);
    reg_read(16'h0010, data);
    check(data[15:12] === 4'(1 << port) && data[7:0] === 8'h00, {name, "_events_left_lockstep"});
    reg_write(16'h0010, 32'hFFFF);
    reg_read(16'h000C, status);
    check(status[3:0] === 4'hF && status[7:4] === 4'h0, {name, "_status_all_running"});
  endtask

  // Map words 0 to 7 of the inactive page hold 16'hA500 + word
  task automatic cfg_reset_once(int index);
    string       name;
    string       what;
    int          kind;
    int          delay;
    int          hold;
    int          word;
    int          drops_before [4];
    int          joins_before [4];
    bit          kept;
    logic [15:0] cut_address;
    logic [31:0] cut_value;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    logic [31:0] first_data;
    logic [1:0]  first_resp;
    logic [1:0]  write_resp;
    bit          first_done;
    bit          write_done;

    name = $sformatf("cfg%0d", index);
    kind = index % 3;
    delay = $urandom_range(3, 0);
    hold = $urandom_range(20, 2);
    word = $urandom_range(1023, 0);
    cut_address = 16'h9000 + 16'(4 * index);
    cut_value = 32'(16'hC300 + index);
    wait_cycles($urandom_range(400, 100));
    drops_before = port_drops;
    joins_before = port_joins;

    // Accumulator read, map write or no transaction when cfg_rst_n falls
    fork
      begin
        if (kind == 0) axi_read(16'h6000 + 16'(4 * word), data, resp, done);
        if (kind == 1) axi_write(cut_address, cut_value, 4'hF, resp, done);
      end
      begin
        if (kind == 0) begin
          while (!(s_axi_arvalid && s_axi_arready)) @(posedge host_clk);
        end else if (kind == 1) begin
          while (!(s_axi_awvalid && s_axi_awready)) @(posedge host_clk);
        end else begin
          @(posedge host_clk);
        end
        repeat (delay) @(posedge host_clk);
        #1;
        cfg_rst_n = 1'b0;
        axi_abort = 1'b1;
      end
    join
    if (kind == 0) begin
      what = "an accumulator read";
    end else if (kind == 1) begin
      what = "a map write";
    end else begin
      what = "no transaction";
    end
    $display("NOTE cyc=%0d %s: cfg reset with %s in flight", cyc, name, what);
    repeat (hold) @(posedge host_clk);
    #1;
    axi_abort = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    cfg_rst_n = 1'b1;
    release_cycle = cyc;

    // First cycle after release
    axi_immediate = 1'b1;
    fork
      axi_read(16'h9000 + 16'(4 * (4 + index)), first_data, first_resp, first_done);
      axi_write(16'h9000 + 16'(4 * (8 + index)), 32'(16'hD200 + index), 4'hF, write_resp, write_done);
      begin
        #2;
        axi_immediate = 1'b0;
      end
    join
    check(first_done && first_resp === OKAY && first_data === 32'(16'hA500 + 4 + index), {name, "_first_cycle_read"});
    check(write_done && write_resp === OKAY, {name, "_first_cycle_write"});
    if (kind == 1) begin
      reg_read(cut_address, data);
      check(data === cut_value || data === 32'(16'hA500 + index), {name, "_cut_write_whole"});
    end
    reg_read(16'h0004, data);
    check(data === 32'hF1, {name, "_registers_kept"});
    kept = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (port_drops[p] != drops_before[p] || port_joins[p] != joins_before[p] || port_state[p] != PORT_RUN) begin
        kept = 1'b0;
      end
    end
    check(kept, {name, "_no_port_left_lockstep"});
    wait_cycles(200);
    traffic_check(name);
  endtask

  task automatic run_reset_repeat();
    int order [16];
    int cfg_after [3];
    int pick;
    int swap;

    swing_offsets();
    set_skew();
    run_cycles = 30000;
    load_case();
    start_up();
    release_cycle = cyc;
    spread_guard("reset_repeat_start");
    reg_write(16'h0004, 32'hF1);
    agc_on = 1'b1;
    wait_init_done();
    core_restart_check("reset_repeat_start");
    for (int n = 0; n < 8; n++) begin
      reg_write(16'h9000 + 16'(4 * n), 32'(16'hA500 + n));
    end

    // Lanes in a seeded order, with a cfg reset in each third
    for (int n = 0; n < 16; n++) begin
      order[n] = n;
    end
    for (int n = 15; n > 0; n--) begin
      pick = $urandom_range(n, 0);
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end
    cfg_after[0] = $urandom_range(4, 0);
    cfg_after[1] = $urandom_range(9, 5);
    cfg_after[2] = $urandom_range(15, 10);
    for (int n = 0; n < 16; n++) begin
      lane_reset_once(order[n]);
      for (int k = 0; k < 3; k++) begin
        if (cfg_after[k] == n) cfg_reset_once(k);
      end
    end
    wait_cycles(300);
    traffic_check("reset_repeat_end");
    check(mismatches == 0 && misaligned == 0, "reset_repeat_whole_run_equals_model");
    restart_summary();
  endtask

  // --------------------------------------------------------------------------
  // overflow: a lasting frequency offset and a marker slip
  // --------------------------------------------------------------------------

  task automatic run_overflow();
    logic [31:0] data;
    longint      limit;
    longint      drift_start;

    // Lane 2 leads port 1, so its refused writes are the ones reported
    port_ppm[1] = 3000.0;
    set_skew();
    lane_skew[5] = 5;
    lane_skew[6] = 0;
    run_cycles = 40000;
    load_case();
    start_up();
    wait_init_done();
    port_may_drop[1] = 1'b1;
    wait_all_running(3000, "overflow_start");

    // Port 1 fills its buffers until they overflow, then re-aligns
    drift_start = cyc;
    limit = cyc + 12000;
    while (port_drops[1] == 0 && cyc < limit) @(posedge bench_clk);
    check(port_drops[1] >= 1, "dr1_overflow_leaves_lockstep");

    // The port now leads by more than a buffer; run it slow for as long to
    // bring its frames back within the skew range, then expect the re-alignment
    port_ppm[1] = -3000.0;
    wait_cycles(cyc - drift_start);
    port_ppm[1] = 0.0;
    limit = cyc + 128 * 9 * REJOIN_FRAMES;
    while (port_state[1] != PORT_RUN && cyc < limit) @(posedge bench_clk);
    check(port_state[1] == PORT_RUN, "dr1_overflow_realigns_at_frame_start");
    reg_read(16'h0010, data);
    check(data[1] === 1'b1 && data[13] === 1'b1, "dr1_events_overflow_and_left");
    reg_write(16'h0010, data);
    wait_cycles(200);
    reg_read(16'h0010, data);
    check(data === 32'h0, "events_cleared_by_write_one");

    // One lane of port 3 slips a word: markers disagree, the port re-aligns
    port_may_drop[3] = 1'b1;
    wait_cycles(500);
    port_slipped[3] = 1'b1;
    lane_slip[13] = 1;
    limit = cyc + 3000;
    while (port_drops[3] == 0 && cyc < limit) @(posedge bench_clk);
    check(port_drops[3] == 1, "misalign_leaves_lockstep");
    $display("NOTE %0d slot pairs of port 3 shifted by the slip before it left lockstep", slip_words);
    check(slip_words <= 128, "misalign_detected_at_next_marker");
    limit = cyc + 128 * 9 * REJOIN_FRAMES;
    while (port_state[3] != PORT_RUN && cyc < limit) @(posedge bench_clk);
    check(port_state[3] == PORT_RUN, "misalign_realigns");
    reg_read(16'h0010, data);
    check(data[7] === 1'b1, "events_misalign");
    wait_cycles(500);
    check(mismatches == 0 && port_drops[0] == 0 && port_drops[2] == 0, "overflow_other_ports_bit_exact");

    // Every port overflows in turn at a faster drift; each must leave at once
    // with only its own overflow and left-lockstep bits, and rejoin. Port 1
    // overflows on lane 2 for the second time without a lane reset between.
    port_may_drop[3] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      int drops;
      reg_write(16'h0010, 32'hFFFF);
      drops = port_drops[p];
      port_may_drop[p] = 1'b1;
      port_ppm[p] = 20000.0;
      drift_start = cyc;
      limit = cyc + 6000;
      while (port_drops[p] == drops && cyc < limit) @(posedge bench_clk);
      check(port_drops[p] == drops + 1, $sformatf("overflow_port%0d_leaves_lockstep", p));
      port_ppm[p] = -20000.0;
      wait_cycles(cyc - drift_start);
      port_ppm[p] = 0.0;
      limit = cyc + 128 * 9 * REJOIN_FRAMES;
      while (port_state[p] != PORT_RUN && cyc < limit) @(posedge bench_clk);
      check(port_state[p] == PORT_RUN, $sformatf("overflow_port%0d_realigns", p));
      reg_read(16'h0010, data);
      $display("NOTE EVENTS %h after the overflow of port %0d", data, p);
      check(data[15:0] === 16'((16'h1001 << p) | (data[11:8] << 8)), $sformatf("overflow_port%0d_events", p));
      port_may_drop[p] = 1'b0;
    end
    check(mismatches == 0, "overflow_every_port_bit_exact");
    check(misaligned == 0, "overflow_beams_aligned");
    check_backlog("overflow_no_lost_sample");

    // Ports 1 and 3 rejoined inside window 0, so the pass of window 1 ran
    // without their pages. It must still end within 9,000 cycles of its
    // window start, which the histogram swap waits for.
    reg_write(16'h0008, 32'h2);
    reg_read(16'h0008, data);
    while (data[1] && cyc < out_window_cycle[out_windows] + 9000) reg_read(16'h0008, data);
    check(out_windows >= 1 && !data[1], "overflow_pass_ends_with_ports_out");
  endtask

  // --------------------------------------------------------------------------
  // axi: register map, response latencies, gain writes under traffic, map swap
  // --------------------------------------------------------------------------

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0]  resp;
    bit          done;
    int          ok;
    int          sub;
    int          word;
    logic [15:0] map_word [128];
    logic [3:0]  overload;
    int          written;
    int          written_subs [320];
    longint      last_write;
    int          port;
    int          window;
    int          sticky_picked [8];

    sticky_picked = '{default: 0};
    port_ppm[0] = -80.0;
    port_ppm[2] = 80.0;
    set_skew();
    run_cycles = 42000;
    load_case();
    start_up();

    // Reset values
    reg_expect(16'h0000, 32'h4E414743, "ID");
    reg_expect(16'h0004, 32'hF0, "CONTROL reset");
    reg_expect(16'h0008, 32'h0, "COMMAND reset");
    reg_expect(16'h0014, 32'hC0, "AGC_TARGET reset");
    reg_expect(16'h0018, 32'd64, "AGC_STEP reset");
    reg_expect(16'h001C, 32'd4, "AGC_HOLDOFF reset");
    wait_init_done();
    reg_expect(16'h4000 + 16'(4 * 511), 32'd4096, "gain after init");
    reg_expect(16'h5000 + 16'(4 * 700), 32'd0, "hold-off after init");
    wait_all_running(3000, "axi_start");

    // Read-write registers
    reg_write(16'h0014, 32'hA5);
    reg_expect(16'h0014, 32'hA5, "AGC_TARGET");
    reg_write(16'h0018, 32'h3FFF);
    reg_expect(16'h0018, 32'h3FFF, "AGC_STEP");
    reg_write(16'h001C, 32'hFFFF);
    reg_expect(16'h001C, 32'hFFFF, "AGC_HOLDOFF");
    reg_write(16'h0014, 32'hC0);
    reg_write(16'h0018, 32'd64);
    reg_write(16'h001C, 32'd4);
    reg_write(16'h5000 + 16'(4 * 5), 32'hBEEF);
    reg_expect(16'h5000 + 16'(4 * 5), 32'hBEEF, "hold-off word");
    reg_write(16'h5000 + 16'(4 * 5), 32'h0);

    // Errors: read-only words, unlisted addresses, partial strobes
    ok = 0;
    axi_write(16'h0000, 32'h1234, 4'hF, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h000C, 32'h1234, 4'hF, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h0024, 32'h1234, 4'hF, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h6000, 32'h1234, 4'hF, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h8000, 32'h1234, 4'hF, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h0030, 32'h1234, 4'hF, resp, done);
    ok += (resp === SLVERR);
    axi_read(16'h0030, data, resp, done);
    ok += (resp === SLVERR);
    axi_read(16'h3000, data, resp, done);
    ok += (resp === SLVERR);
    axi_read(16'hA000, data, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h0014, 32'h11, 4'h3, resp, done);
    ok += (resp === SLVERR);
    axi_read(16'h0002, data, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h0016, 32'h22, 4'hF, resp, done);
    ok += (resp === SLVERR);
    axi_read(16'h7000, data, resp, done);
    ok += (resp === SLVERR);
    axi_read(16'h8400, data, resp, done);
    ok += (resp === SLVERR);
    axi_read(16'h9200, data, resp, done);
    ok += (resp === SLVERR);
    axi_write(16'h9200, 32'h1, 4'hF, resp, done);
    ok += (resp === SLVERR);
    check(ok == 16, "axi_slverr_cases");
    reg_expect(16'h0014, 32'hC0, "AGC_TARGET unchanged by partial strobe");
    reg_expect(16'h0000, 32'h4E414743, "ID unchanged");

    // Back-to-back reads with every ready delay: cycle count strictly rises
    axi_read_min = 1000000;
    axi_read_max = 0;
    ok = 1;
    previous = 0;
    for (int n = 0; n < 24; n++) begin
      axi_rready_delay = n % 4;
      reg_read(16'h0024, data);
      if (n > 0 && data <= previous) ok = 0;
      previous = data;
    end
    for (int n = 0; n < 24; n++) begin
      axi_rready_delay = n % 4;
      axi_bready_delay = (n / 4) % 3;
      sub = (n * 53) % 256;
      reg_write(16'h5000 + 16'(4 * (768 + sub)), 32'(n + 1));
      reg_read(16'h5000 + 16'(4 * (768 + sub)), data);
      if (data !== 32'(n + 1)) ok = 0;
      reg_read(16'h6000 + 16'(4 * sub), data);
      reg_read(16'h0000, data);
      if (data !== 32'h4E414743) ok = 0;
    end
    axi_rready_delay = 0;
    axi_bready_delay = 0;
    for (int n = 0; n < 24; n++) begin
      sub = (n * 53) % 256;
      reg_write(16'h5000 + 16'(4 * (768 + sub)), 32'h0);
    end
    check(ok == 1 && errors == 0, "dr4_s1_back_to_back_every_latency");
    $display("NOTE read durations from %0d to %0d core cycles", axi_read_min, axi_read_max);

    // Gain writes aimed near the slot being read, some of which saturate.
    // Ports 0 and 2 get even sub-channels only and ports 1 and 3 odd ones, so
    // that each overload flag rests on one parity.
    overload = 4'b0000;
    written = 0;
    for (int n = 0; n < 128; n++) begin
      port = n % 4;
      sub = 2 * ((out_slot + 2 + (n % 24)) % 128) + port % 2;
      if (gain_current(port, sub) == TABLE_HOST) begin
        continue;
      end
      written_subs[written] = 256 * port + sub;
      written++;
      gain_push(port, sub, TABLE_HOST, NO_DEADLINE, -1);
      reg_write(16'h4000 + 16'(4 * (256 * port + sub)), 32'(table_gain(TABLE_HOST, port, sub)));
      gain_deadline[port][sub] = cyc + 16;
      overload[port] |= acc_words[1024 + 256 * port + sub][30];
    end
    last_write = cyc;
    wait_cycles(400);
    ok = 0;
    for (int s = 0; s < 1024; s += 13) begin
      reg_read(16'h4000 + 16'(4 * s), data);
      if (data === 32'(table_gain(gain_current(s / 256, s % 256), s / 256, s % 256))) ok++;
    end
    check(ok == 79 && mismatches == 0, "dr6_gain_writes_of_slots_in_use");
    reg_read(16'h0010, data);
    $display("NOTE EVENTS %h after the gain writes, overloads expected on ports %b", data, overload);
    check(data[11:8] === overload, "events_overload_per_port");

    // Both parities of every port, preferring sub-channels that saturate in
    // some frames but not in the last frame of the period, so that the sticky
    // overload bit must carry through the window
    for (int q = 0; q < 8; q++) begin
      int p;
      int picked;
      p = q / 2;
      picked = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 128 && picked < 6; k++) begin
          sub = 2 * k + q % 2;
          if (gain_current(p, sub) == TABLE_HOST || (pass == 0 && !partial_saturation(p, sub))) begin
            continue;
          end
          if (pass == 1 && acc_words[1024 + 256 * p + sub][30] !== 1'b1) begin
            continue;
          end
          written_subs[written] = 256 * p + sub;
          written++;
          picked++;
          gain_push(p, sub, TABLE_HOST, NO_DEADLINE, -1);
          reg_write(16'h4000 + 16'(4 * (256 * p + sub)), 32'(table_gain(TABLE_HOST, p, sub)));
          gain_deadline[p][sub] = cyc + 16;
        end
      end
    end

    // Two sub-channels per frame of the period on each parity of every port,
    // each overloaded in that frame alone, so that only the sticky bit
    // carries the overload to the last sample of the window
    for (int q = 0; q < 8; q++) begin
      int p;
      int picked;
      p = q / 2;
      for (int f = 0; f < PERIOD_FRAMES; f++) begin
        picked = 0;
        for (int k = 1; k < 128 && picked < 2; k++) begin
          sub = 2 * k + q % 2;
          if (gain_current(p, sub) != 0 || table_gain(TABLE_STICKY, p, sub) == 4096 ||
              sticky_frames(p, sub) != 4'(1 << f)) begin
            continue;
          end
          written_subs[written] = 256 * p + sub;
          written++;
          picked++;
          gain_push(p, sub, TABLE_STICKY, NO_DEADLINE, -1);
          reg_write(16'h4000 + 16'(4 * (256 * p + sub)), 32'(table_gain(TABLE_STICKY, p, sub)));
          gain_deadline[p][sub] = cyc + 16;
        end
        sticky_picked[q] += picked;
      end
    end
    check(sticky_picked[0] >= 4 && sticky_picked[1] >= 4 && sticky_picked[2] >= 4 && sticky_picked[3] >= 4 &&
          sticky_picked[4] >= 4 && sticky_picked[5] >= 4 && sticky_picked[6] >= 4 && sticky_picked[7] >= 4,
          "sticky_overload_cases_every_datapath");
    last_write = cyc;

    // Beam map: write the inactive page, swap at the frame start after frame_sync
    for (int k = 0; k < 128; k++) begin
      word = 0;
      for (int b = 0; b < 4; b++) begin
        word |= ((b + 1 + k) % 4) << (2 * b);
        word |= ((b + 3 + k / 2) % 4) << (8 + 2 * b);
      end
      map_word[k] = 16'(word);
      reg_write(16'h9000 + 16'(4 * k), 32'(word));
    end
    ok = 0;
    for (int k = 0; k < 128; k += 9) begin
      reg_read(16'h9000 + 16'(4 * k), data);
      if (data === 32'(map_word[k])) ok++;
    end
    check(ok == 15, "map_words_read_back");
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 128; k++) begin
        map_next[b][k][0] = int'(map_word[k] >> (2 * b)) & 3;
        map_next[b][k][1] = int'(map_word[k] >> (8 + 2 * b)) & 3;
      end
    end
    reg_write(16'h0008, 32'h1);
    wait_cycles(300);
    check(map_swaps == 0, "map_no_swap_before_frame_sync");
    @(posedge bench_clk);
    while (out_slot < 40 || out_slot > 60) @(posedge bench_clk);
    map_from_cycle = cyc + 70;
    map_by_cycle = cyc + 160 + 20;
    map_pending = 1'b1;
    pulse_frame_sync();
    wait_cycles(600);
    check(map_swaps == 1, "map_swap_at_frame_start_after_frame_sync");
    reg_read(16'h0008, data);
    check(data[0] === 1'b0, "map_swap_request_cleared");
    reg_read(16'h000C, data);
    check(data[8] === 1'b1, "status_map_page");

    // Map words of the page now inactive, written while the switch reads the other
    ok = 0;
    for (int k = 0; k < 16; k++) begin
      reg_write(16'h9000 + 16'(4 * (8 * k + 3)), 32'(16'hA5C3 ^ 16'(k)));
    end
    for (int k = 0; k < 16; k++) begin
      reg_read(16'h9000 + 16'(4 * (8 * k + 3)), data);
      if (data === 32'(16'hA5C3 ^ 16'(k))) ok++;
    end
    check(ok == 16, "map_inactive_page_access_during_traffic");

    // Accumulators of the first window wholly under the new gains: sums and
    // sticky overload bits per sub-channel
    window = 1;
    forever begin
      wait_window(window);
      if (out_window_cycle[window] > last_write + 16) break;
      window++;
    end
    wait_window(window + 1);
    wait_cycles(200);
    ok = 0;
    for (int n = 0; n < written + 16; n++) begin
      port = n % 4;
      sub = (n * 37 + 11) % 256;
      if (n < written) begin
        port = written_subs[n] / 256;
        sub = written_subs[n] % 256;
      end
      reg_read(16'h6000 + 16'(4 * (256 * port + sub)), data);
      if (data === acc_expected(port, sub)) begin
        ok++;
      end else begin
        fail($sformatf("accumulator port %0d sub-channel %0d reads %h, expected %h", port, sub, data,
                       acc_expected(port, sub)));
      end
    end
    check(ok == written + 16, "accumulators_with_overload_bits");
    wait_cycles(300);
    check(mismatches == 0, "axi_output_equals_model");
    check(misaligned == 0, "axi_beams_aligned");
    check_backlog("axi_no_lost_sample");

    read_stream_against_write();
  endtask

  // A stream of reads of AGC_STEP keeps a read waiting at every decision,
  // each raising ARVALID in the cycle after the previous read's R
  // handshake. A write of AGC_TARGET is raised after the second read and
  // held; the stream ends once the write is taken. Counted from the raise,
  // the slave may accept one read before the write.
  localparam int STREAM_READS = 120;

  task automatic read_stream_against_write();
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_done;
    bit          write_done;
    bit          write_taken;
    int          reads;
    int          accepted;
    int          accepted_before;
    int          read_errors;
    longint      start;

    write_taken = 1'b0;
    reads = 0;
    accepted = 0;
    accepted_before = 0;
    read_errors = 0;
    start = cyc;
    fork
      begin
        while (!write_taken && reads < STREAM_READS) begin
          axi_read(16'h0018, data, read_resp, read_done);
          if (!read_done || read_resp !== OKAY || data !== 32'd64) read_errors++;
          reads++;
          axi_immediate = 1'b1;
        end
        axi_immediate = 1'b0;
      end
      begin
        while (!write_taken) begin
          @(posedge host_clk);
          if (s_axi_arvalid && s_axi_arready) accepted++;
        end
      end
      begin
        wait (reads == 2);
        accepted_before = accepted;
        start = cyc;
        axi_write(16'h0014, 32'h5A, 4'hF, write_resp, write_done);
      end
      begin
        wait (reads == 2);
        #0.1;
        while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid)) @(posedge host_clk);
        write_taken = 1'b1;
        $display("NOTE cyc=%0d write taken after %0d reads accepted since it was raised %0d cycles before", cyc,
                 accepted - accepted_before, cyc - start);
      end
    join
    check(read_errors == 0 && write_done && write_resp === OKAY, "read_stream_and_write_answered");
    check(accepted - accepted_before <= 1, "write_waits_at_most_one_read");
    reg_expect(16'h0014, 32'h5A, "AGC_TARGET after the read stream");
    reg_write(16'h0014, 32'hC0);
  endtask

  // --------------------------------------------------------------------------
  // agc_host: engine passes at +200 ppm, host writes during a pass, one bin
  // --------------------------------------------------------------------------

  // Engine pace of one port in cycles per pair, fitted to the first switch at
  // the pins of each of its first pairs
  function automatic real port_pace(int port, longint origin, int pairs);
    real seen;
    real sum_a;
    real sum_t;
    real sum_at;
    real sum_aa;
    sum_a = 0.0;
    sum_t = 0.0;
    sum_at = 0.0;
    sum_aa = 0.0;
    for (int a = 0; a < pairs; a++) begin
      seen = real'(gain_switch_cycle[port][2 * a]);
      if (gain_switch_cycle[port][2 * a + 1] < gain_switch_cycle[port][2 * a]) begin
        seen = real'(gain_switch_cycle[port][2 * a + 1]);
      end
      seen = seen - real'(origin);
      sum_a += real'(a);
      sum_t += seen;
      sum_at += real'(a) * seen;
      sum_aa += real'(a) * real'(a);
    end
    return (real'(pairs) * sum_at - sum_a * sum_t) / (real'(pairs) * sum_aa - sum_a * sum_a);
  endfunction

  task automatic run_agc_host();
    localparam int  READ_SPAN   = 2048;
    localparam int  LEAD_STEPS  = 12;
    // A write that is not held reaches the partition bus 10 to 17 core cycles
    // after it starts, through the AXI channels, the request synchronizer and
    // the register block
    localparam real WRITE_REACH = 14.0;
    logic [31:0] data;
    int          ok;
    int          sub;
    int          pair;
    int          port;
    int          switched;
    longint      window_cycle;
    longint      latency_max;
    longint      latency_min;
    longint      issue_cycle;
    real         seen;
    real         pace [4];
    real         start [4];
    real         lead;
    int          host_writes;
    int          host_subs [96];
    int          host_reads;
    int          bad_reads;
    int          unseen;
    real         loaded_pace;
    real         free_pace;
    real         read_allowance;
    longint      release_cycle;
    longint      restart;

    case_name = "uniform";
    for (int p = 0; p < 4; p++) begin
      port_ppm[p] = 200.0;
    end
    set_skew();
    run_cycles = 52000;
    load_case();
    start_up();
    wait_init_done();
    reg_write(16'h0004, 32'hF1);
    agc_on = 1'b1;
    wait_all_running(3000, "agc_host_start");

    // Pass 1: every sub-channel must switch gain in window 1
    wait_window(1);
    window_cycle = out_window_cycle[1];

    // Host gain reads of port 0 during the first READ_SPAN cycles of pass 1.
    // A read that has gone out no longer claims the bus, so it holds back the
    // engine of port 0 by two cycles at most, its claim and its bus cycle.
    host_reads = 0;
    bad_reads = 0;
    while (cyc < window_cycle + READ_SPAN) begin
      sub = host_reads % 256;
      reg_read(16'h4000 + 16'(4 * sub), data);
      if (data !== 32'(table_gain(0, 0, sub)) && data !== 32'(table_gain(1, 0, sub))) bad_reads++;
      host_reads++;
    end
    check(bad_reads == 0, "s3_host_read_during_pass");

    // Pairs 0 to 63 of every port are at the pins by now
    unseen = 0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 128; s++) begin
        if (gain_switch_cycle[p][s] == NO_DEADLINE) unseen++;
      end
    end
    loaded_pace = port_pace(0, window_cycle, 64);
    free_pace = (port_pace(1, window_cycle, 64) + port_pace(2, window_cycle, 64) +
                 port_pace(3, window_cycle, 64)) / 3.0;
    read_allowance = 2.0 * real'(host_reads) * free_pace / real'(READ_SPAN);
    $display("NOTE %0d host reads of port 0: engine pace %0.2f cycles per pair on port 0, %0.2f on the others",
             host_reads, loaded_pace, free_pace);
    check(unseen == 0 && loaded_pace - free_pace <= read_allowance, "s3_host_read_keeps_engine_pace");
    histogram_check("dr9_one_bin_pass1");
    switched = 0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 256; s++) begin
        if (gain_switch_cycle[p][s] >= window_cycle && gain_list[p][s][gain_pos[p][s]] == 1) begin
          switched++;
        end
      end
    end
    $display("NOTE %0d of 1024 sub-channels switched to the gain of pass 1", switched);
    check(switched == 1024, "dr5_1024_updates_in_pass1");

    // Engine timing of each port from the earliest switch of each pair at the
    // pins. A pair shows its new gain up to one frame after the engine writes
    // it, so the pair nearest to the fitted line marks the write time.
    for (int p = 0; p < 4; p++) begin
      pace[p] = port_pace(p, window_cycle, 128);
      start[p] = 1.0e9;
      for (int a = 0; a < 128; a++) begin
        seen = real'(gain_switch_cycle[p][2 * a]);
        if (gain_switch_cycle[p][2 * a + 1] < gain_switch_cycle[p][2 * a]) begin
          seen = real'(gain_switch_cycle[p][2 * a + 1]);
        end
        seen = seen - real'(window_cycle) - pace[p] * real'(a);
        if (seen < start[p]) start[p] = seen;
      end
      start[p] = start[p] - 8.0;
      $display("NOTE port %0d engine pace %0.2f cycles per pair, first write %0.0f cycles after the window at the pins",
               p, pace[p], start[p]);
    end

    // Pass 2: host gain writes into the engine's read-update-write of the
    // pair they address, where only the lock keeps the host value. Each write
    // reaches the bus ahead of the engine's write of its pair by a lead that
    // steps through the pair period on every port. Writes start at a set
    // cycle, not back to back, since a write held to the end of one update
    // would fix the arrival phase of the next.
    wait_window(2);
    window_cycle = out_window_cycle[2];
    latency_max = 0;
    latency_min = 1000000;
    host_writes = 0;
    while (host_writes < 96) begin
      port = host_writes % 4;
      lead = pace[port] * real'((5 * (host_writes / 4)) % LEAD_STEPS) / real'(LEAD_STEPS) + WRITE_REACH;
      pair = int'($ceil((real'(cyc - window_cycle) - start[port] + lead) / pace[port]));
      if (pair < 0) begin
        pair = 0;
      end
      if (pair > 127) begin
        break;
      end
      issue_cycle = window_cycle + longint'(start[port] + pace[port] * real'(pair) - lead);
      while (cyc < issue_cycle) @(posedge bench_clk);

      sub = 2 * pair + (host_writes / 4) % 2;
      if (gain_pinned[port][sub]) begin
        sub = sub ^ 1;
      end
      if (gain_pinned[port][sub]) begin
        @(posedge bench_clk);
        continue;
      end
      host_subs[host_writes] = 256 * port + sub;
      host_writes++;
      gain_pinned[port][sub] = 1'b1;
      gain_push(port, sub, TABLE_PLAN, NO_DEADLINE, -1);
      reg_write(16'h4000 + 16'(4 * (256 * port + sub)), 32'(table_gain(TABLE_PLAN, port, sub)));
      gain_deadline[port][sub] = cyc + 16;
      if (axi_last_write_cycles > latency_max) latency_max = axi_last_write_cycles;
      if (axi_last_write_cycles < latency_min) latency_min = axi_last_write_cycles;
    end
    $display("NOTE %0d host gain writes during pass 2", host_writes);
    $display("FIGURE s3_host_write_cycles_min %0d", latency_min);
    $display("FIGURE s3_host_write_cycles_max %0d", latency_max);
    histogram_check("dr9_one_bin_pass2");
    ok = 0;
    for (int n = 0; n < host_writes; n++) begin
      reg_read(16'h4000 + 16'(4 * host_subs[n]), data);
      if (data === 32'(table_gain(TABLE_PLAN, host_subs[n] / 256, host_subs[n] % 256))) ok++;
    end
    $display("NOTE %0d of %0d host gain writes read back", ok, host_writes);
    check(host_writes > 0 && ok == host_writes, "s3_host_gain_write_wins");
    reg_read(16'h4000 + 16'(4 * (256 * 2 + 77)), data);
    $display("NOTE port 2 sub-channel 77 gain %0d after %0d passes", data, port_passes[2]);
    check(port_passes[2] >= 2 && gain_read_ok(2, 77, data), "dr5_gain_read_matches_pass_count");
    check(mismatches == 0, "dr5_every_gain_update_seen");
    check(misaligned == 0, "agc_host_beams_aligned");
    check_backlog("agc_host_no_lost_sample");

    // A short core reset while the write pointers stand in the upper half of
    // their states, where a write side that kept its pointer would block its
    // lane. Every port must be back at the pins within the 830 cycles of the
    // restart time. Lane 0 stands for every lane, since all run at one rate,
    // and 28 of 48 leaves room on either side for the words written around
    // the release and during the reset.
    while ((lane_index[0] - lane_release_index[0]) % EB_STATES != 28) @(posedge bench_clk);
    @(posedge bench_clk);
    #1;
    core_rst_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end

    // Held 8 cycles, because the partition's read_latency assertion looks 5
    // cycles back and fails when a shorter reset cuts a read in flight
    wait_cycles(8);
    #1;
    core_rst_n = 1'b1;
    release_cycle = cyc;
    monitor_reset();
    agc_on = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b0;
    end
    wait_all_running(3000, "short_core_reset_every_port_restarts");
    restart = 0;
    for (int p = 0; p < 4; p++) begin
      if (port_first_join_cycle[p] - release_cycle > restart) restart = port_first_join_cycle[p] - release_cycle;
    end
    $display("NOTE every port at the pins %0d cycles after the short core reset", restart);
    check(restart <= 830, "short_core_reset_restart_time");
    wait_cycles(300);
    check(mismatches == 0 && misaligned == 0, "short_core_reset_output_equals_model");

    restart_in_pass();
  endtask

  // --------------------------------------------------------------------------
  // Restart of every port inside an engine pass
  // --------------------------------------------------------------------------

  // Every sample is I = 300, Q = 200, so every window sum gives P = 183, and
  // with AGC_TARGET 183 a pass leaves every gain at 4096, also the pass that
  // a restart of the lockstep cuts. The pass of window 1 is the only one
  // counted into the bank made readable after it.
  function automatic bit no_port_running();
    return port_state[0] == PORT_IDLE && port_state[1] == PORT_IDLE && port_state[2] == PORT_IDLE &&
           port_state[3] == PORT_IDLE;
  endfunction

  task automatic restart_in_pass();
    logic [31:0] data;
    logic [31:0] command;
    longint      restart_cycle;
    int          ok;
    int          pair [5] = '{0, 32, 64, 96, 127};

    @(posedge bench_clk);
    #1;
    core_assert("restart_in_pass");
    case_name = "flat";
    load_case();
    core_release("restart_in_pass", 8, -1);
    agc_on = 1'b1;
    reg_write(16'h0014, 32'd183);
    reg_write(16'h0018, 32'd5000);
    wait_init_done();
    wait_all_running(3000, "restart_in_pass_ports_join");

    // Every lane reset for 4 cycles, 300 cycles into the pass
    wait_window(1);
    wait_cycles(300);
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end
    @(posedge bench_clk);
    #1;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b0;
    end
    wait_cycles(4);
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b1;
    end
    restart_cycle = cyc;
    while (!no_port_running() && cyc < restart_cycle + 100) @(posedge bench_clk);
    check(no_port_running(), "restart_in_pass_every_port_leaves");
    wait_all_running(3000, "restart_in_pass_ports_rejoin");
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b0;
    end

    // Histogram of the cut pass, swapped once the pass has ended
    reg_write(16'h0008, 32'h2);
    command = 32'h2;
    for (int n = 0; n < 2000 && command[1]; n++) begin
      reg_read(16'h0008, command);
    end
    reg_read(16'h8000 + 16'(4 * 183), data);
    $display("NOTE restart_in_pass: bin 183 holds %0d counts of the cut pass", data);
    check(!command[1] && data === 32'd1024, "restart_in_pass_bin_183_counts_every_sub_channel");

    // Gains of pairs before and after the pass's position at the restart
    ok = 0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 5; n++) begin
        for (int h = 0; h < 2; h++) begin
          reg_read(16'h4000 + 16'(4 * (256 * p + 2 * pair[n] + h)), data);
          if (data === 32'd4096) begin
            ok++;
          end else begin
            $display("NOTE restart_in_pass: gain of port %0d sub-channel %0d reads %0d after the cut pass", p,
                     2 * pair[n] + h, data);
          end
        end
      end
    end
    check(ok == 40, "restart_in_pass_gains_stay_4096");
    wait_cycles(300);
    check(mismatches == 0 && misaligned == 0, "restart_in_pass_output_equals_model");
  endtask

  // --------------------------------------------------------------------------
  // test_mode: every domain on scan_clk through the clock multiplexers
  // --------------------------------------------------------------------------

  // Lane and core clocks are one clock in test mode, so a lane drains only
  // while the read side runs before its words arrive. The lanes are
  // therefore released after init_done.
  task automatic release_lanes_scan();
    @(posedge bench_clk);
    #5.0;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b1;
    end
  endtask

  // Resets pass straight through in test mode, so they are applied and
  // released here with scan_clk stopped
  task automatic run_test_mode();
    int     drops_before;
    int     joins_before;
    longint limit;

    run_cycles = 5000;
    load_case();

    // Resets rise first, so that their assertion is an edge at every register
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b1;
    end
    test_mode = 1'b1;
    #10.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    frame_sync = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    cyc = 0;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b0;
      lane_index[lane] = stream_base;
    end
    monitor_reset();
    scan_run = 1'b0;
    scan_go = 1'b1;
    #100;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #100;
    monitor_on = 1'b1;
    scan_run = 1'b1;

    wait_init_done();
    release_lanes_scan();
    wait_all_running(1500, "test_mode_ports_join");
    reg_expect(16'h0000, 32'h4E414743, "ID in test mode");
    reg_write(16'h0018, 32'd80);
    reg_expect(16'h0018, 32'd80, "AGC_STEP in test mode");
    reg_expect(16'h4000 + 16'(4 * 777), 32'd4096, "gain after init in test mode");
    wait_cycles(3 * 128);
    check(mismatches == 0 && misaligned == 0, "test_mode_output_equals_model");

    // Core reset with scan_clk stopped: the outputs clear without a clock
    // edge, and the block starts again once the clock returns
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b1;
    end
    @(posedge bench_clk);
    #25.0;
    scan_run = 1'b0;
    #60.0;
    core_rst_n = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1'b0;
    end
    #5.0;
    check_beams_clear("beam outputs after a core reset without clock");
    #100.0;
    core_rst_n = 1'b1;
    #100.0;
    monitor_reset();
    for (int p = 0; p < 4; p++) begin
      port_may_drop[p] = 1'b0;
    end
    scan_run = 1'b1;
    wait_init_done();
    release_lanes_scan();
    reg_expect(16'h0018, 32'd64, "AGC_STEP after core reset in test mode");
    wait_all_running(1500, "test_mode_rejoin_after_core_reset");
    wait_cycles(3 * 128);
    check(errors == 0 && mismatches == 0 && misaligned == 0, "test_mode_output_after_core_reset");
    check_backlog("test_mode_no_lost_sample");

    // Lane 0 alone in reset, sending junk with the marker set up to the last
    // scan_clk edge before its release. Its first real word comes 2 words
    // before a marker, and port 0 must rejoin on that marker with none of
    // the junk in its samples.
    drops_before = port_drops[0];
    joins_before = port_joins[0];
    port_may_drop[0] = 1'b1;
    @(posedge scan_clk);
    #15.0;
    rx_rst_n[0] = 1'b0;
    lane_junk[0] = 1'b1;
    wait_cycles(8);
    do begin
      @(posedge scan_clk);
      #5.0;
    end while ((lane_stream(0) + 1) % 128 != 126);
    lane_junk[0] = 1'b0;
    #10.0;
    rx_rst_n[0] = 1'b1;
    limit = cyc + 4 * 128;
    while (port_joins[0] == joins_before && cyc < limit) @(posedge bench_clk);
    check(port_drops[0] == drops_before + 1 && port_joins[0] == joins_before + 1, "test_mode_lane_reset_rejoins");
    port_may_drop[0] = 1'b0;
    wait_cycles(2 * 128);
    check(mismatches == 0 && misaligned == 0, "test_mode_lane_reset_junk_ignored");
  endtask

  // --------------------------------------------------------------------------
  // holdoff: overloads load the hold-off counts; a port enabled late
  // --------------------------------------------------------------------------

  task automatic run_holdoff();
    logic [31:0] data;
    int          ok;
    int          loaded;
    int          passes;
    longint      limit;
    int          held;
    int          held_ok;
    int          held_subs [8];

    held_ok = 0;
    case_name = "holdoff";
    port_ppm[0] = 50.0;
    port_ppm[1] = -50.0;
    set_skew();
    run_cycles = 46000;
    load_case();
    start_up();

    // Port 1 stays out until its start gains, some of which saturate, are in
    reg_write(16'h0004, 32'hD1);
    agc_on = 1'b1;
    wait_init_done();

    // Hold-off counts written to sub-channels of ports 0 and 2 whose gains
    // are below plan and would rise; their gains must stay while the counts
    // fall by one per window
    held = 0;
    for (int n = 0; n < 2 * 256 && held < 8; n++) begin
      int p;
      int s;
      p = 2 * (n % 2);
      s = (n / 2 * 29 + 3) % 256;
      if (table_gain(1, p, s) <= table_gain(0, p, s) || table_gain(PASSES - 1, p, s) <= table_gain(1, p, s)) begin
        continue;
      end
      held_subs[held] = 256 * p + s;
      held++;
      gain_pinned[p][s] = 1'b1;
      reg_write(16'h5000 + 16'(4 * (256 * p + s)), 32'(HOLD_START));
    end
    check(held == 8 && out_windows == 0 && port_passes[0] == 0 && port_passes[2] == 0, "holdoff_counts_written");
    for (int s = 0; s < 256; s++) begin
      reg_write(16'h4000 + 16'(4 * (256 + s)), 32'(table_gain(0, 1, s)));
    end
    check(port_joins[1] == 0 && port_state[0] == PORT_RUN && port_state[2] == PORT_RUN &&
          port_state[3] == PORT_RUN, "port_enable_keeps_port_out");
    reg_write(16'h0004, 32'hF1);
    limit = cyc + 128 * 9 * REJOIN_FRAMES;
    while (port_state[1] != PORT_RUN && cyc < limit) @(posedge bench_clk);
    check(port_state[1] == PORT_RUN, "port_enable_joins_at_frame_start");
    reg_read(16'h0010, data);
    check(data[9] === 1'b1, "holdoff_events_overload_port1");

    // Hold-off counts of port 1 after each of three passes over it
    ok = 0;
    loaded = 0;
    for (int n = 1; n <= 3; n++) begin
      limit = cyc + 12000;
      while (port_passes[1] < n && cyc < limit) @(posedge bench_clk);
      wait_cycles(3200);
      passes = port_passes[1];
      if (passes != n) begin
        fail($sformatf("port 1 had %0d passes where %0d were due", passes, n));
      end
      for (int s = 0; s < 256; s++) begin
        if (table_hold(0, 1, 1, s) != 0 || s % 16 == 0) begin
          reg_read(16'h5000 + 16'(4 * (256 + s)), data);
          if (data === 32'(table_hold(0, passes, 1, s)) || data === 32'(table_hold(1, passes, 1, s))) begin
            ok++;
          end else begin
            fail($sformatf("hold-off of port 1 sub-channel %0d reads %0d after %0d passes, expected %0d or %0d",
                           s, data, passes, table_hold(0, passes, 1, s), table_hold(1, passes, 1, s)));
          end
          if (n == 1 && table_hold(0, 1, 1, s) != 0) loaded++;
        end
      end
      for (int h = 0; h < held; h++) begin
        int p;
        int s;
        p = held_subs[h] / 256;
        s = held_subs[h] % 256;
        reg_read(16'h5000 + 16'(4 * held_subs[h]), data);
        if (data === 32'(HOLD_START - port_passes[p])) begin
          held_ok++;
        end else begin
          fail($sformatf("written hold-off of port %0d sub-channel %0d reads %0d after %0d passes, expected %0d", p,
                         s, data, port_passes[p], HOLD_START - port_passes[p]));
        end
        reg_read(16'h4000 + 16'(4 * held_subs[h]), data);
        if (data === 32'(table_gain(0, p, s))) begin
          held_ok++;
        end else begin
          fail($sformatf("gain of port %0d sub-channel %0d rose to %0d under a hold-off count, expected %0d", p, s,
                         data, table_gain(0, p, s)));
        end
      end
    end
    check(held_ok == 2 * 3 * held && port_passes[0] >= 3, "holdoff_written_count_holds_gain");
    $display("NOTE %0d hold-off counts read, %0d sub-channels loaded by an overload", ok, loaded);
    check(loaded > 0 && errors == 0, "holdoff_counts_follow_overloads");
    check(mismatches == 0, "holdoff_output_equals_model");
    check(misaligned == 0, "holdoff_beams_aligned");
    check_backlog("holdoff_no_lost_sample");
  endtask

endmodule
