// ============================================================================
// scan_tb.sv : shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS     = 8;
  localparam int SPARE      = 256;
  localparam int MAX_CYCLES = 4096;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Device with test_mode and scan_en high, resets released, other inputs low
  `include "scan_dut.svh"

  // --------------------------------------------------------------------------
  // Stimulus and capture
  // --------------------------------------------------------------------------

  int                    length [CHAINS];
  logic [MAX_CYCLES-1:0] sent   [CHAINS];
  logic [MAX_CYCLES-1:0] seen   [CHAINS];
  logic [31:0]           state  [CHAINS];
  int                    cycles;
  int                    passed;
  int                    failed;

  // Xorshift stream of its own for each chain
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Smallest lag at which the output repeats the input to the end
  function automatic int measured_lag(int chain);
    bit match;
    for (int lag = 0; lag <= cycles - SPARE; lag++) begin
      match = 1'b1;
      for (int cycle = lag; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - lag]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int lag;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no expected length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
    end
    cycles = longest + SPARE;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than %0d cycles", MAX_CYCLES - SPARE);
    end

    // The input changes on the falling edge and the output is read just
    // before the rising edge, after the chain-end latch has opened
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain][cycle] = state[chain][0];
      end
      #18;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #2;
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag = measured_lag(chain);
      if (lag == length[chain]) begin
        passed++;
        $display("PASS chain %0d: %0d cycles", chain, lag);
      end else if (lag < 0) begin
        failed++;
        $display("FAIL chain %0d: expected %0d cycles, the input never comes out", chain, length[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: expected %0d cycles, measured %0d", chain, length[chain], lag);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
