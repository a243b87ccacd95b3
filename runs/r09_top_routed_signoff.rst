=================================
R09 Top routed on the current RTL
=================================

The top was routed on the RTL of commit e72d165, with the partition views
of R08 (flow run 20): detailed route converged to 0 violations in about 24
minutes with one antenna round, and the flow's extraction read setup WNS
-0.378 ns (26 endpoints) and hold +0.044 ns. The whole ``signoff run`` of
the top on this database passed lock, design, size, structure, crossings,
placement, antenna, routing, bench, parasitics, corners, coverage, clocks,
sdc and macros, and failed the following.

.. code-block:: text

   FAIL  slack        setup/func/slow  -0.645 ns  u_port3/eb_full to u_lockstep.frame_count[5], 155 endpoints
                      removal/shift    -0.315 ns  cfg_rst_n to u_cfg_rst_sync.stage2
                      hold/shift       -0.230 ns  core_rst_n to u_core_rst_cfg_sync.stage1
   FAIL  grid         connected/VSS: 2000 fill-cell pins cut off (FILLER_0_0 ...)
   FAIL  lvs          opens: VSS is in 2 pieces, the smallest with u_port0/VSS, u_port1/VSS ...
   FAIL  electrical   port_buffers: 424 lane and beam ports meet logic with no buffer
   FAIL  equiv        macros: u_port0/scan_in[0..7] differ from the synthesised netlist
   FAIL  exceptions   2 of 20 exceptions match no path (niwot_agc.func.sdc:92, :94)
   ERROR ir           drop/VSS: VSS is not in one piece
   FAIL  rtl          macros: u_port0/scan_in[0..7] differ from the RTL
   FAIL  constrained  shift: 17 clock inputs have no input delay; 20 partition clock pins have no clock

The setup miss is the readiness loop itself. ``eb_*`` leave the east
partition 2.4 ns after its clock pin and cross about 3.5 ns of buffered
wire (buf_2 and buf_4 repeaters) to the lockstep control at the centre of
the strip, whose read decision and counters then miss by up to 0.645 ns at
sign-off's maximum RC. At global route the same path read +0.018 ns. The
loop cannot take another register without another word of elastic-buffer
depth, which the 24-word buffer does not have (R01), so the fix has to come
from the route: stronger repeaters or TopMetal1 for the 16 readiness nets.

The ground of the partitions is not joined to the top's: VSS stands in two
pieces, and fill cells along the south edge are cut off with it. The flow's
own power-grid check had already said so at the pdn stage
(``check_power_grid_VSS FAILED PSM-0069``, 97 VSS shapes over the
partitions unconnected), and the flow carried on; the 30 um channels lie
inside the 15 um macro halos, so no TopMetal1 VSS strap ties the partition
area to the strip's grid. A rerun from the pdn stage is needed. The 424
lane and beam ports were left without buffers of their own in the change
C6 of the design review, and sign-off does not accept the partition's
buffer 20 um away. The scan links into u_port0 differ from synthesis
because the top's chains are inserted ahead of them; the configuration's
[[inserted]] names only the top's own scan ports. The two unmatched exceptions bounded
the core reset through the partitions' pins, which the partitions' timing
views end; they were removed from the SDC after this run (the exceptions
check then passes). drc ran 50 minutes with no marker in its finished parts
and was stopped with mutants, levels, goals, faults and record unreported.
The rest stands in ``signoff/pending`` with its figures.
