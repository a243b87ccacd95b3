// ============================================================================
// csr_block.sv : register map and memory windows on core_clk
// ============================================================================

module csr_block
  import niwot_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_core_n,
  input  logic             core_rst_cfg_n,

  // Handshake from the cfg domain
  input  logic             xfer_req,
  input  logic             xfer_we,
  input  logic [15:0]      xfer_addr,
  input  logic [15:0]      xfer_wdata,
  output logic             xfer_ack,
  output logic [31:0]      xfer_rdata,
  output logic             xfer_error,

  // Control
  output logic [3:0]       port_enable,
  output logic             agc_enable,
  output logic [7:0]       agc_target,
  output logic [13:0]      agc_step,
  output logic [15:0]      agc_holdoff,

  // Status and events
  input  logic [3:0]       eb_run,
  input  logic [3:0]       eb_wait,
  input  logic [3:0]       eb_overflow,
  input  logic [3:0]       eb_misalign,
  input  logic [3:0]       smp_valid,
  input  logic [3:0]       smp_ovl,
  input  logic             init_done,
  input  logic             lock_page,
  input  logic             window_start,
  input  logic [15:0]      window_count,
  input  logic             frame_sync,

  // Beam map
  output logic             map_swap_req,
  input  logic             map_swap_done,
  input  logic             map_page,
  output logic             map_req,
  output logic             map_we,
  output logic [6:0]       map_addr,
  output logic [15:0]      map_wdata,
  input  logic             map_done,
  input  logic [15:0]      map_rdata,

  // Histogram
  output logic             hist_swap_req,
  input  logic             hist_swap_done,
  input  logic             hist_bank,
  output logic             hist_rd_req,
  output logic [7:0]       hist_rd_addr,
  input  logic             hist_rd_done,
  input  logic [31:0]      hist_rd_data,

  // Memory arbiter
  output logic             csr_req,
  output logic             csr_we,
  output logic             csr_acc,
  output logic [1:0]       csr_port,
  output logic [7:0]       csr_addr,
  output logic [1:0]       csr_wmask,
  output logic [31:0]      csr_wdata,
  input  logic             csr_done,
  input  logic [63:0]      csr_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4E41_4743;

  // Word index of each register, byte address / 4
  localparam logic [3:0] REG_ID           = 4'h0;
  localparam logic [3:0] REG_CONTROL      = 4'h1;
  localparam logic [3:0] REG_COMMAND      = 4'h2;
  localparam logic [3:0] REG_STATUS       = 4'h3;
  localparam logic [3:0] REG_EVENTS       = 4'h4;
  localparam logic [3:0] REG_AGC_TARGET   = 4'h5;
  localparam logic [3:0] REG_AGC_STEP     = 4'h6;
  localparam logic [3:0] REG_AGC_HOLDOFF  = 4'h7;
  localparam logic [3:0] REG_WINDOW_COUNT = 4'h8;
  localparam logic [3:0] REG_CYCLE_COUNT  = 4'h9;
  localparam logic [3:0] REG_FSYNC_STAMP  = 4'hA;
  localparam logic [3:0] REG_WINDOW_STAMP = 4'hB;

  // Launch to done pulse of the slowest access that can be granted at the
  // edge its request is withdrawn, a partition read through the arbiter
  localparam int CANCEL_CYCLES = MEM_RD_LATENCY + 2;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    RESPOND,
    CANCEL,
    WAIT_SEEN,
    WAIT_CLEAR
  } state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_REGISTER,
    TARGET_GAIN,
    TARGET_HOLDOFF,
    TARGET_ACCUMULATOR,
    TARGET_HISTOGRAM,
    TARGET_MAP
  } target_t;

  state_t      state;
  logic        request_sync;
  logic        request_live;
  logic        core_rst_echo_n;
  logic [$clog2(CANCEL_CYCLES+1)-1:0] cancel_count;

  logic [15:0] command_addr;
  logic        command_we;
  logic [15:0] command_wdata;

  target_t     target;
  logic [3:0]  register_index;
  logic        register_valid;
  logic        word_aligned;
  logic        register_writable;
  logic [31:0] register_rdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [31:0] memory_word;

  logic [31:0] cycle_count;
  logic [31:0] fsync_stamp;
  logic [31:0] window_stamp;
  logic        fsync_registered;
  logic        fsync_previous;
  logic [15:0] events;
  logic [15:0] event_set;
  logic [15:0] event_clear;
  logic [3:0]  run_previous;
  logic [3:0]  wait_previous;
  logic        map_req_held;
  logic        hist_rd_req_held;

  // --------------------------------------------------------------------------
  // Request from the cfg domain
  // --------------------------------------------------------------------------

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request_sync)
  );

  // A request that falls before it is acknowledged was withdrawn by a cfg reset
  assign request_live = request_sync & cfg_rst_core_n;

  // The cfg side's view of the core reset, brought back. It comes out of a
  // core reset high, so only a low that the cfg side really shows counts.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_cfg_n),
    .q     (core_rst_echo_n)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign register_index = command_addr[5:2];
  assign register_valid = (command_addr[15:6] == '0) && (register_index <= REG_WINDOW_STAMP);
  assign word_aligned   = (command_addr[1:0] == 2'b00);

  always_comb begin
    case (register_index)
      REG_CONTROL,
      REG_COMMAND,
      REG_EVENTS,
      REG_AGC_TARGET,
      REG_AGC_STEP,
      REG_AGC_HOLDOFF: register_writable = 1'b1;
      default:         register_writable = 1'b0;
    endcase
  end

  // Byte addresses off a word boundary are refused
  always_comb begin
    target = TARGET_NONE;
    if (word_aligned) begin
      case (command_addr[15:12])
        4'h0: begin
          if (register_valid && (!command_we || register_writable)) begin
            target = TARGET_REGISTER;
          end
        end
        4'h4: target = TARGET_GAIN;
        4'h5: target = TARGET_HOLDOFF;
        4'h6: begin
          if (!command_we) begin
            target = TARGET_ACCUMULATOR;
          end
        end
        4'h8: begin
          if (!command_we && command_addr[11:10] == 2'b00) begin
            target = TARGET_HISTOGRAM;
          end
        end
        4'h9: begin
          if (command_addr[11:9] == 3'b000) begin
            target = TARGET_MAP;
          end
        end
        default: target = TARGET_NONE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  // STATUS reads the partitions' flags as registered in the event logic, a
  // cycle late, since the flags cross up to 2.5 mm of the strip
  always_comb begin
    register_rdata = '0;
    case (register_index)
      REG_ID:           register_rdata = ID_VALUE;
      REG_CONTROL:      register_rdata = {24'd0, port_enable, 3'd0, agc_enable};
      REG_COMMAND:      register_rdata = {30'd0, hist_swap_req, map_swap_req};
      REG_STATUS:       register_rdata = {21'd0, init_done, hist_bank, map_page, wait_previous, run_previous};
      REG_EVENTS:       register_rdata = {16'd0, events};
      REG_AGC_TARGET:   register_rdata = {24'd0, agc_target};
      REG_AGC_STEP:     register_rdata = {18'd0, agc_step};
      REG_AGC_HOLDOFF:  register_rdata = {16'd0, agc_holdoff};
      REG_WINDOW_COUNT: register_rdata = {16'd0, window_count};
      REG_CYCLE_COUNT:  register_rdata = cycle_count;
      REG_FSYNC_STAMP:  register_rdata = fsync_stamp;
      REG_WINDOW_STAMP: register_rdata = window_stamp;
      default:          register_rdata = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Memory window completion
  // --------------------------------------------------------------------------

  assign memory_word = command_addr[2] ? csr_rdata[63:32] : csr_rdata[31:0];

  always_comb begin
    access_done  = 1'b0;
    access_rdata = '0;
    case (target)
      TARGET_GAIN: begin
        access_done  = csr_done;
        access_rdata = {18'd0, memory_word[13:0]};
      end
      TARGET_HOLDOFF: begin
        access_done  = csr_done;
        access_rdata = {16'd0, memory_word[15:0]};
      end
      TARGET_ACCUMULATOR: begin
        access_done  = csr_done;
        access_rdata = memory_word;
      end
      TARGET_HISTOGRAM: begin
        access_done  = hist_rd_done;
        access_rdata = hist_rd_data;
      end
      TARGET_MAP: begin
        access_done  = map_done;
        access_rdata = {16'd0, map_rdata};
      end
      default: begin
        access_done  = 1'b0;
        access_rdata = '0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Transaction state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= WAIT_SEEN;
      cancel_count     <= '0;
      command_addr     <= '0;
      command_we       <= 1'b0;
      command_wdata    <= '0;
      xfer_ack         <= 1'b0;
      csr_req          <= 1'b0;
      csr_we           <= 1'b0;
      csr_acc          <= 1'b0;
      csr_port         <= '0;
      csr_addr         <= '0;
      csr_wmask        <= '0;
      csr_wdata        <= '0;
      map_req_held     <= 1'b0;
      map_we           <= 1'b0;
      map_addr         <= '0;
      map_wdata        <= '0;
      hist_rd_req_held <= 1'b0;
      hist_rd_addr     <= '0;
    end else begin
      case (state)

        // After a core reset nothing is taken until the cfg side has shown
        // that it saw the reset and has released it with no request up. A
        // request accepted before the cfg side saw the reset ends there with
        // SLVERR, so the core must never take it.
        WAIT_SEEN: begin
          if (!core_rst_echo_n) begin
            state <= WAIT_CLEAR;
          end
        end

        WAIT_CLEAR: begin
          if (core_rst_echo_n && !request_sync) begin
            state <= IDLE;
          end
        end

        // Request data is held by the cfg side while its request is up
        IDLE: begin
          if (request_live) begin
            command_addr  <= xfer_addr;
            command_we    <= xfer_we;
            command_wdata <= xfer_wdata;
            state         <= DECODE;
          end
        end

        DECODE: begin
          if (!request_live) begin
            state <= IDLE;
          end else begin
            case (target)
              TARGET_REGISTER: begin
                xfer_ack <= 1'b1;
                state    <= RESPOND;
              end
              TARGET_GAIN,
              TARGET_HOLDOFF,
              TARGET_ACCUMULATOR: begin
                csr_req   <= 1'b1;
                csr_we    <= command_we;
                csr_acc   <= (target == TARGET_ACCUMULATOR);
                csr_port  <= command_addr[11:10];
                csr_addr  <= {(target == TARGET_ACCUMULATOR) ? ~lock_page : (target == TARGET_HOLDOFF), command_addr[9:3]};
                csr_wmask <= command_addr[2] ? 2'b10 : 2'b01;
                csr_wdata <= (target == TARGET_GAIN) ? {2'd0, command_wdata[13:0], 2'd0, command_wdata[13:0]}
                                                     : {command_wdata[15:0], command_wdata[15:0]};
                state     <= ACCESS;
              end
              TARGET_HISTOGRAM: begin
                hist_rd_req_held <= 1'b1;
                hist_rd_addr     <= command_addr[9:2];
                state            <= ACCESS;
              end
              TARGET_MAP: begin
                map_req_held <= 1'b1;
                map_we       <= command_we;
                map_addr     <= command_addr[8:2];
                map_wdata    <= command_wdata[15:0];
                state        <= ACCESS;
              end
              default: begin
                xfer_ack <= 1'b1;
                state    <= RESPOND;
              end
            endcase
          end
        end

        // A request withdrawn before its done pulse is cancelled
        ACCESS: begin
          if (access_done || !request_live) begin
            csr_req          <= 1'b0;
            map_req_held     <= 1'b0;
            hist_rd_req_held <= 1'b0;
          end
          if (access_done) begin
            if (request_live) begin
              xfer_ack <= 1'b1;
              state    <= RESPOND;
            end else begin
              state <= IDLE;
            end
          end else if (!request_live) begin
            cancel_count <= ($bits(cancel_count))'(CANCEL_CYCLES);
            state        <= CANCEL;
          end
        end

        // A withdrawn request is dropped at once. The arbiter or the
        // histogram may have granted it at that same edge, so its done pulse
        // is awaited for as long as such an access takes and its result is
        // dropped. The beam map takes a request at the first edge, so a map
        // access always runs to its done pulse.
        CANCEL: begin
          cancel_count <= cancel_count - 1'b1;
          if (access_done || (target != TARGET_MAP && cancel_count == '0)) begin
            state <= IDLE;
          end
        end

        RESPOND: begin
          if (!request_live) begin
            xfer_ack <= 1'b0;
            state    <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // Requests drop in the cycle of their done pulse to avoid a second access
  assign map_req     = map_req_held & ~map_done;
  assign hist_rd_req = hist_rd_req_held & ~hist_rd_done;

  // --------------------------------------------------------------------------
  // Response data
  // --------------------------------------------------------------------------

  // No reset here. An acknowledge that is already inside the cfg synchronizer
  // when a core reset arrives must still find its data.
  logic decode_answer;
  logic access_answer;

  assign decode_answer = (state == DECODE) && request_live && (target == TARGET_REGISTER || target == TARGET_NONE);
  assign access_answer = (state == ACCESS) && access_done && request_live;

  always_ff @(posedge clk) begin
    if (decode_answer) begin
      xfer_rdata <= command_we ? 32'd0 : register_rdata;
      xfer_error <= (target == TARGET_NONE);
    end else if (access_answer) begin
      xfer_rdata <= command_we ? 32'd0 : access_rdata;
      xfer_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic register_write;

  assign register_write = (state == DECODE) && request_live && (target == TARGET_REGISTER) && command_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_enable  <= 1'b0;
      port_enable <= 4'hF;
      agc_target  <= 8'hC0;
      agc_step    <= 14'd64;
      agc_holdoff <= 16'd4;
    end else if (register_write) begin
      case (register_index)
        REG_CONTROL: begin
          agc_enable  <= command_wdata[0];
          port_enable <= command_wdata[7:4];
        end
        REG_AGC_TARGET: begin
          agc_target <= command_wdata[7:0];
        end
        REG_AGC_STEP: begin
          agc_step <= command_wdata[13:0];
        end
        REG_AGC_HOLDOFF: begin
          agc_holdoff <= command_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Swap requests
  // --------------------------------------------------------------------------

  logic command_write;

  assign command_write = register_write && (register_index == REG_COMMAND);

  // A new request in the cycle of a done pulse stays pending for one more swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_swap_req  <= 1'b0;
      hist_swap_req <= 1'b0;
    end else begin
      if (command_write && command_wdata[0]) begin
        map_swap_req <= 1'b1;
      end else if (map_swap_done) begin
        map_swap_req <= 1'b0;
      end
      if (command_write && command_wdata[1]) begin
        hist_swap_req <= 1'b1;
      end else if (hist_swap_done) begin
        hist_swap_req <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  assign event_set   = {run_previous & ~eb_run, smp_ovl & smp_valid, eb_misalign, eb_overflow};
  assign event_clear = (register_write && register_index == REG_EVENTS) ? command_wdata[15:0] : 16'd0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events        <= '0;
      run_previous  <= '0;
      wait_previous <= '0;
    end else begin
      events        <= (events & ~event_clear) | event_set;
      run_previous  <= eb_run;
      wait_previous <= eb_wait;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle counter and stamps
  // --------------------------------------------------------------------------

  // window_start is registered with the common read at E-2, so the counter
  // value of the E0 edge is the current value plus two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count      <= '0;
      fsync_registered <= 1'b0;
      fsync_previous   <= 1'b0;
      fsync_stamp      <= '0;
      window_stamp     <= '0;
    end else begin
      cycle_count      <= cycle_count + 32'd1;
      fsync_registered <= frame_sync;
      fsync_previous   <= fsync_registered;
      if (fsync_registered && !fsync_previous) begin
        fsync_stamp <= cycle_count;
      end
      if (window_start) begin
        window_stamp <= cycle_count + 32'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The request fields cross without synchronizers and are taken in IDLE at
  // the first edge that sees a live request, so they must not have moved
  // since the edge before
  a_request_fields_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    (state == IDLE && request_live) |-> $stable({xfer_we, xfer_addr, xfer_wdata})
  );

  // The response crosses into cfg_clk without synchronizers, so it must hold
  // while the acknowledge is up
  a_response_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    (xfer_ack && $past(xfer_ack)) |-> $stable({xfer_rdata, xfer_error})
  );

endmodule
