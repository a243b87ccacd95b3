// ============================================================================
// axi_slave.sv : AXI4-Lite slave on cfg_clk
// ============================================================================

module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_cfg_n,

  // AXI4-Lite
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
  input  logic        s_axi_rready,

  // Handshake to the core domain
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [15:0] xfer_addr,
  output logic [15:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_READ,
    TAKE_WRITE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;

  logic ack_sync;
  logic arready;
  logic awready;
  logic read_fire;
  logic write_fire;
  logic write_waiting;
  logic write_turn;

  // --------------------------------------------------------------------------
  // Acknowledge from the core domain
  // --------------------------------------------------------------------------

  // Held high through a cfg reset, so that IDLE starts nothing until the
  // core's last acknowledge is seen to fall and no stale one answers a new
  // request
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Channel handshakes
  // --------------------------------------------------------------------------

  // Ready is raised one cycle after valid was seen, so no input reaches an
  // output through logic. The core reset closes it at once.
  assign s_axi_arready = arready & core_rst_cfg_n;
  assign s_axi_awready = awready & core_rst_cfg_n;
  assign s_axi_wready  = awready & core_rst_cfg_n;

  assign read_fire     = s_axi_arready & s_axi_arvalid;
  assign write_fire    = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;

  // --------------------------------------------------------------------------
  // Transaction state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      arready      <= 1'b0;
      awready      <= 1'b0;
      write_turn   <= 1'b0;
      xfer_req     <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else begin
      case (state)

        // A waiting read and a waiting write take turns, and nothing new
        // starts until the last acknowledge has fallen
        IDLE: begin
          if (core_rst_cfg_n && !ack_sync) begin
            if (s_axi_arvalid && !(write_turn && write_waiting)) begin
              arready <= 1'b1;
              state   <= TAKE_READ;
            end else if (write_waiting) begin
              awready <= 1'b1;
              state   <= TAKE_WRITE;
            end
          end
        end

        TAKE_READ: begin
          arready <= 1'b0;
          if (read_fire) begin
            xfer_req   <= 1'b1;
            write_turn <= 1'b1;
            state      <= WAIT_ACK;
          end else begin
            state <= IDLE;
          end
        end

        // A partial write is refused here and never reaches the core
        TAKE_WRITE: begin
          awready <= 1'b0;
          if (write_fire) begin
            write_turn <= 1'b0;
            if (s_axi_wstrb == 4'hF) begin
              xfer_req <= 1'b1;
              state    <= WAIT_ACK;
            end else begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= RESP_SLVERR;
              state        <= RESPOND;
            end
          end else begin
            state <= IDLE;
          end
        end

        // A core reset seen before or with the acknowledge ends the wait
        // with an error
        WAIT_ACK: begin
          if (ack_sync || !core_rst_cfg_n) begin
            xfer_req <= 1'b0;
            state    <= RESPOND;
            if (xfer_we) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= (ack_sync && core_rst_cfg_n && !xfer_error) ? RESP_OKAY : RESP_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= (ack_sync && core_rst_cfg_n && !xfer_error) ? RESP_OKAY : RESP_SLVERR;
              s_axi_rdata  <= (ack_sync && core_rst_cfg_n) ? xfer_rdata : '0;
            end
          end
        end

        RESPOND: begin
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------

  // No reset here. The core may still take the fields for two core edges
  // after a cfg reset has withdrawn the request, so they keep the last one.
  always_ff @(posedge clk) begin
    if (state == TAKE_READ && read_fire) begin
      xfer_we   <= 1'b0;
      xfer_addr <= s_axi_araddr;
    end
    if (state == TAKE_WRITE && write_fire && s_axi_wstrb == 4'hF) begin
      xfer_we    <= 1'b1;
      xfer_addr  <= s_axi_awaddr;
      xfer_wdata <= s_axi_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The request fields cross into core_clk without synchronizers, so they
  // must hold while the request is up
  a_request_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    (xfer_req && $past(xfer_req)) |-> $stable({xfer_we, xfer_addr, xfer_wdata})
  );

endmodule
