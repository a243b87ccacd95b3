// ============================================================================
// lockstep_ctrl.sv : common lane read and frame counters
// ============================================================================

module lockstep_ctrl
  import niwot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  port_enable,

  // Port status
  input  logic [3:0]  eb_ready,
  input  logic [3:0]  eb_join,
  input  logic [3:0]  eb_wait,
  input  logic [3:0]  eb_run,
  input  logic [3:0]  eb_full,

  // Common read (E-2)
  output logic        lock_read,
  output logic [3:0]  lock_join,
  output logic [6:0]  lock_slot,
  output logic        lock_page,
  output logic        lock_wfirst,
  output logic        read_next,

  // Window
  output logic        window_start,
  output logic [3:0]  page_valid,
  output logic [15:0] window_count
);

  // --------------------------------------------------------------------------
  // Port membership
  // --------------------------------------------------------------------------

  // A joining port counts as running until its eb_run arrives, three edges
  // after lock_join. Its readiness then gates the reads that follow the join.
  logic [3:0] join_delay_1;
  logic [3:0] join_delay_2;
  logic [3:0] running;
  logic [3:0] waiting;
  logic [3:0] joinable;
  logic [3:0] blocked;
  logic       active;
  logic       all_ready;

  // After three cycles without a read none is in flight, so every running
  // lane has a word at E0 and every running port counts as ready. A lane
  // whose clock stopped then meets the read empty and its port leaves, also
  // where the ready outputs of several such ports alternate.
  logic       read_delay_1;
  logic       read_delay_2;
  logic       read_stalled;

  assign read_stalled = !lock_read && !read_delay_1 && !read_delay_2;

  assign running   = eb_run | lock_join | join_delay_1 | join_delay_2;
  assign waiting   = port_enable & eb_wait & ~running;
  assign joinable  = waiting & eb_join;
  assign blocked   = waiting & ~eb_join;
  assign active    = |running;
  assign all_ready = &(eb_ready | ~running | {4{read_stalled}});

  // --------------------------------------------------------------------------
  // Read and join rule
  // --------------------------------------------------------------------------

  logic [6:0] slot_count;
  logic [5:0] frame_count;
  logic       page_count;
  logic       frame_start;
  logic       hold;
  logic       restart;
  logic [3:0] join_next;
  logic [6:0] read_slot;
  logic       read_first;
  logic       read_page;
  logic       window_next;

  assign frame_start = slot_count == 7'd0;

  // A waiting port that cannot join yet holds the read of slot 0, until it
  // can or a running lane is too full to wait longer
  assign hold = frame_start && (|blocked) && !(|(running & eb_full));

  always_comb begin
    if (active) begin
      read_next = all_ready && !hold;
      restart   = 1'b0;
      join_next = (read_next && frame_start) ? joinable : 4'd0;
    end else begin
      read_next = (|joinable) && (!(|blocked) || (|(joinable & eb_full)));
      restart   = read_next;
      join_next = read_next ? joinable : 4'd0;
    end
  end

  // Position of this read. A restart begins a new window on the page of the
  // cut one, because the engine may still be reading the other page.
  assign read_slot   = restart ? 7'd0 : slot_count;
  assign read_first  = restart || (frame_count == 6'd0);
  assign read_page   = page_count;
  assign window_next = read_next && (read_slot == 7'd0) && read_first;

  // --------------------------------------------------------------------------
  // Counters and read registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count  <= '0;
      frame_count <= '0;
      page_count  <= 1'b0;
    end else if (read_next) begin
      slot_count <= read_slot + 7'd1;
      if (restart) begin
        frame_count <= '0;
      end else if (slot_count == 7'(SLOTS - 1)) begin
        frame_count <= frame_count + 6'd1;
        if (frame_count == 6'(FRAMES_PER_WINDOW - 1)) begin
          page_count <= !page_count;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_read    <= 1'b0;
      lock_join    <= '0;
      lock_slot    <= '0;
      lock_page    <= 1'b0;
      lock_wfirst  <= 1'b0;
      join_delay_1 <= '0;
      join_delay_2 <= '0;
      read_delay_1 <= 1'b0;
      read_delay_2 <= 1'b0;
      window_start <= 1'b0;
      window_count <= '0;
    end else begin
      lock_read    <= read_next;
      lock_join    <= join_next;
      join_delay_1 <= lock_join;
      join_delay_2 <= join_delay_1;
      read_delay_1 <= lock_read;
      read_delay_2 <= read_delay_1;
      window_start <= window_next;
      if (read_next) begin
        lock_slot   <= read_slot;
        lock_page   <= read_page;
        lock_wfirst <= read_first;
      end
      // Counted from the registered window_start, off the readiness path
      if (window_start) begin
        window_count <= window_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Page valid
  // --------------------------------------------------------------------------

  // in_window: the port has run at every read since the window began
  logic [3:0] in_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window  <= '0;
      page_valid <= '0;
    end else if (window_next && restart) begin
      in_window  <= join_next;
      page_valid <= '0;
    end else if (window_next) begin
      in_window  <= eb_run | join_next;
      page_valid <= in_window & running;
    end else begin
      in_window  <= in_window & running;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Join only with the read of slot 0
  a_join_slot_zero : assert property (
    @(posedge clk) disable iff (!rst_n)
    (|lock_join) |-> (lock_read && (lock_slot == 7'd0))
  );

  // Window start travels with the read of slot 0 in frame 0
  a_window_start : assert property (
    @(posedge clk) disable iff (!rst_n)
    window_start |-> (lock_read && (lock_slot == 7'd0) && lock_wfirst)
  );

endmodule
