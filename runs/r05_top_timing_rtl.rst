==================================================
R05 Top timing: three cross-die paths moved in RTL
==================================================

With clock trees at both levels, three paths at the top crossed from a
partition to the centre of the strip and on through logic in one cycle.
Each was fixed in the RTL, and the bench passed after each change.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - Worst path
     - WNS (ns)
     - Change
   * - tree and repair
     - u_port3/eb_run -> read_next -> arbiter free cycle -> eng_gnt ->
       u_engine.index (25 levels, 0.88 ns of wire)
     - -0.667
     - engine requests wait in a holding register in the arbiter
       (commit 796cfbe)
   * - tree, pin drivers
     - u_port3/eb_wait -> 1.4 ns of wire -> read_next -> arbiter free cycle
       -> csr_done
     - -1.150
     - accumulator reads launched from the registered lock_read, one cycle
       after the free slot (commit d6df4b9)
   * - routed, extracted
     - u_port0/smp_data -> 2.4 ns of wire -> switch select ->
       u_beam_switch.beam_data
     - -1.111
     - a repeater register for each port's samples ahead of the switch;
       latency 8 -> 9 cycles (commit e72d165)

The first two kept the latency and the readiness loop as they were. The
holding register first let the engine starve host requests for a whole
pass (2,816 cycles); host requests now claim their bus ahead of the
engine's next request, and host gain writes during the pass land in 22 to
36 cycles. The third uses one of the two spare cycles of the latency
budget, as the plan foresaw.

The routed top of this record was run on RTL from before these fixes;
the run after them is still to be made.
