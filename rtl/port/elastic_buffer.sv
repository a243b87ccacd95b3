// ============================================================================
// elastic_buffer.sv : lane FIFO from rx_clk into core_clk
// ============================================================================

module elastic_buffer #(
  parameter int DEPTH = 24
) (
  // Write side, rx_clk
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic [12:0]                wr_word,
  input  logic                       scan_en,

  // Read side, core_clk
  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_clear,
  input  logic                       rd_pop,
  output logic [12:0]                rd_word,
  output logic [$clog2(DEPTH+1)-1:0] rd_fill,
  output logic                       rd_overflow
);

  localparam int STATES  = 2 * DEPTH;
  localparam int COUNT_W = $clog2(STATES);
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int FILL_W  = $clog2(DEPTH + 1);

  // Pointers count 0 to 2*DEPTH-1 and travel as the reflected Gray codes
  // OFFSET to OFFSET+2*DEPTH-1. That window is centred in the full code, so
  // its last and first codes differ in the top bit only.
  localparam int OFFSET  = ((2 ** COUNT_W) - STATES) / 2;

  // --------------------------------------------------------------------------
  // Pointer arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [COUNT_W-1:0] step(input logic [COUNT_W-1:0] count);
    logic [COUNT_W-1:0] next;
    if (count == COUNT_W'(STATES - 1)) begin
      next = '0;
    end else begin
      next = count + 1'b1;
    end
    return next;
  endfunction

  function automatic logic [COUNT_W-1:0] to_gray(input logic [COUNT_W-1:0] count);
    logic [COUNT_W-1:0] code;
    code = count + COUNT_W'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [COUNT_W-1:0] from_gray(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] code;
    code[COUNT_W-1] = gray[COUNT_W-1];
    for (int i = COUNT_W - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - COUNT_W'(OFFSET);
  endfunction

  function automatic logic [COUNT_W-1:0] distance(input logic [COUNT_W-1:0] ahead,
                                                  input logic [COUNT_W-1:0] behind);
    logic [COUNT_W-1:0] gap;
    if (ahead >= behind) begin
      gap = ahead - behind;
    end else begin
      gap = ahead + COUNT_W'(STATES) - behind;
    end
    return gap;
  endfunction

  function automatic logic [INDEX_W-1:0] to_index(input logic [COUNT_W-1:0] count);
    logic [INDEX_W-1:0] index;
    if (count >= COUNT_W'(DEPTH)) begin
      index = INDEX_W'(count - COUNT_W'(DEPTH));
    end else begin
      index = INDEX_W'(count);
    end
    return index;
  endfunction

  localparam logic [COUNT_W-1:0] GRAY_START = to_gray('0);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [COUNT_W-1:0] wr_count;
  logic [COUNT_W-1:0] wr_gray;
  logic [COUNT_W-1:0] rd_gray;
  logic [COUNT_W-1:0] rd_gray_sync;
  logic [COUNT_W-1:0] wr_used;
  logic               wr_full;
  logic               wr_enable;
  logic               wr_drop;
  logic [INDEX_W-1:0] wr_index;

  for (genvar b = 0; b < COUNT_W; b++) begin : g_rd_gray_sync
    sync_cell #(
      .RESET_VALUE (GRAY_START[b])
    ) u_rd_gray_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_sync[b])
    );
  end

  // A used count beyond DEPTH only appears while the read side clears
  assign wr_used   = distance(wr_count, from_gray(rd_gray_sync));
  assign wr_full   = wr_used >= COUNT_W'(DEPTH);
  assign wr_enable = !wr_full;
  assign wr_index  = to_index(wr_count);

  // Every refused word flips wr_drop, and the read side reports the change
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_count <= '0;
      wr_gray  <= GRAY_START;
      wr_drop  <= 1'b0;
    end else if (wr_enable) begin
      wr_count <= step(wr_count);
      wr_gray  <= to_gray(step(wr_count));
    end else begin
      wr_drop  <= !wr_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [12:0] entry [DEPTH];

  // The write side in reset writes no entry. The read side still pops for
  // two core cycles before its clear lands, and must find the lane's own words.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic        entry_clk;
    logic [12:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (wr_rst_n && wr_enable && (wr_index == INDEX_W'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= wr_word;
    end

    assign entry[i] = entry_word;

  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [COUNT_W-1:0] rd_count;
  logic [COUNT_W-1:0] wr_gray_sync;
  logic [COUNT_W-1:0] rd_used;
  logic               rd_advance;
  logic               drop_sync;
  logic               drop_seen;

  for (genvar b = 0; b < COUNT_W; b++) begin : g_wr_gray_sync
    sync_cell #(
      .RESET_VALUE (GRAY_START[b])
    ) u_wr_gray_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_sync[b])
    );
  end

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_drop_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_drop),
    .q     (drop_sync)
  );

  // An impossible fill is reported as empty so that nothing is popped
  // until the lane clear lands. It is seen only after a write-side reset.
  assign rd_used    = distance(from_gray(wr_gray_sync), rd_count);
  assign rd_fill    = (rd_used > COUNT_W'(DEPTH)) ? '0 : FILL_W'(rd_used);
  assign rd_word    = entry[to_index(rd_count)];
  assign rd_advance = rd_pop && (rd_fill != '0);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
      rd_gray  <= GRAY_START;
    end else if (rd_clear) begin
      rd_count <= '0;
      rd_gray  <= GRAY_START;
    end else if (rd_advance) begin
      rd_count <= step(rd_count);
      rd_gray  <= to_gray(step(rd_count));
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_sync;
    end
  end

  // A write-side reset also flips the drop bit, inside the lane clear
  assign rd_overflow = (drop_sync != drop_seen) && !rd_clear;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Pop of an empty lane
  a_pop_not_empty : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    (rd_pop && !rd_clear) |-> (rd_fill != '0)
  );

  // Refused write always reported
  a_drop_reported : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    wr_full |=> (wr_drop != $past(wr_drop))
  );

endmodule
