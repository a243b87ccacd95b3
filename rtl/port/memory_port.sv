// ============================================================================
// memory_port.sv : memory-access bus end of the partition
// ============================================================================

module memory_port
  import niwot_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Memory-access bus
  input  logic             mem_req,
  input  logic             mem_we,
  input  logic             mem_acc,
  input  logic [7:0]       mem_addr,
  input  logic [1:0]       mem_wmask,
  input  logic [31:0]      mem_wdata,
  output logic             mem_rvalid,
  output logic [63:0]      mem_rdata,

  // Gain memory port A, read for the next sample
  input  logic             pre_read,
  input  logic [6:0]       pre_slot,

  // Accumulator port A, shared with the power estimators
  input  logic [1:0]       est_a_en,
  input  logic [1:0][7:0]  est_a_addr,
  output logic [1:0]       acc_a_en,
  output logic [1:0][7:0]  acc_a_addr,
  input  logic [1:0][31:0] acc_a_rdata,

  // Gain memory port B
  output logic [1:0]       gain_b_en,
  output logic [1:0]       gain_b_we,
  output logic [1:0][7:0]  gain_b_addr,
  output logic [1:0][15:0] gain_b_wdata,
  input  logic [1:0][15:0] gain_b_rdata
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        in_req;
  logic        in_we;
  logic        in_acc;
  logic [7:0]  in_addr;
  logic [1:0]  in_wmask;
  logic [31:0] in_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_req   <= 1'b0;
      in_we    <= 1'b0;
      in_acc   <= 1'b0;
      in_addr  <= '0;
      in_wmask <= '0;
      in_wdata <= '0;
    end else begin
      in_req   <= mem_req;
      in_we    <= mem_we;
      in_acc   <= mem_acc;
      in_addr  <= mem_addr;
      in_wmask <= mem_wmask;
      in_wdata <= mem_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Issue register, drives the memories
  // --------------------------------------------------------------------------

  // Gain requests are issued from here. An accumulator read comes one cycle
  // after its free slot and goes to port A straight from the input register,
  // so it still takes port A at E1 of that slot.
  logic        issue_req;
  logic        issue_we;
  logic [7:0]  issue_addr;
  logic [1:0]  issue_wmask;
  logic [31:0] issue_wdata;
  logic        hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_req   <= 1'b0;
      issue_we    <= 1'b0;
      issue_addr  <= '0;
      issue_wmask <= '0;
      issue_wdata <= '0;
    end else begin
      if (!hold) begin
        issue_req   <= in_req & ~in_acc;
        issue_we    <= in_we;
        issue_addr  <= in_addr;
        issue_wmask <= in_wmask;
        issue_wdata <= in_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gain memories, port B
  // --------------------------------------------------------------------------

  // Port A reads {0, pre_slot} at the coming edge, so a write to that address waits.
  // A restart can read slot 0 again at the next edge, so the wait is one or two
  // cycles, and the top sends nothing in the two cycles after a write.
  logic gain_write;
  logic gain_read;

  assign gain_write = issue_req & issue_we;
  assign gain_read  = issue_req & ~issue_we;
  assign hold       = gain_write & pre_read & (issue_addr == {1'b0, pre_slot});

  for (genvar k = 0; k < 2; k++) begin : g_gain
    assign gain_b_en[k]    = gain_read | (gain_write & issue_wmask[k] & ~hold);
    assign gain_b_we[k]    = issue_we;
    assign gain_b_addr[k]  = issue_addr;
    assign gain_b_wdata[k] = issue_wdata[16*k +: 16];
  end

  // --------------------------------------------------------------------------
  // Accumulators, port A
  // --------------------------------------------------------------------------

  logic acc_read;

  assign acc_read = in_req & in_acc & ~in_we;

  for (genvar k = 0; k < 2; k++) begin : g_acc
    assign acc_a_en[k]   = est_a_en[k] | acc_read;
    assign acc_a_addr[k] = acc_read ? in_addr : est_a_addr[k];
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Macro outputs settle about 5.3 ns after the read edge and are taken at the pins
  logic             memory_gain_read;
  logic             memory_acc_read;
  logic             pin_gain_read;
  logic             pin_acc_read;
  logic             late_acc_read;
  logic [1:0][15:0] pin_gain;
  logic [1:0][31:0] pin_acc;
  logic [1:0][31:0] late_acc;
  logic [63:0]      gain_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_gain_read <= 1'b0;
      memory_acc_read  <= 1'b0;
      pin_gain_read    <= 1'b0;
      pin_acc_read     <= 1'b0;
      late_acc_read    <= 1'b0;
      pin_gain         <= '0;
      pin_acc          <= '0;
      late_acc         <= '0;
    end else begin
      memory_gain_read <= gain_read;
      memory_acc_read  <= acc_read;
      pin_gain_read    <= memory_gain_read;
      pin_acc_read     <= memory_acc_read;
      late_acc_read    <= pin_acc_read;
      pin_gain         <= gain_b_rdata;
      pin_acc          <= acc_a_rdata;
      late_acc         <= pin_acc;
    end
  end

  assign gain_word = {16'd0, pin_gain[1], 16'd0, pin_gain[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rvalid <= 1'b0;
      mem_rdata  <= '0;
    end else begin
      mem_rvalid <= pin_gain_read | late_acc_read;
      mem_rdata  <= ({64{pin_gain_read}} & gain_word) | ({64{late_acc_read}} & late_acc);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */

  for (genvar k = 0; k < 2; k++) begin : g_check

    gain_port_collision : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(pre_read && gain_b_en[k] && gain_b_we[k] && gain_b_addr[k] == {1'b0, pre_slot})
    );

    acc_port_collision : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(acc_read && est_a_en[k])
    );

  end

  // A held write must not meet a following request
  held_write_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(hold && in_req)
  );

  // Two reads of one word in a row only as a restart of slot 0
  held_two_cycles_at_most : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(hold && $past(hold) && $past(hold, 2))
  );

  acc_write_never : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(mem_req && mem_acc && mem_we)
  );

  // Checked from the answer back to its request only, because a core reset
  // of any length drops the requests in flight
  read_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    mem_rvalid |-> $past(mem_req && !mem_we, MEM_RD_LATENCY)
  );

endmodule
