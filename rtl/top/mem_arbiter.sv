// ============================================================================
// mem_arbiter.sv : memory-access buses to the four partitions
// ============================================================================

module mem_arbiter
  import niwot_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lock_read,
  input  logic             window_start,
  output logic             init_done,

  // AGC engine
  input  logic [3:0]       eng_req,
  input  logic [3:0]       eng_we,
  input  logic [3:0]       eng_acc,
  input  logic [3:0][7:0]  eng_addr,
  input  logic [3:0][1:0]  eng_wmask,
  input  logic [3:0][31:0] eng_wdata,
  input  logic [3:0]       eng_lock,
  output logic [3:0]       eng_gnt,
  output logic [3:0]       eng_rvalid,
  output logic [3:0][63:0] eng_rdata,

  // Register block
  input  logic             csr_req,
  input  logic             csr_we,
  input  logic             csr_acc,
  input  logic [1:0]       csr_port,
  input  logic [7:0]       csr_addr,
  input  logic [1:0]       csr_wmask,
  input  logic [31:0]      csr_wdata,
  output logic             csr_done,
  output logic [63:0]      csr_rdata,

  // Partition buses
  output logic [3:0]       mem_req,
  output logic [3:0]       mem_we,
  output logic [3:0]       mem_acc,
  output logic [3:0][7:0]  mem_addr,
  output logic [3:0][1:0]  mem_wmask,
  output logic [3:0][31:0] mem_wdata,
  input  logic [3:0]       mem_rvalid,
  input  logic [3:0][63:0] mem_rdata
);

  localparam logic [31:0] INIT_GAIN_PAIR = {16'(GAIN_UNITY), 16'(GAIN_UNITY)};

  logic [3:0]                  guard_count;
  logic                        free_cycle;
  logic                        init_launch;
  logic                        init_gap;
  logic [7:0]                  init_addr;
  logic                        csr_busy;
  logic                        csr_open;
  logic [MEM_RD_LATENCY+1:0]   csr_read_line;
  logic                        csr_return;
  logic [3:0]                  port_rvalid;
  logic [3:0][63:0]            port_rdata;
  logic [3:0]                  bus_free;
  logic [3:0]                  write_last;
  logic [3:0]                  held_valid;
  logic [3:0]                  held_we;
  logic [3:0]                  held_acc;
  logic [3:0][7:0]             held_addr;
  logic [3:0][1:0]             held_wmask;
  logic [3:0][31:0]            held_wdata;
  logic [3:0]                  held_launch;
  logic [3:0]                  rmw_active;
  logic [3:0]                  csr_claim;
  logic [3:0]                  csr_pick;
  logic [3:0]                  csr_launch;

  // --------------------------------------------------------------------------
  // Accumulator free cycles
  // --------------------------------------------------------------------------

  // Sample writes of the finished page are still in flight for a few cycles
  // after window_start, so accumulator reads keep away from them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (window_start) begin
      guard_count <= 4'(ACC_GUARD);
    end else if (guard_count != '0) begin
      guard_count <= guard_count - 4'd1;
    end
  end

  // An accumulator read goes out in the cycle after the lockstep launched a
  // free slot (lock_read low), so it depends on registers only; the
  // partition runs it in that slot.
  assign free_cycle = !lock_read && !window_start && (guard_count == '0);

  // --------------------------------------------------------------------------
  // Memory initialisation after reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_gap  <= 1'b0;
      init_addr <= '0;
    end else if (!init_done) begin
      init_gap <= !init_gap;
      if (init_gap) begin
        init_addr <= init_addr + 8'd1;
        if (init_addr == 8'hFF) begin
          init_done <= 1'b1;
        end
      end
    end
  end

  assign init_launch = !init_done && !init_gap;

  // --------------------------------------------------------------------------
  // Per-bus arbitration
  // --------------------------------------------------------------------------

  // A write is followed by two idle cycles, so the partition can hold it for
  // the colliding port A reads of a restart without meeting another request.
  // The initialization writes come every other cycle, before any port may run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= '0;
    end else begin
      write_last <= mem_req & mem_we;
    end
  end

  assign bus_free = ~(mem_req & mem_we) & ~write_last;

  assign csr_open = csr_req && !csr_busy && !csr_done;

  // An engine request is taken into a holding register before it goes out,
  // so the grant back to the engine comes from registers. The holding
  // register is the bus's owner while it is full, so requests leave in order.
  // A waiting host request claims its bus ahead of the engine's next one,
  // except a write while the engine's read-update-write of a pair has begun
  // (eng_lock high and a request of it granted). A write that wins before
  // the first grant lands ahead of the engine's read, so the update starts
  // from the host's value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_active <= '0;
    end else begin
      rmw_active <= eng_lock & (rmw_active | eng_gnt);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      csr_claim[p]   = init_done && csr_open && (csr_port == 2'(p))
                       && !(csr_we && rmw_active[p]);
      eng_gnt[p]     = init_done && eng_req[p] && !held_valid[p] && !csr_claim[p];
      held_launch[p] = held_valid[p] && bus_free[p] && (!held_acc[p] || free_cycle);
      csr_pick[p]    = csr_claim[p] && bus_free[p] && !held_valid[p];
      csr_launch[p]  = csr_pick[p] && (!csr_acc || free_cycle);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_we    <= '0;
      held_acc   <= '0;
      held_addr  <= '0;
      held_wmask <= '0;
      held_wdata <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (eng_gnt[p]) begin
          held_valid[p] <= 1'b1;
          held_we[p]    <= eng_we[p];
          held_acc[p]   <= eng_acc[p];
          held_addr[p]  <= eng_addr[p];
          held_wmask[p] <= eng_wmask[p];
          held_wdata[p] <= eng_wdata[p];
        end else if (held_launch[p]) begin
          held_valid[p] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bus registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req   <= '0;
      mem_we    <= '0;
      mem_acc   <= '0;
      mem_addr  <= '0;
      mem_wmask <= '0;
      mem_wdata <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        mem_req[p] <= init_launch || held_launch[p] || csr_launch[p];
        if (init_launch) begin
          mem_we[p]    <= 1'b1;
          mem_acc[p]   <= 1'b0;
          mem_addr[p]  <= init_addr;
          mem_wmask[p] <= 2'b11;
          mem_wdata[p] <= init_addr[7] ? 32'd0 : INIT_GAIN_PAIR;
        end else if (held_valid[p]) begin
          mem_we[p]    <= held_we[p];
          mem_acc[p]   <= held_acc[p];
          mem_addr[p]  <= held_addr[p];
          mem_wmask[p] <= held_wmask[p];
          mem_wdata[p] <= held_wdata[p];
        end else if (csr_pick[p]) begin
          mem_we[p]    <= csr_we;
          mem_acc[p]   <= csr_acc;
          mem_addr[p]  <= csr_addr;
          mem_wmask[p] <= csr_wmask;
          mem_wdata[p] <= csr_wdata;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Read words are registered at the arbiter input, so the route across the
  // strip and the CSR read multiplexer fall in separate cycles. The engine
  // still takes its words straight from the bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_rvalid <= '0;
      port_rdata  <= '0;
    end else begin
      port_rvalid <= mem_rvalid;
      port_rdata  <= mem_rdata;
    end
  end

  // csr_port is held until csr_done, so one delay line marks the CSR read
  assign csr_return = csr_read_line[MEM_RD_LATENCY+1] && port_rvalid[csr_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_read_line <= '0;
      csr_busy      <= 1'b0;
      csr_done      <= 1'b0;
      csr_rdata     <= '0;
    end else begin
      csr_read_line <= {csr_read_line[MEM_RD_LATENCY:0], (|csr_launch) && !csr_we};
      csr_done      <= ((|csr_launch) && csr_we) || csr_return;
      if ((|csr_launch) && !csr_we) begin
        csr_busy <= 1'b1;
      end else if (csr_return) begin
        csr_busy <= 1'b0;
      end
      if (csr_return) begin
        csr_rdata <= port_rdata[csr_port];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      eng_rvalid[p] = mem_rvalid[p] && !(csr_read_line[MEM_RD_LATENCY] && (csr_port == 2'(p)));
    end
  end

  assign eng_rdata = mem_rdata;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The partition returns every CSR read exactly MEM_RD_LATENCY cycles later
  csr_read_returns : assert property (
    @(posedge clk) disable iff (!rst_n) !(csr_read_line[MEM_RD_LATENCY] && !mem_rvalid[csr_port])
  );

  // Nothing is launched while a write is on the same bus, nor in the cycle after
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    write_gap : assert property (
      @(posedge clk) disable iff (!rst_n) !(mem_req[p] && mem_we[p] && (init_launch || held_launch[p] || csr_launch[p]))
    );
    write_gap_second : assert property (
      @(posedge clk) disable iff (!rst_n) !(write_last[p] && (held_launch[p] || csr_launch[p]))
    );
  end

endmodule
