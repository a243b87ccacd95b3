// ============================================================================
// beam_switch.sv : per-slot source port select for four beams
// ============================================================================

module beam_switch
  import niwot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          lock_read,
  input  logic [6:0]                    lock_slot,
  input  logic                          frame_sync,

  input  logic [PORTS-1:0][PAIR_W-1:0]  smp_data,
  input  logic [PORTS-1:0]              smp_valid,

  output logic [PORTS-1:0][PAIR_W-1:0]  beam_data,
  output logic [PORTS-1:0]              beam_valid,
  output logic [PORTS-1:0]              beam_frame,

  input  logic                          map_swap_req,
  output logic                          map_swap_done,
  output logic                          map_page,

  input  logic                          map_req,
  input  logic                          map_we,
  input  logic [6:0]                    map_addr,
  input  logic [15:0]                   map_wdata,
  output logic                          map_done,
  output logic [15:0]                   map_rdata
);

  localparam int HALF_W = PAIR_W / 2;

  // Stage k of the delay line holds the read registered at edge E(k-2).
  // The samples of E4 are registered once more on their way in (E5), since
  // the partitions stand up to 2.5 mm from the switch; the map is read at E4
  // from stage 5, taken at the pins at E5, and the select registers at E6.
  localparam int ADDR_STAGE   = 5;
  localparam int SELECT_STAGE = 7;

  // --------------------------------------------------------------------------
  // Page swap
  // --------------------------------------------------------------------------

  logic frame_sync_q;
  logic swap_armed;
  logic swap_now;
  logic identity;

  // The page changes with the lockstep read of slot 0, so every slot of a frame uses one page
  assign swap_now = swap_armed & lock_read & (lock_slot == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync_q  <= 1'b0;
      swap_armed    <= 1'b0;
      map_page      <= 1'b0;
      map_swap_done <= 1'b0;
      identity      <= 1'b1;
    end else begin
      frame_sync_q  <= frame_sync;
      map_swap_done <= swap_now;
      if (swap_now) begin
        swap_armed <= 1'b0;
        map_page   <= ~map_page;
        identity   <= 1'b0;
      end else if (map_swap_req && !map_swap_done && frame_sync_q) begin
        swap_armed <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read delay line
  // --------------------------------------------------------------------------

  logic [SELECT_STAGE:1]  line_read;
  logic [SELECT_STAGE:1]  line_page;
  logic [SELECT_STAGE:1]  line_identity;
  logic [6:0]             line_slot [1:SELECT_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read     <= '0;
      line_page     <= '0;
      line_identity <= '1;
    end else begin
      line_read     <= {line_read[SELECT_STAGE-1:1], lock_read};
      line_page     <= {line_page[SELECT_STAGE-1:1], map_page ^ swap_now};
      line_identity <= {line_identity[SELECT_STAGE-1:1], identity & ~swap_now};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot[1] <= '0;
    end else begin
      line_slot[1] <= lock_slot;
    end
  end

  for (genvar k = 2; k <= SELECT_STAGE; k++) begin : g_line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_slot[k] <= '0;
      end else begin
        line_slot[k] <= line_slot[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map memory
  // --------------------------------------------------------------------------

  logic        beam_read;
  logic        old_page_pending;
  logic        access_free;
  logic        access_busy;
  logic        access_go;
  logic        access_we;
  logic [6:0]  access_addr;
  logic [15:0] access_wdata;
  logic        access_wait;
  logic        access_take;

  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [15:0] ram_rdata;
  logic [15:0] map_q;

  assign beam_read = line_read[ADDR_STAGE] & ~line_identity[ADDR_STAGE];

  // Reads of the old page may still be on their way to the macro after a swap
  assign old_page_pending = |(line_read[ADDR_STAGE:1] & ~line_identity[ADDR_STAGE:1] & (line_page[ADDR_STAGE:1] ^ {ADDR_STAGE{map_page}}));

  assign access_free = ~beam_read & ~old_page_pending & ~swap_now;
  assign access_go   = access_busy & ~access_wait & ~access_take & access_free;

  // access_wait: macro access done, output at the pins next edge
  // access_take: map_rdata and map_done registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy  <= 1'b0;
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
      access_wait  <= 1'b0;
      access_take  <= 1'b0;
      map_done     <= 1'b0;
      map_rdata    <= '0;
    end else begin
      access_wait <= access_go;
      access_take <= access_wait;
      map_done    <= access_take;
      if (map_req && !access_busy && !map_done) begin
        access_busy  <= 1'b1;
        access_we    <= map_we;
        access_addr  <= map_addr;
        access_wdata <= map_wdata;
      end else if (access_take) begin
        access_busy <= 1'b0;
      end
      if (access_take && !access_we) begin
        map_rdata <= map_q;
      end
    end
  end

  // Beam reads first, register accesses in the other cycles
  assign ram_en   = beam_read | access_go;
  assign ram_we   = ~beam_read & access_we;
  assign ram_addr = beam_read ? {line_page[ADDR_STAGE], line_slot[ADDR_STAGE]} : {~map_page, access_addr};

  sram_1p_256x16 u_map (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (access_wdata),
    .rdata (ram_rdata)
  );

  // Taken at the macro pins, because clock-to-output is 5.3 ns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_q <= '0;
    end else begin
      map_q <= ram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // E6: beam select
  // --------------------------------------------------------------------------

  // smp_valid is not used, because a port out of lockstep already sends zero samples
  logic unused_smp_valid;

  assign unused_smp_valid = ^smp_valid;

  logic [PAIR_W-1:0] sample [PORTS];

  // Repeater registers between the partitions and the select
  for (genvar p = 0; p < PORTS; p++) begin : g_sample
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample[p] <= '0;
      end else begin
        sample[p] <= smp_data[p];
      end
    end
  end

  for (genvar b = 0; b < PORTS; b++) begin : g_beam
    logic [1:0] source_even;
    logic [1:0] source_odd;

    assign source_even = line_identity[SELECT_STAGE] ? 2'(b) : map_q[2*b+1:2*b];
    assign source_odd  = line_identity[SELECT_STAGE] ? 2'(b) : map_q[8+2*b+1:8+2*b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beam_data[b]  <= '0;
        beam_valid[b] <= 1'b0;
        beam_frame[b] <= 1'b0;
      end else begin
        beam_data[b]  <= {sample[source_odd][PAIR_W-1:HALF_W], sample[source_even][HALF_W-1:0]};
        beam_valid[b] <= line_read[SELECT_STAGE];
        beam_frame[b] <= line_read[SELECT_STAGE] & (line_slot[SELECT_STAGE] == '0);
      end
    end
  end

endmodule
