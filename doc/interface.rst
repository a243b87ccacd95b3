======================
Niwot-AGC interface
======================

1 Top-level ports
=================

Budgets of ``core_clk`` ports count from the mean clock arrival at the
registers. Lane and AXI4-Lite budgets count from the clock edge at the pin.
Every input is driven by ``sg13g2_buf_4`` and every output carries 15 fF. In
``shift`` mode every timed port has 10.0 ns input and output delay against
``scan_clk``.

1.1 Clocks, resets and test
---------------------------

The block takes the clocks, resets and test signals in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 22 26

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
     -
     - 140 MHz processing clock
   * - ``cfg_clk``
     - in
     - 1
     - clock
     -
     - 70 MHz AXI4-Lite clock
   * - ``scan_clk``
     - in
     - 1
     - clock
     -
     - 25 MHz shift clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - not timed
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - not timed
     - configuration reset, active low
   * - ``frame_sync``
     - in
     - 1
     - ``core_clk``
     - input 0.0 to 3.6
     - arms a pending beam map swap
   * - ``test_mode``
     - in
     - 1
     - static
     - constant per mode
     - selects ``scan_clk``, bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 0 in ``func``
     - shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - ``shift`` only
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - ``shift`` only
     - chain outputs

1.2 Lanes
---------

Each of the 16 lanes (N = 0 to 15) has the ports in the following table. Lane N
belongs to port N div 4.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 22 26

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Function
   * - ``rx_clk_N``
     - in
     - 1
     - clock
     -
     - recovered lane clock
   * - ``rx_rst_n_N``
     - in
     - 1
     - asynchronous
     - not timed
     - lane reset, active low
   * - ``rx_data_N``
     - in
     - 12
     - ``rx_clk_N`` at the pin
     - input 1.0 to 4.4
     - sample component
   * - ``rx_marker_N``
     - in
     - 1
     - ``rx_clk_N`` at the pin
     - input 1.0 to 4.4
     - frame marker

1.3 Beams
---------

Each of the 4 beams (B = 0 to 3) has the output ports in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 22 26

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Function
   * - ``beam_data_B``
     - out
     - 48
     - ``core_clk``
     - output max 3.2, hold 0.3
     - slot pair word
   * - ``beam_valid_B``
     - out
     - 1
     - ``core_clk``
     - output max 3.2, hold 0.3
     - slot pair present
   * - ``beam_frame_B``
     - out
     - 1
     - ``core_clk``
     - output max 3.2, hold 0.3
     - slot pair 0 of a frame

1.4 AXI4-Lite
-------------

The AXI4-Lite slave has the ports in the following table. Every port is timed
against ``cfg_clk`` at the pin with 0.0 to 7.1 ns of input or output delay.

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axi_awaddr``
     - in
     - 16
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes, must be 4'hF
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - write response, OKAY or SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - read response, OKAY or SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake

2 Partition ports
=================

Every ``core_clk`` path between a partition and the top is registered at both
ends. After the setup uncertainty a cycle leaves 6.94 ns, of which the top's
route and registers take 4.9 ns and the partition keeps about 2.0 ns. The lane
ports lose 0.2 ns to the top's route between the block pin and the partition
pin. The beam outputs of a partition are the block's beam pins, so they keep
the block budget. In ``shift`` mode every timed partition port has 10.0 ns
input and output delay against ``scan_clk``.

2.1 Clocks, resets, test and lanes
----------------------------------

The partition ``agc_port`` has the clock, reset, test and lane ports in the
following table. Lane n (0 to 3) of ``u_port<p>`` is block lane 4p+n.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 22 26

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
     -
     - processing clock
   * - ``scan_clk``
     - in
     - 1
     - clock
     -
     - shift clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - input 0.0 to 4.9
     - core reset from the top's synchronizer
   * - ``test_mode``
     - in
     - 1
     - static
     - constant per mode
     - selects ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 0 in ``func``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - ``shift`` only
     - chains
   * - ``rx_clk_n``
     - in
     - 1
     - clock
     -
     - lane clock
   * - ``rx_rst_n_n``
     - in
     - 1
     - asynchronous
     - at most 6.0 to the synchronizers
     - lane reset
   * - ``rx_data_n``, ``rx_marker_n``
     - in
     - 12, 1
     - ``rx_clk_n`` at the pin
     - input 0.8 to 4.6
     - lane word

2.2 Lockstep and samples
------------------------

The partition exchanges the lockstep and sample signals in the following
table with the top. Every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 42

   * - Port
     - Dir
     - Width
     - Budget (ns)
     - Function
   * - ``eb_ready``
     - out
     - 1
     - output −0.1 to 4.9
     - every lane holds at least as many words as reads in flight
       (specification, section 5.2)
   * - ``eb_join``
     - out
     - 1
     - output −0.1 to 4.9
     - the port is joinable
   * - ``eb_wait``
     - out
     - 1
     - output −0.1 to 4.9
     - no lane in reset and not all lanes in RUN
   * - ``eb_run``
     - out
     - 1
     - output −0.1 to 4.9
     - all lanes in RUN
   * - ``eb_full``
     - out
     - 1
     - output −0.1 to 4.9
     - some lane holds the ``eb_full`` fill or more (specification,
       section 5.2)
   * - ``eb_overflow``
     - out
     - 1
     - output −0.1 to 4.9
     - one-cycle pulse, a running lane refused a word outside the cycle in
       which a lane reset reaches the core
   * - ``eb_misalign``
     - out
     - 1
     - output −0.1 to 4.9
     - one-cycle pulse, the four markers disagreed on a read
   * - ``lock_read``
     - in
     - 1
     - input 0.0 to 4.9
     - common read
   * - ``lock_join``
     - in
     - 1
     - input 0.0 to 4.9
     - the port joins with this read (slot 0 only)
   * - ``lock_slot``
     - in
     - 7
     - input 0.0 to 4.9
     - slot pair of this read
   * - ``lock_page``
     - in
     - 1
     - input 0.0 to 4.9
     - window parity, selects the accumulator page
   * - ``lock_wfirst``
     - in
     - 1
     - input 0.0 to 4.9
     - this read is in frame 0 of its window
   * - ``smp_data``
     - out
     - 48
     - output −0.1 to 4.9
     - scaled slot pair (E4)
   * - ``smp_valid``
     - out
     - 1
     - output −0.1 to 4.9
     - slot pair had a common read
   * - ``smp_ovl``
     - out
     - 1
     - output −0.1 to 4.9
     - overload in either sample of the pair
   * - ``beam_in_data``, ``beam_in_valid``, ``beam_in_frame``
     - in
     - 48, 1, 1
     - input 0.0 to 4.9
     - beam b from the switch (E6), registered at E7
   * - ``beam_data``, ``beam_valid``, ``beam_frame``
     - out
     - 48, 1, 1
     - output max 3.2, hold 0.3
     - beam output register (E8), the block's beam pins

2.3 Memory-access bus
---------------------

Each partition has its own memory-access bus from the top, with the ports in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 42

   * - Port
     - Dir
     - Width
     - Budget (ns)
     - Function
   * - ``mem_req``
     - in
     - 1
     - input 0.0 to 4.9
     - request
   * - ``mem_we``
     - in
     - 1
     - input 0.0 to 4.9
     - write
   * - ``mem_acc``
     - in
     - 1
     - input 0.0 to 4.9
     - 1 accumulators, 0 gain memories
   * - ``mem_addr``
     - in
     - 8
     - input 0.0 to 4.9
     - word address, {page, k} for accumulators
   * - ``mem_wmask``
     - in
     - 2
     - input 0.0 to 4.9
     - {odd, even} write enables
   * - ``mem_wdata``
     - in
     - 32
     - input 0.0 to 4.9
     - {odd[15:0], even[15:0]}
   * - ``mem_rvalid``
     - out
     - 1
     - output −0.1 to 4.9
     - read data valid
   * - ``mem_rdata``
     - out
     - 64
     - output −0.1 to 4.9
     - {odd, even}, 32 bits each

A request is launched by a top register and registered at the partition input.
The read data of a request launched at edge t is driven from edge t + 5 and
taken by the top at edge t + 6, both by the engine and by the arbiter's input
register. For a host read the arbiter selects the word of its partition into
its read register at edge t + 7, so the route across the strip and the read
multiplexer fall in separate cycles. The register block holds the response
from edge t + 8. Gain memory words are 16 bits, zero-extended to 32.
Both parities of one address are read together. The top launches requests by
the rules of the specification, section 7.6. The partition performs an
accumulator read on accumulator port A where the sample of the cycle it was
launched from would have used it. Accumulator writes are never issued on the
bus.

3 Registers
===========

The register block is reached through AXI4-Lite at the byte addresses in the
following table. Every register is 32 bits wide. Unused bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E414743
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x000000F0
     - [0] ``agc_enable``, [7:4] ``port_enable``
   * - 0x0008
     - ``COMMAND``
     - W1S
     - 0
     - [0] beam map swap request, [1] histogram swap request
   * - 0x000C
     - ``STATUS``
     - RO
     - lane dependent
     - [3:0] ``eb_run``, [7:4] ``eb_wait`` (both as of the previous
       ``core_clk`` cycle), [8] active map page, [9] active histogram bank
       (both 0 after a core reset), [10] ``init_done``
   * - 0x0010
     - ``EVENTS``
     - RW1C
     - 0
     - [3:0] overflow, [7:4] misalign, [11:8] overload, [15:12] port left the
       lockstep
   * - 0x0014
     - ``AGC_TARGET``
     - RW
     - 0xC0
     - [7:0] target log-power
   * - 0x0018
     - ``AGC_STEP``
     - RW
     - 64
     - [13:0] gain step per window
   * - 0x001C
     - ``AGC_HOLDOFF``
     - RW
     - 4
     - [15:0] hold-off count loaded after an overload
   * - 0x0020
     - ``WINDOW_COUNT``
     - RO
     - 0
     - [15:0] windows started since reset
   * - 0x0024
     - ``CYCLE_COUNT``
     - RO
     - 0
     - free-running ``core_clk`` cycle count from reset release
   * - 0x0028
     - ``FSYNC_STAMP``
     - RO
     - 0
     - ``CYCLE_COUNT`` in the cycle the latest ``frame_sync`` pulse was
       registered, the first registered cycle of a longer pulse
   * - 0x002C
     - ``WINDOW_STAMP``
     - RO
     - 0
     - ``CYCLE_COUNT`` at the elastic-buffer read (E0) of the first read of
       the latest window

A ``COMMAND`` bit reads 1 while its request is pending and clears when the swap
is performed. An ``EVENTS`` bit is set by its event, per port, and cleared by
writing 1. An event in the same cycle as a clear of its bit keeps the bit set.
An overflow of a port in the cycle in which a lane reset of that port reaches
the core is not reported, and the port's departure from the lockstep is.

4 Memory windows
================

The partition and top memories appear in the windows in the following table,
where p is the port (0 to 3), s the sub-channel (0 to 255) and k the slot pair
(0 to 127).

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Address
     - Access
     - Bits
     - Contents
   * - 0x4000 + 4(256p + s)
     - RW
     - [13:0]
     - gain of sub-channel s of port p
   * - 0x5000 + 4(256p + s)
     - RW
     - [15:0]
     - hold-off count of sub-channel s of port p
   * - 0x6000 + 4(256p + s)
     - RO
     - [30:0]
     - accumulator word of the finished page: [29:0] sum, [30] overload
   * - 0x8000 + 4 bin
     - RO
     - [31:0]
     - count of bin 0 to 255 in the readable histogram bank
   * - 0x9000 + 4k
     - RW
     - [15:0]
     - word k of the inactive beam map page

Bits outside a window's field read 0 and ignore writes, so a gain written with
bits [15:14] set reads back, and scales, as its bits [13:0]. The accumulators
are not cleared at reset, so in their window this holds for every word that a
sample has written.

5 AXI4-Lite behaviour
=====================

The slave handles one transaction at a time. A write is taken when both its
address and its data are valid. A read and a write that wait together take
turns, in the order that section 6 gives.
``READY`` signals never depend combinationally on ``VALID``. A response is held
until the master takes it. Accesses to the partition memories, the histogram
and the beam map take a variable number of cycles, because they wait for
their resource.

A transaction ends with SLVERR and no effect when its address is not word
aligned (byte address bits [1:0] not 0), lies outside the tables of sections 3
and 4, or writes a read-only word. Register addresses 0x0030 to 0x0FFF, the
histogram window above 0x83FC and the map window above 0x91FC are outside.
A write with a strobe other than 4'hF ends with SLVERR in the ``cfg_clk``
domain and never reaches the core. Only bits [15:0] of a write are carried to
the core, and no writable field lies above them. Until ``init_done`` is set,
accesses to the partition memories wait.

While the slave sees a core reset, which it does for a pulse of any width, it
accepts nothing and ends a transaction already accepted with SLVERR. A
transaction whose acknowledge from the core reached the slave first ends as if
it had been answered just before the reset (specification, section 3.1). A
cfg reset drops a transaction in progress without a response. A write cut by
it lands whole or not at all, and a memory access that its resource has not
yet granted is dropped (specification, section 3.2).

6 Access ordering
=================

Requests can meet on one resource in the places listed in the following table,
which gives the outcome or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests that meet
     - Outcome
   * - AXI4-Lite slave
     - A waiting read and a waiting write
     - They take turns. The channel that was not taken last goes first, and a
       read after a cfg reset, so each waits for at most one transaction of
       the other beyond the one in progress.
   * - Memory-access bus of one partition
     - AGC engine and host
     - An engine request already in the holding register goes first. A
       waiting host request then claims the bus ahead of the engine's next
       request. One request per cycle, never one in the two cycles after a
       write.
   * - Gains and hold-off counts of one partition
     - Engine read, update and write of a pair, and a host write
     - A host write that claims the bus before the engine's gain read of the
       pair is granted lands first, and the update starts from the host value.
       A later host write waits until the engine's hold-off write of the pair
       has been launched, so the host value stands. Host reads are not held,
       and their order against the engine's write is free.
   * - One gain word
     - Port B write and the sample read on port A at the same edge
     - The write waits while port A reads its word. This is one cycle, or
       two when a restart reads slot 0 in the cycle after a read of slot 0.
       The samples read meanwhile use the old gain, and every later sample
       the new one.
   * - Gain of a sub-channel in a window
     - Engine or host write and the samples of that window
     - The order is free. Samples before the write use the old gain, all
       samples after it the new one.
   * - Accumulator port A
     - Sample read, engine read and host read
     - Samples go first. Engine and host reads use only cycles without a
       sample and outside the guard after a window start, in the order of the
       memory-access bus above.
   * - Finished accumulator page
     - Host read and a window start
     - The page is the finished page in the cycle the host read is decoded.
       A read decoded before a window start and launched after it returns the
       word of the page that has just become active. The host compares
       ``WINDOW_COUNT`` before and after the read.
   * - Beam map memory
     - Switch read and host access
     - The switch goes first. The host access takes a cycle without a switch
       read and always addresses the inactive page.
   * - Beam map pages
     - Host access and a page swap
     - The access goes to the page that is inactive when it reaches the
       memory. The host writes the map only while ``COMMAND[0]`` reads 0.
   * - Beam map page
     - Swap and the slots of a frame
     - The swap takes effect with the read of slot 0, so a frame uses one page.
   * - Active histogram bank
     - Updates of one bin on consecutive cycles
     - The pending count is forwarded, and no count is lost.
   * - Readable histogram bank
     - Host read and a bank swap
     - The swap waits for the read, which returns the bank that was readable
       when it was issued.
   * - Histogram banks
     - Bank swap and an engine pass
     - The swap waits until ``eng_busy`` is low and no update is in flight,
       so a pass counts into one bank. A swap in the cycle of a window start
       precedes the pass.
   * - ``AGC_TARGET``, ``AGC_STEP``, ``AGC_HOLDOFF``, ``agc_enable``
     - Host write and an engine pass
     - The engine takes them at the window start that begins the pass, so a
       write during a pass applies to the next pass.
   * - ``COMMAND``
     - Request written while the same request is pending
     - The two requests merge into one swap.
   * - Elastic buffer of lane N
     - Lane reset and the read side's last pops before its clear
     - The write side writes no entry while in reset, so those pops take the
       lane's own words. The port then leaves the lockstep and sends zero
       samples.
   * - Gain memories after reset
     - Initialization, engine, host and lanes
     - Engine and host wait for ``init_done``, and no port joins the lockstep
       before it.
