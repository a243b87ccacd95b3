===========================
Niwot-AGC specification
===========================

1 Design
========

Niwot-AGC receives four ports of channelized uplink samples. Each port carries
256 sub-channels at 250 Msps on four serial lanes. The block scales every
sub-channel by its own gain, saturates the result, and switches the scaled
sub-channels of the four ports onto four downlink beams. Once per window of 64
samples per sub-channel, an AGC engine measures the power of each sub-channel,
moves its gain towards a planned level, and counts the measured log-power into
a histogram.

The block is built in IHP SG13G2 at 140 MHz and processes two samples per core
cycle on each port. It consists of five hardened instances of two designs, as
the following table lists.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Design
     - Instances
     - Contents
   * - ``agc_port``
     - ``u_port0`` to ``u_port3``
     - Lane capture, elastic buffers, marker deskew, gain multiply, power
       estimator, accumulator and gain memories, beam feedthrough
   * - ``niwot_agc``
     - top level
     - Lockstep control, AGC engine, histogram, beam switch, AXI4-Lite slave,
       register block, memory-access arbiter

Partition ``u_port<p>`` receives top lanes 4p to 4p+3 as its lanes 0 to 3, and
beam b leaves the block through ``u_port<b>``. The block has two timing modes:
``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1).

2 Clocks
========

The block has the clocks in the following table. Uncertainty is given for
setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 16 32

   * - Clock
     - Source
     - Period (ns)
     - Uncertainty (ns)
     - Role
   * - ``core_clk``
     - chip PLL, north edge
     - 7.142
     - 0.2 / 0.05
     - Every register and memory of the datapath, the engines and the
       register block
   * - ``cfg_clk``
     - same PLL, 2:1 of ``core_clk``
     - 14.284
     - 0.4 / 0.05
     - AXI4-Lite slave and its side of the configuration handshake
   * - ``rx_clk_N``
     - deserializer of lane N, south edge
     - 7.998
     - 0.25 / 0.05
     - Capture of lane N and the write side of its elastic buffer
   * - ``scan_clk``
     - tester, north edge
     - 40.0
     - 0.4 / 0.05
     - Every register, in ``shift`` only

The ``rx_clk_N`` period is the fastest case, 125 MHz + 200 ppm. The four lanes
of one port share a frequency, and different ports can differ by up to
400 ppm. The lane domains are asynchronous to ``core_clk`` and cross only
through the elastic buffers and the reset synchronizers.

``cfg_clk`` and ``core_clk`` have rising edges aligned at the block pins, but
the ``cfg_clk`` tree is kept short and is not matched to ``core_clk``. Requests
and responses therefore cross between the two domains by a four-phase
handshake, with a two-stage synchronizer on the request and on the
acknowledge. Address, data and response are held stable while their level is
up. The crossing is timed as asynchronous, with a maximum delay and no hold
check, so correct operation does not depend on the insertion delay of either
tree.

Every level has a clock multiplexer in front of each of its clock trees, which
selects ``scan_clk`` when ``test_mode`` is high. A partition therefore receives
``scan_clk`` beside ``core_clk`` and its four lane clocks. Clock gates are the
kit's latch-based gate with a test enable, which ``scan_en`` holds open. The
clock trees are built to the targets in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Tree
     - Insertion from the block pin
     - Skew
   * - ``core_clk``
     - at most 5.1 ns, matched by the neighbouring blocks
     - 0.6 ns within a partition, 0.8 ns across the block
   * - ``rx_clk_N``
     - at most 1.5 ns, capture registers in the window of section 11.5
     - 0.5 ns
   * - ``cfg_clk``
     - short tree, AXI4-Lite budgets count from the pin
     - not matched to ``core_clk``
   * - ``scan_clk``, shift mode
     - not matched to the functional clocks
     - 1.0 ns within a level, 1.5 ns across the block

Shift-mode hold is repaired on each level, and a chain passes from one tree
to another only through a lock-up latch, so the ``scan_clk`` skew costs hold
delay cells and not function. Its limits bound that cost.

3 Resets
========

Each clock domain has its own reset: ``core_rst_n`` and ``cfg_rst_n`` enter at
the north edge, and ``rx_rst_n_N`` arrives with lane N. Every reset is
asserted asynchronously in its own domain and released through a two-stage
reset synchronizer of that domain. A reset reaches any other domain only
through two synchronous stages and clears state there synchronously, so no
reset pin of a ``core_clk`` register is ever driven by a lane or ``cfg``
reset. In front of its two ``cfg_clk`` stages the core reset is caught by a
reset synchronizer of the ``cfg`` domain, so that a pulse of any width
reaches the cfg side (section 3.1). In ``test_mode`` the reset synchronizers
that drive reset pins pass their input straight through.

3.1 Core reset
--------------

A core reset clears every ``core_clk`` register of the top and of the four
partitions. Through the lane reset synchronizers it also clears the write side
of every elastic buffer, so both pointers of each lane restart together.
After release, the lanes search for their markers and the ports start in
lockstep by the start-up rule of section 5.3. The memory-access arbiter writes
gain 4096 and hold-off count 0 to every address of every gain memory, one
write every second cycle, which takes 512 core cycles. It then raises
``init_done``. No port joins the lockstep or holds the common read before
``init_done``, so every sample is scaled by an initialized gain. The AGC
engine and host accesses to the partition memories also wait for
``init_done``.

Memory contents other than the gains are not cleared. The page-valid flags,
the histogram first-touch flags and the identity beam map make sure that no
stale word is used.

The cfg side catches a core reset of any width, also one given while
``cfg_clk`` is stopped, in its own reset synchronizer, which holds it until
the second ``cfg_clk`` edge after the pin rises, and takes it through two more
``cfg_clk`` stages. The AXI4-Lite slave therefore sees the reset from the
second ``cfg_clk`` edge after the pin falls until the fourth after it rises.
In that time it accepts no transaction and ends every accepted one with
SLVERR. A transaction whose acknowledge from the core reached the slave first
ends as if it had been answered just before the reset. After its own reset
the register block takes no request until it has seen the slave's view of the
reset fall and rise again with no request up, so the core never carries out a
transaction that the slave ends with SLVERR. Whatever the core wrote for such
a transaction before the reset is cleared by the reset, apart from beam-map
words, which a core reset leaves stale in any case.

3.2 Configuration reset
-----------------------

A ``cfg_rst_n`` reset clears the AXI4-Lite slave and drops any transaction in
progress without a response. The request to the core falls at once, while the
address, data and direction of the last request are held, so the core takes
either the whole request or none of it. The core side sees the reset through
a synchronizer, which can miss a pulse shorter than a core cycle, and in every
case as the fall of the request. It then drops its pending request and
response, so a transaction that spans the reset never completes later with
stale data.

A host access that the memory-access arbiter or the histogram has not yet
granted is dropped, also one that waits for ``init_done``, behind the
engine's lock or for a histogram swap. An access already granted runs to its
done pulse, and its result is dropped. The beam map takes a host access at
the edge after it is raised, so a map access always runs to its done pulse. A
write that has reached its register, its memory bus or the beam map when the
core sees the reset may therefore still land, whole, and the host reads the
word back to know whether it did. The reset itself does not affect registers,
memories, lanes or beams. The first transaction after release is accepted
normally.

3.3 Lane reset
--------------

``rx_rst_n_N`` clears the capture register and the write side of the elastic
buffer of lane N in ``rx_clk_N``. The write-side reset is asserted at once,
also without a running ``rx_clk_N``, and released on the second ``rx_clk_N``
edge after the pin. The core side samples this write-side reset, not the pin,
through two ``core_clk`` stages and clears the read pointer and the deskew
state of the lane synchronously while it is low. A pulse shorter than a core
cycle therefore clears both sides, and the read side leaves its clear only
after the write side has left reset. The write side writes no entry while
it is in reset, so the words that the read side still takes in the two
cycles before its clear are the lane's own.

The port of the lane leaves the lockstep at once, sends zero samples, and
invalidates its current accumulator page. The other ports continue without
any change to their samples. While a lane is in reset its port is not
waiting, so it never holds the common read (section 5.3). After release, the
lane searches for its marker and the port rejoins at a frame start by the join
rule of section 5.3.

3.4 Ports during reset
----------------------

The following table gives what each port does while the logic behind it is in
reset. No port accepts a transfer in that state.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Core reset
     - Configuration reset
     - Lane N reset
   * - Lane N
     - words ignored
     - running
     - words ignored
   * - Other lanes
     - words ignored
     - running
     - running
   * - Beam outputs
     - ``beam_valid`` and ``beam_frame`` low, data zero
     - running
     - zero samples from the port of lane N, others unchanged
   * - AXI4-Lite
     - nothing accepted, accepted transactions end with SLVERR
     - nothing accepted, no response
     - running
   * - ``frame_sync``
     - ignored
     - sampled
     - sampled

4 Sample format and framing
===========================

A sample is complex, with 12-bit two's complement I and Q. Each lane word is
13 bits, a marker bit above 12 data bits. The four lanes of a port carry the
components in the following table, so one word on each lane holds one even and
one odd sample, called a slot pair.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Lane
     - Contents
   * - 4p+0
     - I of the even sub-channel
   * - 4p+1
     - Q of the even sub-channel
   * - 4p+2
     - I of the odd sub-channel
   * - 4p+3
     - Q of the odd sub-channel

Slot pair k carries sub-channels 2k and 2k+1. A frame is 128 slot pairs,
sub-channels 0 to 255 in order, and the marker is set on slot pair 0 of every
frame on every lane. A window is 64 frames, so each sub-channel receives 64
samples per window. Inside the block and on the beam outputs a slot pair
travels as one 48-bit word, packed as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [11:0]
     - even I
   * - [23:12]
     - even Q
   * - [35:24]
     - odd I
   * - [47:36]
     - odd Q

5 Elastic buffers and lockstep
==============================

5.1 Elastic buffer
------------------

Each lane word is registered at the pin on its own ``rx_clk_N`` and written into
an elastic buffer of ``EB_DEPTH`` words, and ``EB_DEPTH`` is 24 (section 12.1).
The entries are flip-flops on a gated clock. Both pointers count over
2 × ``EB_DEPTH`` states and cross in Gray code through two-stage synchronizers
in each direction. The write side refuses a word while the buffer is full as
it sees it, and the read side then reports an overflow.

The requirements accept a depth of 16 to 24 words, but that is not a range
that the thresholds of section 5.2 support. At 16 their join window is 4 to 6
words, so a port whose lanes lie more than about 2.5 words apart never joins,
against the 6 words of lane skew that the requirements allow. The 10-word join
window of section 5.6 and the budget of section 12.1 hold only at 24.

5.2 Lane alignment
------------------

The read side of each lane is in one of the states in the following table.
Fills are counted in words as the read side sees them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - SEARCH
     - Pops words freely until the head word carries a marker.
   * - HOLD
     - Waits with the marker word at the head. If the fill reaches
       ``EB_DEPTH`` − 7 first, it pops the marker and returns to SEARCH.
   * - RUN
     - Pops only on the common read.

The readiness of a port is registered in the partition at edge E-3 and
decides the common read that pops at E0 (section 10). The reads that pop at
E-3, E-2 and E-1 are then still in flight. The partition counts them from its
input register of the common read and its own last two ready outputs, so the
count is 0 to 3 and falls at once after a skipped read. A lane is ready when
its fill is at least that count. The read at E0 needs no further word, because
a running lane delivers a word every ``rx_clk_N`` cycle, so at least one more
word becomes visible before E0. A port is ready when all four lanes are ready
and none is in reset.

After three cycles without a common read no read is in flight, and the top
then counts every running port as ready, whatever its ready output. A
partition sees a read two cycles after the top issues it. When its input
register of the common read has held no read for two cycles, it therefore
counts the two reads it cannot see yet, and the count is 2.

The other thresholds are given in the following table, with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Threshold
     - Fill (words)
     - Reason
   * - Join window
     - 4 to ``EB_DEPTH`` − 10
     - The join read at E0 acts on ``eb_join`` from E-3, and three common
       reads can follow it before the port's own readiness reaches the top.
       Up to three words arrive before the join read lands, so it lands
       before the lane gives up.
   * - HOLD give-up
     - ``EB_DEPTH`` − 7
     - Up to 2 written words are not yet seen, and the write side sees the
       following pops 3 ``rx_clk`` cycles late, so its view stays below
       ``EB_DEPTH``.
   * - ``eb_full``
     - ``EB_DEPTH`` − 10
     - When the hold at a frame start ends, 3 reads are in flight, 2 written
       words are unseen and 3 more arrive before the write side sees the reads
       resume, so the write side sees at most ``EB_DEPTH`` − 2 words.

A port is joinable when all four lanes are in HOLD inside the join window. A
port is waiting when no lane is in reset and not all lanes are in RUN. A port
reports ``eb_full`` when any of its lanes reaches the ``eb_full`` fill.

5.3 Lockstep read and join rule
-------------------------------

All 16 lanes are read in lockstep by one common read, because the beam switch
combines the same slot of every port. The top issues a read when at least one
port runs and every running port is ready. A joining port counts as running
from its join read until its own ``eb_run`` reaches the top. A port joins with
the read of slot 0 of a frame.

A port that is waiting but not joinable holds the common read at each frame
start, before the read of slot 0, until that port becomes joinable or a running
port reports ``eb_full``. This lets the port with the latest data rejoin after
a lane reset without draining the skew margin of the running ports. Start-up
follows the same rule with no port running, so the first read is issued when
every enabled waiting port is joinable, or when a joinable port reports
``eb_full``.

A port takes part in this rule only while its bit of ``CONTROL.port_enable``
is set and ``init_done`` is high. A port whose bit is clear never joins and
never holds the common read. Clearing the bit of a running port does not
remove it, and it stays out after its next departure from the lockstep.

5.4 Leaving and rejoining
-------------------------

A port leaves the lockstep on a lane reset, on an overflow of a running lane,
or when the markers of its four lanes disagree on a read. A read that finds a
running lane empty counts as a marker disagreement. The port then sends zero
samples, and its bit of ``STATUS.eb_run`` falls. The read that finds the
marker disagreement already carries zero samples. It re-aligns and rejoins at a
frame start. When no port runs, the slot and frame counters restart with the
next join at slot 0 of a new window.

A lane whose ``rx_clk_N`` stops without a reset runs empty within a few
cycles. Outside a hold at a frame start, the top issues a common read at the
latest after three cycles without one (section 5.2). That read finds the lane
empty, and the port leaves the lockstep with a marker disagreement instead of
stalling every port. This holds for any number of ports with a stopped lane.
The port then waits and can never become joinable, so it holds the common read
at every frame start until a running port reports ``eb_full``. The running
ports keep their samples but lose their margin for drift. The host avoids this
by clearing the port's enable bit, and a lane reset held on the stopped lane
has the same effect.

The hold at a frame start delays the running ports and the waiting port alike,
so it absorbs only a lag of the waiting port's data. A port whose data leads
the running ports by more than the join window at their frame start does not
rejoin until its lead shrinks. This happens after a lasting frequency offset,
where the port overflows, re-aligns and then stays out. Overflow and
re-alignment are the intended response to such an offset, and sustained
operation needs ports that are frequency-locked on average, as they are when
one channelizer feeds them.

5.5 Windows and pages
---------------------

The accumulator memories hold two pages, one per window parity. The page of the
current window is written by the samples while the finished page of the
previous window is read by the AGC engine and the host. A port's finished page
is valid only when the port has run at every read of that window. A port that
joins with the first read of a window therefore has a valid page, and the next
pass uses it. A page that is not valid is skipped by the engine and the
histogram, so a window in which a port joins after its first read changes no
gain of that port and adds no count. A window cut short by a restart
(section 5.4) leaves no valid page. The restarted window writes the page of the
cut window, so the finished page of the previous window stays intact for a
pass that is still reading it.

5.6 Restart and rejoin times
----------------------------

The start-up and join rules bring every enabled port into the lockstep when
the words of all enabled lanes are spread over at most 6 words at the
release, as the lane skew of the requirements allows. The join window is
``JOIN_FILL`` − ``READY_FILL`` = 10 words wide, so up to 10 words are taken.
A port whose data lags the earliest lane by more stays out, as section 5.4
describes for a lasting frequency offset. Two ports at opposite ends of
±200 ppm move apart by one word every 2,500 words (about 2,800 core cycles),
so a bench that holds such offsets for long runs past 6 words.

The following table gives the longest times from a reset release to the
first sample of every affected port at the beam outputs. A frame is 128
words, 144 core cycles at the slowest lane clock (125 MHz − 200 ppm).

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Reset
     - Core cycles
     - Steps from the release of the pin
   * - ``core_rst_n``
     - 830
     - 2 in the reset synchronizer, 514 to ``init_done``, two frames (288)
       until every lane holds its marker inside the join window at one
       frame start, 5 to the join fill and 12 from E-3 to the pin (821)
   * - ``rx_rst_n_N``
     - 320
     - 5 until the read-side clear ends, two frames (288) for the marker and
       the running ports' next frame start, 5 to the join fill and 12 from
       E-3 to the pin (310)
   * - ``cfg_rst_n``
     - 0
     - no port leaves the lockstep

Two frames are allowed because a lane that gives up its marker just before
``init_done`` or before a frame start waits for the next marker. Samples that
reach the beam outputs after a rejoin are the port's input samples in order,
with none lost and none repeated.

6 Datapath
==========

6.1 Gain multiply
-----------------

Gains are 14-bit unsigned with 12 fractional bits, so unity is 4096. Each
component x of a sample is scaled by the gain g of its sub-channel as follows,
with an arithmetic shift.

.. math::

   y = \mathrm{sat}_{12}\left( (x \cdot g + 2048) \gg 12 \right)

The saturation limits y to −2048 to 2047. A sample is an overload when I or Q
saturates.

6.2 Power estimator
-------------------

The power of a sample is I² + Q² of the input sample, before the gain, as a
24-bit value. Each sub-channel accumulates the 64 powers of a window into a
30-bit sum, which cannot wrap. The first sample of a window writes its power
without a read, and later samples read, add and write. The overload flag of
each sample is ORed into a sticky bit. Only samples of a running port
accumulate. The accumulator word is ``{1'b0, overload, sum[29:0]}``.

6.3 Memories
------------

The block contains 19 SRAM macros of the kit, as the following table lists.
Each macro sits behind its own wrapper, with the delay selects tied high, the
BIST port held inactive and the bit masks tied high.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 34

   * - Memory
     - Macro
     - Count
     - Contents
   * - Accumulator, even and odd
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - Address {page, k}, one word per sub-channel and page
   * - Gain, even and odd
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 8
     - Gain of pair k at address k (bits [13:0]), hold-off count at 128 + k
   * - Histogram bank 0 and 1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 256 bins of 32-bit counts
   * - Beam map
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - Address {page, k}, source ports of slot pair k

Gain memory port A reads the gain of every sample. Port B serves the AGC engine
and the host. Accumulator port A serves the sample read and the engine and host
reads in cycles without a sample, and port B the sample write.

7 AGC engine
============

7.1 Pass
--------

A pass starts at a window start when ``init_done`` is high, the engine is idle
and at least one port has a valid finished page. The engine then takes the
finished page, the page-valid flags, ``AGC_TARGET``, ``AGC_STEP``,
``AGC_HOLDOFF`` and ``CONTROL.agc_enable``, and holds them for the whole
pass, so a register write takes effect at the next pass. A window start that
finds the engine busy starts no pass.

For each slot pair k the engine reads accumulator word k on every partition
bus, each read in a cycle without a sample, and reads the word of the next
pair ahead. For each port with a valid page it then reads the gain and the
hold-off count of both sub-channels, updates them, and writes both back. The
read, update and write of one pair are atomic against host writes to that
partition's gains and hold-off counts (section 7.6). The log-power of every
sub-channel of a valid page goes to the histogram.

When ``agc_enable`` was 0 at the window start, the pass reads only the
accumulators. It makes no gain or hold-off access and holds no lock, while
the histogram still counts every sub-channel of a valid page.

``eng_busy`` rises on the edge after the window start that begins a pass and
falls when the last histogram result of the pass has left the engine.

7.2 Log-power
-------------

The window sum S of a sub-channel is reduced to an 8-bit log2 with 5 integer
and 3 fractional bits. S = 0 gives P = 0. Otherwise e is the position of the
leading one (0 to 29), m is the three bits below it, with zeros shifted in when
e < 3, and P = 8e + m. The largest sum, 2²⁹, gives P = 232.

7.3 Planned gain
----------------

The distance D = ``AGC_TARGET`` − P is signed. One unit of D is 1/8 of an
octave in power, which is 1/16 of an octave in gain, so the planned gain is

.. math::

   G_\mathrm{plan} = \min\left(16383,\ \mathrm{MANT}[D \,\mathrm{mod}\, 16]
   \cdot 2^{\lfloor D/16 \rfloor}\right)

where a negative power of two is a right shift that truncates. The mantissa
table MANT[f] = round(4096 · 2^(f/16)) holds the values in the following table.

.. list-table::
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - MANT
     - 4096
     - 4277
     - 4467
     - 4664
     - 4871
     - 5087
     - 5312
     - 5547
   * - f
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - MANT
     - 5793
     - 6049
     - 6317
     - 6597
     - 6889
     - 7194
     - 7512
     - 7845

Any D of 32 or more saturates at 16383.

7.4 Update rule
---------------

With the sticky overload bit ovl of the window, the gain G and the hold-off
count H of a sub-channel are updated as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Condition
     - New gain
     - New hold-off count
   * - G > G\ :sub:`plan`
     - G\ :sub:`plan`
     - as below
   * - G ≤ G\ :sub:`plan`, H = 0 and no overload
     - min(G + ``AGC_STEP``, G\ :sub:`plan`)
     - 0
   * - G ≤ G\ :sub:`plan`, otherwise
     - G
     - as below

The new hold-off count is ``AGC_HOLDOFF`` after a window with an overload,
and otherwise H − 1, stopping at 0. A gain above plan is therefore cut at once,
while a gain below plan rises by at most one step per window and never while
the hold-off count is above zero.

7.5 Timing of a gain change
---------------------------

The engine writes the new gains during the window that follows the measured
one, at a cycle that depends on the free cycles of that window and on host
accesses. A sample of that window is therefore scaled by either the old or the
new gain of its sub-channel. Once the samples of a sub-channel use the new
gain, they keep it. The sticky overload bit of such a window follows the gain
that each sample actually used. In the testbench a pass takes about 23.5 core
cycles per slot pair, about 3,000 cycles in all, well inside the limit of
section 12.2.

7.6 Memory-access arbiter
-------------------------

The top reaches each partition's memories through its own memory-access bus.
The arbiter of each bus works by the following rules.

- An engine request is first granted into a holding register of its bus and
  leaves from there, so the grant does not depend on the late free-cycle
  decision. While the register is full it owns the bus, and requests leave in
  the order they were granted.
- A waiting host request claims its bus ahead of the engine's next request,
  and goes out once the holding register is empty.
- A host write to a partition waits while an engine read, update and write of
  that partition has begun, from the grant of the engine's gain read to the
  launch of its hold-off write. A host write that claims the bus before that
  grant goes out ahead of the engine's read, so the update starts from the host
  value. Host reads are never held by the engine's lock.
- The engine releases its lock for two cycles between pairs, so a waiting host
  write gets the bus.
- An accumulator read, by the engine or the host, is launched in the cycle
  after the lockstep control launched a slot with no common read
  (``lock_read`` low), so the decision rests on registers alone. The
  partition takes it to accumulator port A straight from its input register,
  so the read falls in that slot's E1, and holds its data one cycle longer to
  keep the five-cycle bus latency. No accumulator read is launched in the
  cycle of ``window_start`` or the 8 cycles that follow it, to keep it away
  from the last sample writes of the finished page.
- No request follows a write in the next two cycles. A gain write waits
  while gain port A reads its word at the same edge, which a restart can
  make two edges in a row (section 5.4), so the held write never meets
  another request. The initialization writes of section 3.1 come every
  other cycle, because no common read comes before ``init_done``.

The initialization of the gain memories after a core reset is given in
section 3.1.

8 Histogram
===========

The histogram has two banks of 256 bins. The engine's log-power results are
counted into the active bank by a read, increment and write. The increment
takes two cycles, the low half of the count in the first and the high half,
chosen by the low half's carry, in the second, so a count is written at the
fourth edge after its result is registered. Up to three counts of earlier
results can still be in flight when a bin is read, and the newest one for that
bin is forwarded to its update, so results can arrive on consecutive cycles
without loss. Each bin of each bank has a first-touch flag. The first count of
a bin after its bank became active writes 1 without the read, and a host read
of a bin that was not touched since then returns 0. A reset clears every flag.

A bank swap is requested by ``COMMAND[1]``. It is performed in the first
cycle in which ``eng_busy`` is low, no result is in the update pipeline and no
host read of the readable bank is in progress. The active bank then becomes
readable, the flags of the new active bank are cleared, and the request
clears. A swap can fall in the cycle of a window start, before ``eng_busy``
rises, and the pass then counts into the new active bank. Every pass
therefore counts into one bank, so a readable bank holds 1,024 counts per
window of four valid ports.

9 Beam switch
=============

For each slot pair the beam switch selects the source port of each beam. The
map memory holds two pages of 128 words, and word k holds the sources of slot
pair k in the layout of the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [2b+1:2b]
     - source port of beam b for the even sub-channel
   * - [8+2b+1:8+2b]
     - source port of beam b for the odd sub-channel

After reset the switch uses the identity map (beam b from port b) and does not
read the memory. The host writes the inactive page. A swap is requested by
``COMMAND[0]``. A ``frame_sync`` pulse arms the swap when it is registered
while the request is pending, and a pulse registered before the request is
written has no effect. A pulse registered at edge R arms the swap from edge
R + 1, so the first common read of slot 0 whose E-2 edge (section 10) is R + 1
or later takes the new page. The inactive page then becomes active, the
identity map ends, and the request clears. Every slot of a frame therefore uses
one page. While no port runs there is no read of slot 0, and an armed swap
waits. ``beam_valid`` is high for each slot pair that had a common read, and
``beam_frame`` marks slot pair 0.

10 Latency
==========

A sample moves through the core_clk registers in the following table. The read
edge E0 is the edge that moves the word out of the elastic buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Register
     - Place
   * - E-3
     - lane readiness and join status (``eb_ready``, ``eb_join``)
     - partition
   * - E-2
     - common read, slot, page and join
     - top
   * - E-1
     - input register of the lockstep control
     - partition, north band
   * - E0
     - elastic-buffer output word, gain memory port A clocked
     - partition, lane band
   * - E1
     - sample and gain memory output
     - partition, datapath band
   * - E2
     - multiply, partial products
     - partition, datapath band
   * - E3
     - multiply, full product
     - partition, datapath band
   * - E4
     - rounded and saturated sample, overload
     - partition, north band
   * - E5
     - repeater register of each port's samples
     - top, between the partition and the centre
   * - E6
     - beam switch output
     - top, centre of the strip
   * - E7
     - beam feedthrough, north register
     - partition, north band
   * - E8
     - beam output register
     - partition, south edge

The output changes after E8. The latency from the elastic-buffer read to the
pin is 9 core cycles on every port, against a limit of 10. The 9 cycles count
the edges E0 to E8 with both included, and E8 follows E0 by 8 cycles. The plan
kept two spare cycles for repeater registers on long top-level routes, and the
routed top used one of them (run record R05): the samples of the west and east
partitions arrive at the centre of the strip through about 2.4 ns of wire.
The map memory is read one cycle later to match, so page swaps keep their
timing against the common read.

11 Floorplan
============

11.1 Size
---------

The two designs synthesize to the sizes in the following table, counted by
sign-off on the netlists of the release run R20. Counts are standard cells
without the mapping buffers, which the floorplan removes. The first estimates
are those of the plan.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Design
     - First estimate (cells)
     - Synthesized (cells)
     - Placed and routed (cells, R20)
   * - ``agc_port``
     - about 16,000
     - 15,055
     - 20,232
   * - ``niwot_agc``
     - about 12,000
     - 19,546
     - 31,418

The top exceeds its first estimate because of storage the estimate left out:
the AGC engine's per-port read and result buffers, the histogram's 512
first-touch flags and its forwarding path, the beam switch, the arbiter's
holding registers (section 7.6) and the read registers at its input. The
block of four partitions and the top comes to 79,766 cells at
synthesis against the plan's about 76,000. Nothing was added or removed to
reach a size.

11.2 Partition
--------------

The partition outline is set by the flow. Its width is that of macro row A,
two accumulators (702.83 × 136.97 µm each) with a 200 µm corridor between
them, and its height gives 52% utilization of the cells with tie cells and the
macros over the core area. With the frozen netlist the flow builds a core of
1,606.08 × 684.18 µm inside a 12 µm margin east and west and a 15.12 µm
margin north and south, so the die is 1,630.08 × 714.42 µm (1,164,560 µm²,
record R13, against the specification's goal of at most 1,170,000 µm²). After
scan replacement and placement the utilization is 57.2% (R13).

The core is divided into the bands in the following table, from north to
south. The macro rows keep their height, and the three logic bands share the
rest in the planned proportions of 1 : 2 : 2.

.. list-table::
   :header-rows: 1
   :widths: 22 15 63

   * - Band
     - Height (µm)
     - Contents
   * - North band
     - 81.3
     - Top-interface registers, accumulator read-modify-write, memory-access
       bus
   * - Macro row A
     - 137
     - Both accumulators, orientation MX, pins facing north
   * - Macro row B
     - 137
     - Both gain memories (419.95 × 136.97 µm each), orientation R0, pins
       facing south, each centred under its own accumulator
   * - Datapath band
     - 162.6
     - Gain capture, multiply, saturation, squares
   * - Lane band
     - 162.6
     - Lane capture, elastic buffers, synchronizers, deskew, beam output
       registers

The even parity lies on the west half and the odd parity on the east half.
Cell rows are cut under every macro and a 10 µm halo around it. A check of
the placed partition on its earlier outline still found rows inside the halo
of the west accumulator (run R03), and this is open.

The SRAM abstracts block Metal1 to Metal4, so north-south wires cross row A
only through the corridor. The plan's 80 µm corridor left about 200 tracks
there, and the first global route overflowed on every routing layer over the
two macro rows. The corridor was therefore widened to its present width, and
the partition then routes globally without overflow.

Lanes 0 to 3 are pinned west to east on the south edge in deserializer order,
each clock pin amid its own lane's data pins, and the beam pins lie in the
middle of the south edge. Every pin that meets the top is on the north edge.

11.3 Block
----------

The flow builds the die from the partition outline. The four partitions stand
in a row 50 µm above the south edge, with 30 µm channels between them and
20 µm at each end, and the top logic fills a 400 µm strip to their north.
With the partition outline of section 11.2 this gives a die of
6,650.3 × 1,164.4 µm (7.74 mm²) and a core margin of 10 µm. Seven rows
between the south edge and the partitions hold the lane and beam ports' own
buffers, straight under the partition pins they feed (case C8). Lanes, lane
resets and beams leave on the south edge in the neighbours' pin order, and
clocks, ``core_rst_n``, ``cfg_rst_n``, ``frame_sync``, AXI4-Lite and the scan
ports on the north edge.

11.3.1 Data flow
~~~~~~~~~~~~~~~~

Each partition exchanges the signals in the following table with the top's
units, counted from the partition's port list. The AGC engine reaches the
partitions only through the memory-access arbiter.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top unit
     - From the partition
     - To the partition
     - Total
   * - Beam switch (``smp_data``, ``smp_valid``, ``beam_in_*``)
     - 49
     - 50
     - 99
   * - Memory-access arbiter (``mem_*``)
     - 65
     - 45
     - 110
   * - Lockstep control (``eb_ready``, ``eb_join``, ``eb_wait``,
       ``eb_run``, ``eb_full``, ``lock_*``)
     - 5
     - 11
     - 16
   * - Control and status registers (``eb_overflow``, ``eb_misalign``,
       ``smp_ovl``)
     - 3
     - 0
     - 3
   * - Total
     - 122
     - 106
     - 228

Clocks, resets, test controls and the eight scan links come on top. The beam
switch and the arbiter serve all four partitions, so the buses of the west
and east halves meet at the centre of the strip, and 2 × 228 = 456 signals
cross its centre line, with the lockstep control's broadcasts and the scan
links. The memories have links of their own. The histogram meets the AGC
engine through 10 signals and the control and status registers through 45
(bank swap and the host's 32-bit reads), and the map memory meets the beam
switch through 41.

11.3.2 Horizontal tracks
~~~~~~~~~~~~~~~~~~~~~~~~

Every horizontal wire of the top runs in the strip. The partitions' abstracts
block Metal1 to Metal5, TopMetal1 runs north and south, and the memories block
Metal1 to Metal4. The strip's horizontal layers are Metal3 and Metal5, each on
a 0.42 µm pitch. Global routing keeps half of Metal3 and 15% of Metal5 in
reserve (section 11.4), which leaves 3.2 tracks for each micron of strip
height, or 1,253 tracks in the 390 µm of core above the partitions. The
busiest column lies just east of the centre line, where the memories' 96
links join the 456 signals of the partitions' buses. These 552 signals take
172 µm of height, and the rest of the column's tracks serves the shared
logic's own wiring and the clock trees, and leaves the route stage's
repairs room for their repeaters.

11.3.3 Memories and logic
~~~~~~~~~~~~~~~~~~~~~~~~~

A memory in the strip takes its height out of the horizontal tracks of every
column that it covers, so the memories stand where the fewest buses pass.
The two histogram banks stand at the east end of the north edge, 60 µm
apart, and the map memory (236.8 µm wide) 60 µm west of them, all three
with their pins facing south. The map reaches 93 µm over ``u_port2``'s east
end, east of that partition's last pins, so only ``u_port3``'s buses pass
under the memories.

The beam switch, the arbiter, the AGC engine and the lockstep control sit at
the centre of the strip. Each port's repeater registers (stage E5) and the
arbiter's holding and read registers for that port stand between the
partition's pins and the centre. The AXI4-Lite slave sits near its pins.
Placement spreads the logic to a density of 0.45, so that its own wiring
leaves the buses their tracks.

11.3.4 Height
~~~~~~~~~~~~~

The strip's height is the smallest at which placement meets setup and
global routing has no overflow, both after placement and in the route
stage, after the clock trees and with the route stage's repairs. The
following table gives the trials of run record R24 with the plan of this
section. At 350 µm the route stage's 1,664 repeaters left three gcells just
west of the centre one track short, and at 375 µm placement missed setup
by 0.121 ns, so the strip is 400 µm.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 25 25

   * - Strip (µm)
     - Die area (mm²)
     - Setup at placement (ns)
     - Overflow after placement
     - Overflow in the route stage
   * - 400
     - 7.74
     - +0.194
     - 0
     - 0
   * - 375
     - 7.58
     - -0.121
     - 0
     - 0
   * - 350
     - 7.41
     - -0.038
     - 0
     - 3 gcells, route stage stopped
   * - 325
     - 7.25
     - -0.406
     - 0
     - not run
   * - 300
     - 7.08
     - -0.268
     - 1,026
     - not run

11.4 Layers and power
---------------------

Partitions route signals on Metal1 to Metal5, with their power grid on Metal5
and TopMetal1 and supply pins on TopMetal1. The partition's TopMetal1 straps
are 4 µm wide at a pitch of 75.6 µm and reach the Metal1 rails through via
stacks two cuts wide. Its Metal5 straps, 1.6 µm wide, run east and west in
pairs every 75.6 µm (20 rows), each VDD and VSS strap in the middle of one
of two adjacent rows. They stay clear of the rails, so that no via stack of
the other net passes through them, and join the TopMetal1 straps where they
cross. Over the memories, Metal5 straps at 20 µm cross the memories'
Metal4 supply pins. The top routes signals up to
TopMetal1 and reaches the partitions' supply pins from TopMetal2, which carries
power only. The top's TopMetal1 straps stand at the partition pitch over 24
(69.17 µm), each VSS and VDD pair 6 µm apart and centred in every channel, so
that both nets of each partition join the strip's grid (case C8).

The following table gives the top's signal layers and what each carries.
Global routing keeps part of each layer in reserve, for pin access and to
shorten detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Layer
     - Direction
     - Reserve
     - Use at the top
   * - Metal2
     - north-south
     - 65%
     - Pin access and local wiring
   * - Metal3
     - east-west
     - 50%
     - Local wiring and the strip's buses
   * - Metal4
     - north-south
     - 15%
     - Crossings of the strip's buses between Metal3 and Metal5, and the
       drops to the partitions' pins
   * - Metal5
     - east-west
     - 15%
     - The strip's long buses, at under half the resistance and capacitance
       per micron of Metal2 to Metal4
   * - TopMetal1
     - north-south
     - 15%
     - Power straps, and the only signal layer over the partitions

Global routing gives the 10% of nets with the least slack first choice of the
less resistive upper layers, which takes the readiness loop (the partitions'
``eb_*`` to the lockstep control and back, 2.5 mm along the strip) onto
Metal5.

11.5 Clock trees
----------------

Each clock tree is built from its multiplexer output as a buffer tree of
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with an
``sg13g2_buf_16`` root, clusters of up to 8 sinks within 100 µm, and buffers
up to 200 µm apart. At the top each cluster is driven by an ``sg13g2_buf_4``,
the smallest buffer that keeps the clock pins under the 150 ps slew limit at
the heaviest cluster (79 fF at the typical corner). Clusters can reach past
their 100 µm, and a cluster whose net reaches over 300 µm in half-perimeter
gets an ``sg13g2_buf_8`` (design review C32). The tree is not routed
around obstructions, because detours round the macro rows more than doubled
the ``core_clk`` skew. Four groups are then taken off their leaf nets and
tapped back onto the built tree at the buffer whose arrival is nearest their
target, within 0.04 ns, with an ``sg13g2_buf_8`` leaf buffer for each
register group of more than one register and for the core reset
synchronizer's last stage. A group that the corrections leave outside the
tolerance returns to the taps of its nearest round. The groups and their
targets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Group
     - Target
     - Reason
   * - SRAM macros
     - 0.4 ns before the registers at their pins
     - SRAM read path and macro input hold (section 12.3)
   * - Lane capture registers
     - 0.4 ns under the lane tree's latest register, 0.6 to 0.82 ns, leaf
       buffer size chosen for the nearest arrival
     - Lane capture window (section 12.4)
   * - Beam output registers
     - 0.02 to 0.1 ns after the mean ``core_clk`` arrival
     - Beam output hold (section 12.5)
   * - The core reset synchronizer's last stage (top only)
     - 0.3 ns before the mean ``core_clk`` arrival of the top's registers
     - The core reset's path across the strip into the partitions (design
       review, case C20)

In the top each partition clock pin is fed through a chain of
``sg13g2_buf_2`` until the pin arrival plus the partition's own insertion
meets the mean arrival of the top's registers. Where even the pin's own
driver is too late, ``sg13g2_buf_2`` in series after the core clock mux delay
the top's register tree until the latest pin meets its target (record R11).
The tree's estimates take the clock wires' resistance and capacitance from
the layers that routing gives them.

In shift mode every register is clocked by ``scan_clk`` through its clock
multiplexer. Both levels hold ``scan_clk`` against placement's repair and
build it as a tree of its own at the clock tree stage. The partition gives each
of its five multiplexers' test inputs a driver and ``sg13g2_buf_2`` chains until
the registers behind them meet a common shift-mode target (0.546 ns of spread,
record R18). The top runs a trunk of ``sg13g2_buf_8`` along the partitions'
north edge, with a driver beside each partition pin and multiplexer test
input, and chains until each partition pin plus the partition's own insertion
meets the mean shift-mode arrival at the top's registers, less the 0.44 ns
by which the partition's registers see ``scan_clk`` after its ``core_clk``
(record R18: the groups within 0.066 ns, and 0.482 ns over the top's
registers, since the core reset synchronizer's last stage leads by 0.3 ns in
shift mode too).

The partition's tree of the release run R20 gives the figures in the
following table at the slow corner, read by the clock targets check
(``checks/clock_targets.py``) from the routed database with its extraction at
the slow corner's wire capacitance, against the targets of section 2 and of
the table above. Insertion is the latest late arrival, and skew the spread of
the arrivals taken midway between early and late.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Measured (ns)
     - Met
   * - ``core_clk`` insertion, from the partition pin
     - 1.582
     - yes
   * - ``core_clk`` skew
     - 0.206
     - yes
   * - SRAM lead
     - 0.398 to 0.415
     - yes
   * - Lane capture insertion
     - 0.782 to 0.811
     - yes
   * - ``rx_clk_N`` insertion, from the partition pin
     - 1.211 to 1.259
     - yes
   * - ``rx_clk_N`` skew, lanes 0 to 3
     - 0.428, 0.407, 0.412, 0.406
     - yes

The lane capture registers must lie between two limits: their insertion
below about 0.9 ns (section 12.4) and the lane skew of 0.5 ns below the
lane tree's latest register. As the tree builder made it, each lane tree put
its gated elastic-buffer registers 1.2 to 1.35 ns behind the pin, with
single-load buffers ahead of the entry gates, which left about 0.06 ns
between the two limits; three settings of the capture target (R10, R14 and a
trial) each missed one side. The clock tree stage therefore takes out every
inner lane tree buffer whose loads its driver can take within the fanout
limit and 200 um (a clock gate keeps its root buffer), and cuts the delay
chain ahead of the lane's other registers while they stay 0.06 ns later than
the gated ones. The latest lane register then lies near 1.2 ns and the
window is about 0.15 ns wide. Since the taps of a lane tree lie about
0.11 ns apart, each capture group's leaf buffers take the size, from
``sg13g2_buf_2`` to ``sg13g2_buf_16``, that brings the group nearest its
target. Routing can still move a lane's gated registers later and one
capture leaf earlier, so the ECO on the routed database measures each
lane's skew on its extraction. While the skew is over 0.47 ns, it sizes the
leaf buffer of the earliest capture register down a step, and it keeps the
step only while the capture insertion stays under 0.87 ns.

12 Budgets
==========

12.1 Elastic-buffer depth
-------------------------

The depth follows from the earliest lane of the fastest port. The read follows
the slowest port, whose latest lane stays near the ready count of section 5.2,
while the fastest port gains words at the difference of the two rates. The
contributions are given in the following table for the exit run of 30,000 core
cycles with one port at +200 ppm and another at −200 ppm.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Words
   * - Reads in flight, the highest ready count of the latest lane
     - 3
   * - Words written to the latest lane and not yet seen by its read side
     - 2
   * - Inter-lane skew
     - 6
   * - Drift, 400 ppm of 26,783 lane words in 214.3 µs
     - 10.7
   * - Fill of the earliest lane
     - 21.7
   * - Pops not yet seen by the write side (three ``rx_clk`` cycles)
     - 3
   * - Fill as the write side sees it, every term at its maximum
     - 24.7

The write side refuses a word when its own view reaches ``EB_DEPTH``. In the
exit run on 12 seeds the view peaked at 23 words, and the read side's at 20.
The same run refused a write at cycle 29,837 at depth 23 and at cycle 27,063
at depth 22, one word of drift apart. The depth is therefore set to 24, the
largest accepted, with Gray pointers over 48 states. It keeps one word beyond
the measured peak, about 2,800 cycles of drift at 400 ppm. The sum of the
maxima reaches 24 about 2,000 cycles before the end of the run. No run has
shown every term at its maximum at once, and that alignment is not excluded.

12.2 AGC engine time
--------------------

A window is 8,192 reads. At the slowest port rate of 125 MHz − 200 ppm it
lasts 9,178 core cycles, which leaves 986 cycles without a sample. One
accumulator read per such cycle reaches all eight accumulators of the block at
one address, so a pass needs 128 of them. A pass must end within 9,000 cycles
of the window start.

12.3 SRAM read path
-------------------

Every memory output is registered at the macro pins. The read path binds the
core cycle, as the following table shows for the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 7.142
   * - 2P 256x32 clock to output
     - −5.34
   * - 5% derate of the clock to output
     - −0.27
   * - Setup uncertainty
     - −0.2
   * - Setup of the scan flip-flop (``sg13g2_sdfrbp_1``)
     - about −0.35
   * - Slack with equal clocks
     - about 0.98

The macro clock lead of section 11.5 raises this slack to about 1.38 ns. The
macro inputs need up to 1.05 ns of hold at the slow corner, about 0.77 ns more
than the paths provide at equal clocks. The clock lead covers about half of it, and
hold repair adds delay cells for the rest.

12.4 Lane capture window
------------------------

Lane data changes from 1.0 to 4.4 ns after the ``rx_clk_N`` edge at the pin.
The capture register must take the old word before 1.0 ns, so its clock
insertion plus its hold time and the 0.05 ns hold uncertainty must stay below
1.0 ns. This sets the upper end of the capture window of section 11.5. Setup is
not critical, because with zero insertion the path from pin to register still
has 7.998 − 4.4 − 0.25 − 0.35 = 3.0 ns.

12.5 Beam output hold
---------------------

The beam output registers drive the pins directly. At the fast corner their
clock to output is 0.20 ns, against 0.35 ns needed for the output hold and its
uncertainty. The registers are therefore clocked after the mean clock arrival
(section 11.5), and hold repair adds delay cells between them and the pins for
the rest. The output hold is to be measured in the sign-off run.

12.6 Gray pointer buses
-----------------------

Each Gray pointer bus, in either direction, reaches its first synchronizer
stage with a bit skew within 1.0 ns and no bit later than 6.0 ns. A
synchronizer then samples either the old or the new pointer value, never a
mix of two steps.

12.7 Static IR drop
-------------------

The drops of the two levels add, so each level is allowed 1.5% static IR drop
per rail and their sum stays within the 3% of the block.

13 Reference model
==================

The reference model ``model/niwot_model.py`` computes every beam output
sample, overload flag, power sum, gain and hold-off update and histogram count
from the lane words and the register writes, window by window. Between two
windows it stands where the engine's pass has ended and the next window has
not begun. It gives for every window both the gain at the window start and the
new gain, with the output of every sample under each, and it takes from the
testbench the frame at which a sub-channel switched where that decides the
sticky overload bit. ``python3 model/test_model.py`` checks it against
hand-computed cases.
