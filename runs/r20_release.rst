======================================
R20 Release run of release 1.1
======================================

``make signoff NUM_THREADS=6`` was run on a clean clone of commit 7123497,
with ``build/`` empty, on the 15-core build machine (47 GB), from 04:58 to
06:30 UTC (1 hour 32 minutes, 5,497 s). It built both levels from synthesis, ran a whole
``signoff run --record`` of each, the own checks, the scan check and shift
simulation on the routed netlists, the pin order and every hand-off view.
Each figure below comes from this run unless trial T1 or R19 is named.
R19, the run before it on commit edabd6c, signed both levels off but read
flat timing one endpoint short (record R19).

Verdicts
========

.. code-block:: text

   agc_port   SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels, faults, record)
   niwot_agc  SIGNOFF PASS, 30 checks passed (not applicable: frozen, rebuilt, faults, record)

Every own check passed: Gray buses 17 of 17 at each corner, four-state
simulation 21 of 21, flat timing 80 of 80, clock targets 45 of 45,
floorplan targets 19 of 19, scan links 30 of 30 (partition) and 91 of 91
(top), scan shift through 16 of 16 chains, and the pin order of both levels
6 of 6. Every hand-off view was built.

Changes since release 1.0
=========================

Release 1.0 is R18 on commit b2b8f6c. The following changes went into
release 1.1, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Reason
   * - Elastic buffer: no entry is written while the write side is in
       reset (fddd3a2)
     - The new run ``reset_repeat`` (seed 3, ±200 ppm) failed at both
       levels: a lane 8 reset at core cycle 9,754 left port 2's slot pair
       38 with its even I zero at cycle 9,764 (design review C23). The
       write side in reset kept its count at 0 and clocked the cleared
       capture word into entry 0, which the read side popped in the two
       cycles before its clear. The fix changes no start-up, join or leave
       rule and no reset behaviour at a port, so no review of a rule was
       needed; the specification (section 3.3) and the interface (access
       ordering) now state that the write side writes nothing in reset.
   * - Repeated-reset runs (ed402f5) and restart bounds (specification,
       section 5.6)
     - R18's open question about port 2's restart (design review C22).
   * - Tests for surviving mutants (af0c8da)
     - Three of R18's survivors are killed (below).
   * - Scan link check (663c181)
     - The hold false paths through scan links inside one clock had no
       proof (design review C24).
   * - Top fill only near cells, patience 2 (3b9d2cb, f895b17)
     - The top's drc passed its time-out on a slower machine (design
       review C25).
   * - A delay cell at each partition lane reset pin of the top (7123497)
     - R19's flat timing read shift-mode removal -0.011 ns at the fast
       corner into a lane reset synchronizer of ``u_port0`` (record R19).

The fix entered the layout by a rebuild from synthesis, not by an ECO. It
changes the enable cones of the 96 entry clock gates of the partition,
which synthesis merges with the write-address decode, so an ECO would have
needed a hand-made patch of those cones and a frozen sign-off of its own,
while the release run rebuilds every stage from a clean checkout anyway.

Cell count by RTL module
------------------------

The following table gives the generic cell count of each module that
changed, from ``make module-cells`` on commits 18448db and 7123497 (a
synthesis that keeps the hierarchy). Every other module of both levels
has the same count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Module
     - Instances
     - Release 1.0
     - Release 1.1
   * - ``elastic_buffer``
     - 4
     - 4,869
     - 4,889
   * - partition total
     -
     - 15,459
     - 15,479
   * - top total (partitions apart)
     -
     - 14,150
     - 14,150

Sign-off figures
----------------

The following table sets the release runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R18 (release 1.0)
     - R20 (release 1.1)
   * - Partition setup, hold (ns)
     - +0.047, +0.033
     - +0.127, +0.049
   * - Partition cells at synthesis, placed
     - 15,074, 20,314
     - 15,055, 20,232
   * - Partition cell area (um2)
     - 366,572
     - 366,286
   * - Partition power (mW), IR drop
     - 51.6, 0.33%
     - 51.5, 0.31%
   * - Partition coverage, lines and branches
     - 99.4%, 98.9%
     - 99.4%, 98.9%
   * - Partition mutants, all and control
     - 27 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Top setup, hold (ns)
     - +0.109, +0.066
     - +0.040, +0.050
   * - Top cells at synthesis, placed
     - 19,546, 31,589
     - 19,546, 31,418
   * - Top cell area (um2)
     - 507,794
     - 505,147
   * - Top power (mW), IR drop VDD and VSS
     - 263.2, 0.246%, 0.252%
     - 262.8, 0.242%, 0.226%
   * - Top coverage, lines and branches
     - 98.9%, 98.3%
     - 98.9%, 98.3%
   * - Top mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Top drc, lvs (s)
     - 6,383, 671
     - 1,183, 478
   * - Flat timing
     - 80 of 80
     - 80 of 80
   * - Flat func setup, slow; func hold, fast (ns)
     - +0.048, +0.056
     - +0.040, +0.050
   * - Flat shift hold, slow and fast (ns)
     - +0.228, +0.047
     - +0.116, +0.021
   * - Gray bit skew, latest bit, slow (ns)
     - 0.412, 2.607
     - 0.388, 2.524
   * - Clock targets
     - 45 of 45
     - 45 of 45
   * - Block core_clk skew (ns)
     - 0.535
     - 0.556

Function outside the fix
------------------------

Sign-off's ``rtl`` check proved the partition's final netlist equal to the
new RTL, 172 of 172 outputs and 2,939 of 2,939 register next states, and
the top's, 241 of 241 outputs and 3,709 of 3,709 register next states,
so the equivalence of each new netlist with the new RTL was decided in
full. Its ``equiv`` check proved each final netlist equal to its
synthesized one, and ``gatesim`` ran the whole bench on both netlists of
both levels from three random starts and from all ones. The scan shift
simulation passed through 16 of 16 chains of the routed netlists.

Repeated resets
===============

Three runs were added, so the bench has its limit of twelve:
``core_reset_repeat`` with seeds 1 (±100 ppm) and 2 (±200 ppm), and
``reset_repeat`` with seed 3 (±200 ppm), which applies three configuration
resets and a reset of each of the 16 lanes alone. The core resets fall
while the lanes search, while every port waits, with the markers held,
at the join, during a host access, at a histogram swap and inside an
engine pass. After each one the bench checks the restart bound of the
specification (section 5.6), the output against the model, the beams'
alignment, lost samples and the answer to an access in the first cycle
after release.

The bench's ppm offsets are lasting, so the ports' data drift apart. The
runs give the port with the latest data the faster clock and reverse the
offsets every 1.25 words of drift, so that the spread over all lanes stays
at 6 words, and a core reset released at a larger spread stops the run as
an error of the bench. R18's probe had held the offsets for the whole run,
and its later resets came at a spread of 11 words, beyond what the
requirements give and the join window takes (design review C22).

Measured restart times, in core cycles from the reset pin's release:

.. code-block:: text

   core resets, seeds 1 and 2          554 .. 629    (bound 830)
   lane resets, seed 3                  21 .. 154    (bound 320)
   configuration resets                 no port left the lockstep
   12 further seeds, outside the bench 525 .. 655 and 21 .. 169

No restart came near its bound, so the two-frame case of section 5.6 was
not reached, and no spread between 6 and 10 words was run.

Surviving mutants
=================

The mutant draw numbers the mutants of release 1.1's RTL, which moved
some of them since R18. The following table gives each survivor of R18
and of R19 with the test that now catches it or the reason that none does.
Each reason is an argument, not a proof.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mutant
     - Change
     - Test or argument
   * - partition 11 (R18)
     - lane 1 functional clock inverted at its multiplexer
     - Caught. ``cfg_reset`` now changes the lane words at both ends of
       their input window, 1.0 and 4.4 ns after the rise (interface,
       section 1.2), with the lane clocks' duty cycle unchanged.
   * - partition 13 (R18)
     - lane 0 capture register never reset
     - Caught. ``test_mode`` resets lane 0 alone while it sends words with
       the marker set and checks that the port rejoins on real data
       (specification, sections 3.3 and 3.4).
   * - partition control 100 (R18)
     - core reset stuck inactive at lane 3's write-side reset
     - Caught. ``agc_host`` applies an 8-cycle core reset with the write
       pointers in the upper half of their states and checks that every
       port restarts within 830 cycles with output equal to the model.
   * - top 5
     - ``u_engine.x2_valid`` never reset
     - Argument: it reloads from ``x1_valid``, which is reset, at every
       clock, so it differs only across a reset with no clock edge, and
       the stale cycle then writes buffered words that are refilled
       before use.
   * - top 10
     - ``u_beam_switch.access_busy`` stuck at 0
     - Argument: a host map access still runs once with the same data and
       only waits longer for a cycle without a switch read. The interface
       leaves that wait free (AXI4-Lite behaviour, access ordering).
   * - top 15
     - a lane clock multiplexer's test input inverted
     - Argument: it acts only in test mode, where the falling edge takes
       the word that the next rising edge would, one cycle early; the
       marker deskew absorbs one word less skew. Scan is not in the RTL.
   * - top 32
     - ``gain_full`` stuck at 1 for port 2
     - Argument: responses return in request order, and a pair's reads are
       issued only after the previous pair has cleared both flags, so
       ``hold_full`` already implies the gain response.
   * - top control 98 (R18: 100)
     - ``eng_wmask`` arm never taken
     - Argument: the mask travels with the write enable and is used only
       as write enable and mask together, so it differs only while the
       enable is low.
   * - top control 105 (R18: 107)
     - ``overflow_error`` ignores a lane clear in port 1
     - Open. It differs only when an overflow meets the first cycle of a
       lane reset of the same port, where it sets ``EVENTS`` overflow.
       The specification does not say which of the two is reported then.
   * - top control 106 (R18: 108)
     - lane write count bit 4 flips on a refused write
     - Argument: a write is refused only in an overflow, where the port
       leaves and re-aligns, and the pointers agree again at the next
       accepted write. A trial with a lane overflowing at that count gave
       the same outputs with and without it.
   * - partition 29 (R18: 28)
     - a read-pointer synchronizer's first stage never reset
     - Argument: it differs only for lane resets shorter than about three
       core cycles, where the write side sees one stale bit for a cycle;
       that costs words before the marker, which the lane discards.
   * - partition control 94 (R18: 96)
     - ``u_mem_port.held`` stuck at 0
     - Open. It changes a second hold of the gain read, which needs two
       common reads of slot 0 in a row while a host write to word 0 waits;
       no test reaches that without timing tuned to the bench.
   * - partition control 96 (new)
     - the fix's enable term stuck at 1 for lane 2, entry 7
     - Open. It writes a refused word into entry 7 while the buffer is
       full at that index. The overflow that the refusal reports makes the
       lane re-align, and the word is discarded unless it carries a marker.
   * - partition control 99
     - a drop synchronizer's first stage inverted
     - Argument: the read side sees changes, not levels, and the one extra
       change at a core reset's release falls inside the lane clear.
   * - partition control 106 (R18: 108)
     - gain collision compare stuck at 0
     - Argument, in simulation only: the kit's memory model returns the
       old word on a read and a write of one address at one edge, the
       order that the interface requires, so no bench sees it. The
       silicon's read would be undefined there.

Mutant figures: partition 29 of 30 and 16 of 20 in control logic (one set aside by
sign-off), top 26 of 30 and 17 of 20, against bars
of 85% and 70%.

DRC time
========

A clean rebuild of release 1.0 on a machine at about half this speed had
one of the top's extra-rules decks pass its 180-minute time-out. Sign-off
black-boxes the partitions at the top, since their own drc passed, so the
top's decks read the strip north of them: 6,650 µm by about 600 µm of
rows, which the flow filled wherever no cell stood. Each fill cell holds
tie and filler diffusion, poly and contacts, and release 1.0's top held
226,810 of them.

Trial T1 ran sign-off's drc on release 1.0's routed top twice, side by side
with ``-j 6`` on this machine: once as built, and once with the fill
trimmed by ``fill_trim.tcl`` (168,060 fill cells removed, 6,762 added at
window edges). The following table gives each deck's time in seconds.
Decks ``extra0`` to ``extra5`` are sign-off's parts of the kit's extra
rules, ``extra4`` holding the latch-up rules LU.c and LU.c1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Deck
     - Filled as release 1.0
     - Fill trimmed
   * - extra0
     - over 4,978, stopped
     - 964
   * - extra4 (LU.c, LU.c1)
     - over 4,978, stopped
     - 582
   * - extra1
     - 802
     - 350
   * - extra2
     - 501
     - 377
   * - extra3
     - 475
     - 314
   * - extra5
     - 404
     - 261
   * - wells, front, back
     - 306, 292, 260
     - 182, 175, 185
   * - whole drc
     - over 4,978, stopped
     - 1,174, no marker

A profile of ``extra0`` on the trimmed layout (KLayout's own, 996 s in all)
put 431 s in one statement, rule Act.c (the minimum extension of diffusion
beyond poly, an enclosure check of every poly shape in diffusion), and
74 s and 65 s in the next two, a subtraction and an intersection of layers.
The trimmed layout also passed sign-off's lvs, routing and placement
checks in T1.

The fill is kept in windows of 10 µm, over both rows of an n-well pair,
wherever a cell lies in the window. The cut is made at the window's edge
in both rows, and the cut fill cells are replaced by smaller ones up to
that edge, so the well ends in one straight edge. The top's sign-off runs
with ``patience = 2``, 360 minutes a deck: a machine at half this speed
takes about 32 minutes for the slowest trimmed deck, and stays inside the
time-out even at twice the load of this run.

In the release runs the trimmed top's drc took 1,149 s (R19) and
1,183 s (R20), beside the own checks and the hand-off views. The following
table gives R20's decks in seconds, the partition's too.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Deck
     - Partition
     - Top
   * - extra0
     - 643
     - 870
   * - extra4 (LU.c, LU.c1)
     - 408
     - 507
   * - extra1 to extra3, extra5
     - 110 to 261
     - 255 to 339
   * - wells, front, back
     - 65, 126, 197
     - 154, 160, 182
   * - whole drc
     - 800
     - 1,183

Step times
==========

Stage times of R20, in seconds at six threads, from ``make step-times``:

.. code-block:: text

   stage              agc_port   niwot_agc
   synth                    10          12
   place                    36          82
   cts, cts_repair     78, 18      73, 26
   hold                     25          11
   route                   142         654
   detail_route            352       1,264
   eco                      93         404
   final                    18          47
   timing views       70 to 76           -
   all stages            1,012       2,603

Sign-off of the partition ran beside the top's flow, and the top's beside
the own checks and the hand-off views. Its longest checks at the top were
mutants (1,281 s), drc (1,183 s), gatesim (612 s), rtl (578 s), ir
(534 s) and lvs (478 s). The run started at 04:58 UTC, the partition's
sign-off ended at 05:29, the top's at 06:20, and the run at
06:30.

Not run, and weaknesses
=======================

- The restart bounds' two-frame case and lane spreads between 6 and 10
  words were not run (above).
- The assertion ``read_latency`` of ``memory_port`` fails on a core reset
  shorter than about five cycles that cuts a read in flight, since it
  looks five cycles back across the reset. A probe with a one-cycle reset
  showed it; the bench's resets are longer. Assertions do not reach the
  netlist.
- Density rules were not checked; the top's unfilled stretches are left to
  the chip's fill.
- The scan link check recognizes lock-up latches, partition scan pins and
  scan ports partly by name, and accepts antenna diodes as loads.
- The thinnest margins of the run are flat timing's shift-mode hold at the
  fast corner, +0.021 ns into ``u_port0`` lane 1's capture register, and
  the top's sign-off setup, +0.040 ns, less than R18's +0.109 ns.
- The configuration and lane resets ran with one seed in the bench, and 12
  more seeds outside it.
