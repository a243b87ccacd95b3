// ============================================================================
// agc_port_tb.sv : partition bench, gain writes against a restart
// ============================================================================

`timescale 1ns / 1ps

module agc_port_tb;

  import niwot_pkg::*;

  localparam real    CORE_PERIOD  = 7.142;
  localparam real    LANE_PERIOD  = 7.998;
  localparam real    DRIVE_DELAY  = 0.5;
  localparam real    DATA_DELAY   = 4.0;
  localparam longint STREAM_BASE  = 1000;
  localparam longint NEVER        = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam longint MAX_CYCLES   = 6000;
  localparam int     WAIT_CYCLES  = 600;
  localparam int     RUN_FRAMES   = 3;
  localparam int     DRAIN_CYCLES = 10;

  localparam int OLD_GAIN      = GAIN_UNITY;
  localparam int NEW_GAIN_EVEN = 8192;
  localparam int NEW_GAIN_ODD  = 12288;

  localparam longint FRAME_WORDS = longint'(SLOTS);

  localparam int LANE_SKEW [LANES] = '{0, 1, 0, 2};

  // --------------------------------------------------------------------------
  // Clocks, resets and pins
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        rx_clk [LANES];
  logic        rx_rst_n [LANES];
  logic [11:0] rx_data [LANES];
  logic        rx_marker [LANES];

  logic        eb_ready;
  logic        eb_join;
  logic        eb_wait;
  logic        eb_run;
  logic        eb_full;
  logic        eb_overflow;
  logic        eb_misalign;

  logic        lock_read;
  logic        lock_join;
  logic [6:0]  lock_slot;
  logic        lock_page;
  logic        lock_wfirst;

  logic [47:0] smp_data;
  logic        smp_valid;
  logic        smp_ovl;

  logic [47:0] beam_in_data;
  logic        beam_in_valid;
  logic        beam_in_frame;
  logic [47:0] beam_data;
  logic        beam_valid;
  logic        beam_frame;

  logic        mem_req;
  logic        mem_we;
  logic        mem_acc;
  logic [7:0]  mem_addr;
  logic [1:0]  mem_wmask;
  logic [31:0] mem_wdata;
  logic        mem_rvalid;
  logic [63:0] mem_rdata;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  agc_port dut (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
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
    .eb_ready      (eb_ready),
    .eb_join       (eb_join),
    .eb_wait       (eb_wait),
    .eb_run        (eb_run),
    .eb_full       (eb_full),
    .eb_overflow   (eb_overflow),
    .eb_misalign   (eb_misalign),
    .lock_read     (lock_read),
    .lock_join     (lock_join),
    .lock_slot     (lock_slot),
    .lock_page     (lock_page),
    .lock_wfirst   (lock_wfirst),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_ovl       (smp_ovl),
    .beam_in_data  (beam_in_data),
    .beam_in_valid (beam_in_valid),
    .beam_in_frame (beam_in_frame),
    .beam_data     (beam_data),
    .beam_valid    (beam_valid),
    .beam_frame    (beam_frame),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .mem_acc       (mem_acc),
    .mem_addr      (mem_addr),
    .mem_wmask     (mem_wmask),
    .mem_wdata     (mem_wdata),
    .mem_rvalid    (mem_rvalid),
    .mem_rdata     (mem_rdata)
  );

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  string  test;
  int     errors;
  int     checks_failed;
  string  first_error;
  longint cycle;

  task automatic fail(input string what);
    if (errors == 0) begin
      first_error = what;
    end
    errors++;
    if (errors <= 40) begin
      $display("ERROR t=%0t cycle=%0d %s", $time, cycle, what);
    end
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

  // The simulator stops at the first $error, so it follows the verdict line
  task automatic finish_run();
    if (errors == 0) begin
      $display("NOTE %0d core cycles", cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("NOTE %0d errors, %0d failed checks", errors, checks_failed);
      $display("BENCH FAIL %s", first_error);
      $error("%0d errors", errors);
      $finish;
    end
  endtask

  initial begin : watchdog
    #(real'(MAX_CYCLES) * CORE_PERIOD);
    fail($sformatf("watchdog: run %s still going after %0d core cycles", test, MAX_CYCLES));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lane n sends stream word m = index - skew, the marker on slot pair 0
  longint lane_index [LANES];

  function automatic int sample_value(int lane, longint m);
    int slot;
    int frame;
    int value;
    slot  = int'(m % FRAME_WORDS);
    frame = int'(m / FRAME_WORDS);
    value = 40 + (lane * 131 + slot * 29 + frame * 71) % 400;
    return (lane % 2 == 1) ? -value : value;
  endfunction

  function automatic logic [12:0] lane_word(int lane, longint m);
    return {(m % FRAME_WORDS) == 0, 12'(sample_value(lane, m))};
  endfunction

  function automatic longint lane_stream(int lane);
    return lane_index[lane] - longint'(LANE_SKEW[lane]);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin : drive
      logic [12:0] word;
      rx_clk[lane]     = 1'b0;
      rx_data[lane]    = '0;
      rx_marker[lane]  = 1'b0;
      lane_index[lane] = STREAM_BASE;
      #(0.4 + 1.9 * lane);
      forever begin
        rx_clk[lane] = 1'b1;

        // Data changes with the falling edge
        #(DATA_DELAY);
        rx_clk[lane] = 1'b0;
        lane_index[lane] = lane_index[lane] + 1;
        word = lane_word(lane, lane_stream(lane));
        rx_marker[lane] = word[12];
        rx_data[lane]   = word[11:0];
        #(LANE_PERIOD - DATA_DELAY);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference for gain word 0
  // --------------------------------------------------------------------------

  // A port B write reaches the memory three edges after it is driven, or at
  // the first later edge with no port A read of its word, as section 6 of
  // the Niwot-AGC interface gives for one gain word.
  int     port_a_slot [longint];
  bit     write_pending;
  longint write_edge;
  int     write_address;
  int     write_holds;
  longint landed_edge;
  int     gain_before_even;
  int     gain_before_odd;
  int     gain_after_even;
  int     gain_after_odd;

  function automatic bit gain_new_at(longint read_edge);
    return landed_edge < read_edge;
  endfunction

  function automatic logic [11:0] scaled(int value, int gain);
    longint product;
    product = (longint'(value) * longint'(gain) + 2048) >>> 12;
    if (product > 2047) begin
      product = 2047;
    end else if (product < -2048) begin
      product = -2048;
    end
    return 12'(product);
  endfunction

  function automatic logic [47:0] expected_pair(longint m, int gain_even, int gain_odd);
    return {scaled(sample_value(3, m), gain_odd), scaled(sample_value(2, m), gain_odd),
            scaled(sample_value(1, m), gain_even), scaled(sample_value(0, m), gain_even)};
  endfunction

  task automatic gain_edge();
    if (write_pending && cycle >= write_edge) begin
      if (port_a_slot.exists(cycle) && port_a_slot[cycle] == write_address) begin
        write_holds++;
      end else begin
        write_pending = 1'b0;
        if (write_address == 0) begin
          landed_edge = cycle;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Top: memory-access bus
  // --------------------------------------------------------------------------

  bit          bus_plan;
  bit          bus_plan_we;
  logic [7:0]  bus_plan_addr;
  logic [31:0] bus_plan_wdata;
  longint      last_write;
  longint      read_back_edge;
  logic [63:0] read_back_data;
  bit          read_back_done;

  task automatic plan_write(input int address, input int even, input int odd);
    bus_plan       = 1'b1;
    bus_plan_we    = 1'b1;
    bus_plan_addr  = 8'(address);
    bus_plan_wdata = {16'(odd), 16'(even)};
  endtask

  task automatic plan_read_back(input int address);
    bus_plan       = 1'b1;
    bus_plan_we    = 1'b0;
    bus_plan_addr  = 8'(address);
    bus_plan_wdata = '0;
  endtask

  task automatic drive_bus();
    mem_req   = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = '0;
    mem_wdata = '0;
    if (!bus_plan) begin
      return;
    end

    // Two idle cycles follow every write, so a write held for both reads of
    // a restart meets no request
    if (cycle - last_write <= 2) begin
      fail("bench bus: request within two cycles of a write");
    end
    mem_req   = 1'b1;
    mem_we    = bus_plan_we;
    mem_addr  = bus_plan_addr;
    mem_wdata = bus_plan_wdata;
    if (bus_plan_we) begin
      last_write       = cycle;
      write_pending    = 1'b1;
      write_edge       = cycle + 3;
      write_address    = int'(bus_plan_addr);
      write_holds      = 0;
      if (bus_plan_addr == 8'd0) begin
        gain_before_even = gain_new_at(NEVER) ? gain_after_even : gain_before_even;
        gain_before_odd  = gain_new_at(NEVER) ? gain_after_odd : gain_before_odd;
        gain_after_even  = int'(bus_plan_wdata[15:0]);
        gain_after_odd   = int'(bus_plan_wdata[31:16]);
        landed_edge      = NEVER;
      end
    end else begin
      read_back_edge = cycle + longint'(MEM_RD_LATENCY) + 1;
      read_back_done = 1'b0;
    end
    bus_plan = 1'b0;
  endtask

  task automatic bus_edge();
    if (mem_rvalid) begin
      if (cycle == read_back_edge) begin
        read_back_data = mem_rdata;
        read_back_done = 1'b1;
      end else begin
        fail("mem_rvalid without a read in flight");
      end
    end else if (cycle == read_back_edge) begin
      fail($sformatf("no mem_rvalid %0d cycles after the read", MEM_RD_LATENCY));
    end
  endtask

  // --------------------------------------------------------------------------
  // Top: lockstep read
  // --------------------------------------------------------------------------

  typedef enum int {READ_IDLE, READ_OTHER, READ_RUN} read_mode_t;

  read_mode_t read_mode;
  bit         read_plan;
  bit         read_plan_join;
  bit         read_plan_first;
  int         read_credit_ps;
  int         other_slot;
  bit         other_held;
  int         run_slot;
  longint     run_stream;
  longint     run_reads;
  longint     join_edge;
  bit         read_history [3];

  // Port outputs as the top registers them at the edge
  bit seen_ready;
  bit seen_join;
  bit seen_run;
  bit seen_misalign;
  bit seen_overflow;

  typedef struct {
    longint out_edge;
    bit     sample;
    bit     joining;
    longint stream;
  } expected_t;

  expected_t expected [$];

  task automatic plan_slot_zero(input bit joining);
    read_plan       = 1'b1;
    read_plan_join  = joining;
    read_plan_first = joining;
  endtask

  // A read driven after edge c reads port A at edge c+2 (E0) and leaves E4
  // at edge c+6, where the top samples it at edge c+7
  task automatic push_read(input int slot, input bit sample, input bit joining, input longint stream);
    expected_t entry;
    port_a_slot[cycle + 2] = slot;
    entry.out_edge = cycle + 7;
    entry.sample   = sample;
    entry.joining  = joining;
    entry.stream   = stream;
    expected.push_back(entry);
  endtask

  task automatic drive_lock();
    bit         read;
    bit         joining;
    bit         first;
    logic [6:0] slot;
    bit         stalled;

    read    = 1'b0;
    joining = 1'b0;
    first   = 1'b0;
    slot    = '0;
    stalled = !read_history[0] && !read_history[1] && !read_history[2];

    if (read_plan) begin
      // Read of slot 0 at a frame start, by the other port or a restart
      read    = 1'b1;
      joining = read_plan_join;
      first   = read_plan_first;
      if (joining) begin
        if (!seen_join) begin
          fail("join read without eb_join");
        end
        join_edge  = cycle;
        run_stream = (lane_stream(0) / FRAME_WORDS) * FRAME_WORDS;
        run_reads  = 0;
        push_read(0, 1'b1, 1'b1, run_stream);
        run_slot   = 1;
        run_stream = run_stream + 1;
      end else begin
        push_read(0, 1'b0, 1'b0, 0);
      end
      read_plan = 1'b0;
    end else begin
      case (read_mode)
        READ_OTHER: begin
          // The running port reads at the lane word rate and holds at its frame start
          read_credit_ps += int'(CORE_PERIOD * 1000.0);
          other_held = other_slot == 0;
          if (!other_held && read_credit_ps >= int'(LANE_PERIOD * 1000.0)) begin
            read_credit_ps -= int'(LANE_PERIOD * 1000.0);
            read = 1'b1;
            slot = 7'(other_slot);
            push_read(other_slot, 1'b0, 1'b0, 0);
            other_slot = (other_slot + 1) % SLOTS;
          end
        end
        READ_RUN: begin
          if (seen_ready || stalled) begin
            read  = 1'b1;
            slot  = 7'(run_slot);
            first = run_reads < FRAME_WORDS - 1;
            push_read(run_slot, 1'b1, 1'b0, run_stream);
            run_slot   = (run_slot + 1) % SLOTS;
            run_stream = run_stream + 1;
            run_reads++;
          end
        end
        default: begin
        end
      endcase
    end

    read_history[2] = read_history[1];
    read_history[1] = read_history[0];
    read_history[0] = read;

    lock_read   = read;
    lock_join   = joining;
    lock_slot   = slot;
    lock_wfirst = first;
  endtask

  // --------------------------------------------------------------------------
  // Sample monitor
  // --------------------------------------------------------------------------

  int     sample_errors;
  int     samples_checked;
  bit     join_seen;
  bit     join_matched;
  bit     join_new;
  int     later_new;
  int     later_other;
  bit     run_lost;

  task automatic sample_edge();
    expected_t   entry;
    logic [47:0] want;
    longint      read_edge;
    bit          use_new;
    int          gain_even;
    int          gain_odd;

    if (expected.size() != 0 && expected[0].out_edge < cycle) begin
      fail($sformatf("no sample for the read of edge %0d", expected[0].out_edge - 7));
      void'(expected.pop_front());
    end
    if (!smp_valid) begin
      return;
    end
    if (expected.size() == 0 || expected[0].out_edge != cycle) begin
      fail("smp_valid without a read");
      return;
    end
    entry = expected.pop_front();
    samples_checked++;

    if (!entry.sample) begin
      // Reads while the port waits carry zero samples
      if (smp_data !== 48'd0 || smp_ovl !== 1'b0) begin
        sample_errors++;
        fail($sformatf("sample of a waiting port not zero: %h", smp_data));
      end
      return;
    end

    read_edge = entry.out_edge - 5;
    gain_even = OLD_GAIN;
    gain_odd  = OLD_GAIN;
    use_new   = 1'b0;
    if (entry.stream % FRAME_WORDS == 0) begin
      use_new   = gain_new_at(read_edge);
      gain_even = use_new ? gain_after_even : gain_before_even;
      gain_odd  = use_new ? gain_after_odd : gain_before_odd;
    end
    want = expected_pair(entry.stream, gain_even, gain_odd);

    if (smp_data !== want || smp_ovl !== 1'b0) begin
      sample_errors++;
      fail($sformatf("stream word %0d slot %0d: smp_data %h, expected %h with gains %0d/%0d", entry.stream,
                     entry.stream % FRAME_WORDS, smp_data, want, gain_even, gain_odd));
    end
    if (entry.joining) begin
      join_seen    = 1'b1;
      join_matched = smp_data === want;
      join_new     = use_new;
      $display("NOTE join sample, stream word %0d: %h with gains %0d/%0d", entry.stream, smp_data, gain_even,
               gain_odd);
    end else if (entry.stream % FRAME_WORDS == 0) begin
      if (smp_data === want && use_new && gain_even == NEW_GAIN_EVEN && gain_odd == NEW_GAIN_ODD) begin
        later_new++;
      end else begin
        later_other++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle of the top
  // --------------------------------------------------------------------------

  task automatic sample_outputs();
    @(posedge core_clk);
    cycle++;
    seen_ready    = eb_ready;
    seen_join     = eb_join;
    seen_run      = eb_run;
    seen_misalign = eb_misalign;
    seen_overflow = eb_overflow;
    gain_edge();
    bus_edge();
    sample_edge();
    if (read_mode == READ_RUN && cycle >= join_edge + 3 && !seen_run) begin
      run_lost = 1'b1;
    end
    if (seen_misalign || seen_overflow) begin
      fail($sformatf("eb_misalign %b eb_overflow %b", seen_misalign, seen_overflow));
    end
  endtask

  task automatic drive_inputs();
    #(DRIVE_DELAY);
    drive_lock();
    drive_bus();
  endtask

  task automatic step();
    sample_outputs();
    drive_inputs();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      step();
    end
  endtask

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  task automatic lane_reset(input bit level);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = level;
    end
  endtask

  task automatic start_up();
    core_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    scan_clk      = 1'b0;
    beam_in_data  = '0;
    beam_in_valid = 1'b0;
    beam_in_frame = 1'b0;
    lock_read     = 1'b0;
    lock_join     = 1'b0;
    lock_slot     = '0;
    lock_page     = 1'b0;
    lock_wfirst   = 1'b0;
    mem_req       = 1'b0;
    mem_we        = 1'b0;
    mem_acc       = 1'b0;
    mem_addr      = '0;
    mem_wmask     = 2'b11;
    mem_wdata     = '0;
    lane_reset(1'b0);
    #100;
    lane_reset(1'b1);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
  endtask

  // The partition has no initialization of its own, so the top writes every gain
  task automatic write_gains();
    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_write(slot, OLD_GAIN, OLD_GAIN);
      wait_cycles(3);
    end
    wait_cycles(3);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // write_at and reads_at count edges from the one at which the other port
  // holds its frame start and eb_join is seen. The last read of slot 0 is
  // the restart that the port joins.
  task automatic run_case(input string name, input int write_at, input int reads_at, input int reads,
                          input int holds, input bit join_expect_new);
    int waited;

    $display("NOTE case %s", name);
    join_seen       = 1'b0;
    join_matched    = 1'b0;
    join_new        = 1'b0;
    later_new       = 0;
    later_other     = 0;
    run_lost        = 1'b0;
    sample_errors   = 0;
    samples_checked = 0;

    // Old gain on word 0
    plan_write(0, OLD_GAIN, OLD_GAIN);
    wait_cycles(3);
    plan_read_back(0);
    wait_cycles(MEM_RD_LATENCY + 3);
    check(read_back_done && read_back_data == {16'd0, 16'(OLD_GAIN), 16'd0, 16'(OLD_GAIN)},
          {name, ": gain word 0 reads back the old gain"});

    // Other port runs up to its frame start and holds there until eb_join
    read_credit_ps = 0;
    other_slot     = SLOTS - 8;
    other_held     = 1'b0;
    read_mode      = READ_OTHER;
    waited         = 0;
    sample_outputs();
    while (!(other_held && seen_join) && waited < WAIT_CYCLES) begin
      drive_inputs();
      sample_outputs();
      waited++;
    end
    if (waited >= WAIT_CYCLES) begin
      fail({name, ": port never joinable"});
      finish_run();
    end
    $display("NOTE case %s: eb_join at edge %0d", name, cycle);

    // Write of gain word 0, reads of slot 0 and the restart
    for (int k = 0; k <= reads_at + reads - 1; k++) begin
      if (k == write_at) begin
        plan_write(0, NEW_GAIN_EVEN, NEW_GAIN_ODD);
      end
      if (k >= reads_at) begin
        plan_slot_zero(k == reads_at + reads - 1);
      end
      if (k != 0) begin
        sample_outputs();
      end
      drive_inputs();
    end
    read_mode = READ_RUN;

    // Read back once the write has landed
    wait_cycles(20);
    check(!write_pending && write_holds == holds,
          $sformatf("%s: write held %0d cycles, expected %0d", name, write_holds, holds));
    plan_read_back(0);
    wait_cycles(MEM_RD_LATENCY + 3);
    check(read_back_done && read_back_data == {16'd0, 16'(NEW_GAIN_ODD), 16'd0, 16'(NEW_GAIN_EVEN)},
          $sformatf("%s: gain word 0 reads back the new gain (%h)", name, read_back_data));

    // A few frames of the running port, then drain and take it out
    while (run_reads < RUN_FRAMES * FRAME_WORDS) begin
      step();
    end
    read_mode = READ_IDLE;
    wait_cycles(DRAIN_CYCLES);
    check(!run_lost, {name, ": eb_run held through the frames"});
    check(join_seen && join_matched && join_new == join_expect_new,
          $sformatf("%s: join sample scaled by the %s gain", name, join_expect_new ? "new" : "old"));
    check(later_new >= RUN_FRAMES - 1 && later_other == 0,
          $sformatf("%s: slot 0 of %0d later frames scaled by the new gain", name, later_new));
    check(longint'(samples_checked) > RUN_FRAMES * FRAME_WORDS && sample_errors == 0,
          $sformatf("%s: %0d samples as expected, %0d wrong", name, samples_checked, sample_errors));

    // Lane reset takes the port out for the next case
    lane_reset(1'b0);
    wait_cycles(4);
    lane_reset(1'b1);
    waited = 0;
    while (seen_run && waited < WAIT_CYCLES) begin
      step();
      waited++;
    end
    if (seen_run) begin
      fail({name, ": port still running after its lane reset"});
    end
    wait_cycles(8);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    errors           = 0;
    checks_failed    = 0;
    cycle            = 0;
    bus_plan         = 1'b0;
    read_plan        = 1'b0;
    read_mode        = READ_IDLE;
    read_history     = '{1'b1, 1'b1, 1'b1};
    last_write       = -10;
    read_back_edge   = NEVER;
    read_back_done   = 1'b0;
    write_pending    = 1'b0;
    landed_edge      = NEVER;
    join_edge        = NEVER;
    gain_before_even = OLD_GAIN;
    gain_before_odd  = OLD_GAIN;
    gain_after_even  = OLD_GAIN;
    gain_after_odd   = OLD_GAIN;
    if (!$value$plusargs("case=%s", test)) begin
      test = "restart";
    end
    $display("NOTE run %s", test);

    start_up();
    write_gains();

    case (test)
      "restart": begin
        run_case("write_with_first_read", 0, 1, 2, 2, 1'b0);
        run_case("write_one_early", 0, 2, 2, 0, 1'b1);
        run_case("write_one_late", 1, 1, 2, 1, 1'b0);
      end
      // Demonstration input only, because the top never reads slot 0 three times in a row
      "three_reads": begin
        run_case("three_reads", 0, 1, 3, 3, 1'b0);
      end
      default: begin
        fail({"unknown case ", test});
      end
    endcase
    finish_run();
  end

endmodule
