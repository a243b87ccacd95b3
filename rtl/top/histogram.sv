// ============================================================================
// histogram.sv : log-power histogram, two banks with first-touch flags
// ============================================================================

module histogram
  import niwot_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              hist_valid,
  input  logic [LOGP_W-1:0] hist_bin,
  input  logic              eng_busy,

  input  logic              swap_req,
  output logic              swap_done,
  output logic              bank,

  input  logic              rd_req,
  input  logic [7:0]        rd_addr,
  output logic              rd_done,
  output logic [31:0]       rd_data
);

  localparam int BINS = 256;

  // --------------------------------------------------------------------------
  // Update pipeline
  // --------------------------------------------------------------------------

  // s1: input register, read of the active bank issued
  // s2: macro read edge, first-touch flag sampled
  // s3: count taken at the macro pins, both halves incremented
  // s4: carry of the low half selects the high half, count written on port B
  logic              s1_valid;
  logic [7:0]        s1_bin;
  logic              s2_valid;
  logic [7:0]        s2_bin;
  logic              s2_touched;
  logic              s3_valid;
  logic [7:0]        s3_bin;
  logic              s3_touched;
  logic              s3_forward_1;
  logic              s3_forward_2;
  logic              s3_forward_3;
  logic              s4_valid;
  logic [7:0]        s4_bin;
  logic [15:0]       s4_low;
  logic              s4_carry;
  logic [15:0]       s4_high;
  logic [15:0]       s4_high_next;
  logic [31:0]       s4_count;

  // Counts written at the last two edges
  logic              w1_valid;
  logic [7:0]        w1_bin;
  logic [31:0]       w1_count;
  logic [31:0]       w2_count;

  logic [BINS-1:0]      touched_0;
  logic [BINS-1:0]      touched_1;
  logic [31:0]          bank_q [2];
  logic [31:0]          count_old;
  logic [16:0]          low_new;
  logic [15:0]          high_new;
  logic                 s1_read;
  logic                 s1_touched;

  // Skip the read when s4 writes the same bin at this edge, so the ports never
  // meet on one address; the count then comes from w2 two edges later.
  assign s1_read    = s1_valid & ~(s4_valid & (s4_bin == s1_bin));
  assign s1_touched = bank ? touched_1[s1_bin] : touched_0[s1_bin];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_bin       <= '0;
      s2_valid     <= 1'b0;
      s2_bin       <= '0;
      s2_touched   <= 1'b0;
      s3_valid     <= 1'b0;
      s3_bin       <= '0;
      s3_touched   <= 1'b0;
      s3_forward_1 <= 1'b0;
      s3_forward_2 <= 1'b0;
      s3_forward_3 <= 1'b0;
    end else begin
      s1_valid     <= hist_valid;
      s1_bin       <= hist_bin;
      s2_valid     <= s1_valid;
      s2_bin       <= s1_bin;
      s2_touched   <= s1_touched;
      s3_valid     <= s2_valid;
      s3_bin       <= s2_bin;
      s3_touched   <= s2_touched;
      s3_forward_1 <= s3_valid & (s3_bin == s2_bin);
      s3_forward_2 <= s4_valid & (s4_bin == s2_bin);
      s3_forward_3 <= w1_valid & (w1_bin == s2_bin);
    end
  end

  // Count select, newest pending write first. The bin compares are made one
  // stage early, so only the multiplexer stands in front of the increment.
  always_comb begin
    if (s3_forward_1) begin
      count_old = s4_count;
    end else if (s3_forward_2) begin
      count_old = w1_count;
    end else if (s3_forward_3) begin
      count_old = w2_count;
    end else if (s3_touched) begin
      count_old = bank_q[bank];
    end else begin
      count_old = '0;
    end
  end

  // The increment is split between s3 and s4 to keep a 32-bit carry chain out
  // of one cycle. Both halves are incremented at s3, and the low half's carry
  // selects the high half at s4, which makes a count forwarded from s4 whole.
  assign low_new  = {1'b0, count_old[15:0]} + 17'd1;
  assign high_new = count_old[31:16] + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid     <= 1'b0;
      s4_bin       <= '0;
      s4_low       <= '0;
      s4_carry     <= 1'b0;
      s4_high      <= '0;
      s4_high_next <= '0;
    end else begin
      s4_valid     <= s3_valid;
      s4_bin       <= s3_bin;
      s4_low       <= low_new[15:0];
      s4_carry     <= low_new[16];
      s4_high      <= count_old[31:16];
      s4_high_next <= high_new;
    end
  end

  assign s4_count = {s4_carry ? s4_high_next : s4_high, s4_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_bin   <= '0;
      w1_count <= '0;
      w2_count <= '0;
    end else begin
      w1_valid <= s4_valid;
      w1_bin   <= s4_bin;
      w1_count <= s4_count;
      w2_count <= w1_count;
    end
  end

  // --------------------------------------------------------------------------
  // Readable bank access
  // --------------------------------------------------------------------------

  logic       rd_busy;
  logic       rd_issue;
  logic       rd_wait;
  logic       rd_take;
  logic [7:0] rd_addr_q;
  logic       rd_touched;
  logic       rd_accept;
  logic       swap_now;

  // A swap at the same edge would change the readable bank under the read
  assign rd_accept = rd_req & ~rd_busy & ~rd_done & ~swap_now;

  // rd_issue: address registered, read in the next edge
  // rd_wait: macro output registered at the pins
  // rd_take: data gated by the flag into rd_data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy    <= 1'b0;
      rd_issue   <= 1'b0;
      rd_wait    <= 1'b0;
      rd_take    <= 1'b0;
      rd_addr_q  <= '0;
      rd_touched <= 1'b0;
      rd_done    <= 1'b0;
      rd_data    <= '0;
    end else begin
      rd_issue <= rd_accept;
      rd_wait  <= rd_issue;
      rd_take  <= rd_wait;
      rd_done  <= rd_take;
      if (rd_accept) begin
        rd_busy    <= 1'b1;
        rd_addr_q  <= rd_addr;
        rd_touched <= bank ? touched_0[rd_addr] : touched_1[rd_addr];
      end else if (rd_take) begin
        rd_busy <= 1'b0;
      end
      if (rd_take) begin
        rd_data <= rd_touched ? bank_q[~bank] : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank swap and first-touch flags
  // --------------------------------------------------------------------------

  // swap_req is a level, so the cycle of swap_done is skipped
  assign swap_now = swap_req & ~swap_done & ~eng_busy & ~hist_valid & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~rd_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank      <= 1'b0;
      swap_done <= 1'b0;
      touched_0 <= '0;
      touched_1 <= '0;
    end else begin
      swap_done <= swap_now;
      if (swap_now) begin
        bank <= ~bank;
        if (bank) begin
          touched_0 <= '0;
        end else begin
          touched_1 <= '0;
        end
      end else if (s3_valid && bank) begin
        touched_1[s3_bin] <= 1'b1;
      end else if (s3_valid) begin
        touched_0[s3_bin] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        active;
    logic        a_en;
    logic [7:0]  a_addr;
    logic [31:0] a_rdata;
    logic [31:0] b_rdata_unused;

    assign active = (bank == b[0]);
    assign a_en   = active ? s1_read : rd_issue;
    assign a_addr = active ? s1_bin : rd_addr_q;

    sram_2p_256x32 u_sram (
      .clk     (clk),
      .a_en    (a_en),
      .a_we    (1'b0),
      .a_addr  (a_addr),
      .a_wdata (32'd0),
      .a_rdata (a_rdata),
      .b_en    (active & s4_valid),
      .b_we    (1'b1),
      .b_addr  (s4_bin),
      .b_wdata (s4_count),
      .b_rdata (b_rdata_unused)
    );

    // Output taken at the macro pins, because clock-to-output leaves little of the cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q[b] <= '0;
      end else begin
        bank_q[b] <= a_rdata;
      end
    end
  end

endmodule
