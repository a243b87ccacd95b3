=====================
Niwot-AGC run records
=====================

1 Run table
===========

Each run below was made from the commit it names, on the 15-core build
machine with four threads a run. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV derates and the specification's uncertainty,
from the project's func SDC; before the clock tree it uses ideal clocks and
estimated wire parasitics. Hold before the clock tree is for information
only, since hold is repaired after the tree. Area is the standard-cell area
without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 10 10 10 8 8 12

   * - Run
     - Commit
     - Design, stage
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R01
     - 02aafb6
     - agc_port, synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,222
     - 245,691
   * - R02
     - dcba690
     - niwot_agc, placement
     - -0.514
     - -75.1
     - not repaired
     - n/a
     - n/a
     - 23,058
     - 361,830
   * - R03
     - b72650d
     - agc_port, placement
     - +0.032
     - 0.000
     - -0.643 (ideal clocks)
     - n/a
     - n/a
     - 17,960
     - 312,694
   * - R04
     - b72650d
     - niwot_agc, placement
     - -0.028
     - -0.028
     - -0.315 (ideal clocks)
     - n/a
     - n/a
     - 22,831
     - 357,684
   * - R04
     - 02aafb6 (RTL), flow before 34b3d26
     - agc_port, clock tree and repair
     - +0.178
     - 0.000
     - +0.041
     - n/a
     - n/a
     - 18,803
     - 343,497
   * - R06
     - 02aafb6 (RTL), flow before 34b3d26
     - agc_port, global route, 80 um corridor
     - n/a
     - n/a
     - n/a
     - 2,590
     - n/a
     - n/a
     - n/a
   * - R06
     - 02aafb6 (RTL), flow before 34b3d26
     - agc_port, global route, 200 um corridor
     - -0.064
     - n/a
     - +0.047
     - 0
     - n/a
     - 19,554
     - 350,969
   * - R07
     - 02aafb6 (RTL), flow before 34b3d26
     - agc_port, routed, sign-off (max RC)
     - -0.349
     - n/a
     - -0.026 (output hold, fast)
     - 0
     - 518 markers (rows under a macro)
     - 19,570
     - n/a
   * - R05
     - cb29017 (RTL)
     - niwot_agc, routed, flow extraction
     - -1.111
     - -16.55
     - +0.037
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - R08
     - d6df4b9 (RTL), 07e81fe (flow)
     - agc_port, routed, sign-off (max RC)
     - -0.353 (recovery)
     - n/a
     - -0.456 (shift), -0.004 (func)
     - 0
     - 0
     - 20,156
     - 363,787
   * - R09
     - e72d165 (RTL)
     - niwot_agc, routed, sign-off (max RC)
     - -0.645
     - n/a
     - -0.230 (shift)
     - 0
     - 0 (router); lvs VSS open
     - n/a
     - n/a
   * - R10
     - e453132 (flow)
     - agc_port, routed, ECO, sign-off (max RC)
     - +0.216
     - 0
     - +0.035
     - 0
     - 0
     - 20,462
     - 368,951
   * - R11
     - e453132 (flow)
     - niwot_agc, routed, ECO, sign-off (max RC)
     - -0.064
     - -0.119
     - passes
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - R12
     - e453132 (flow)
     - niwot_agc, routed, ECO, sign-off (max RC)
     - -0.056
     - -0.090
     - +0.091
     - 0
     - 0 (drc passes)
     - n/a
     - 478,490
   * - R13
     - 3f57656
     - agc_port, routed, ECO, sign-off
     - +0.170
     - 0
     - +0.023
     - 0
     - 0
     - 20,480
     - 369,010
   * - R14
     - 810adb1
     - agc_port, routed, ECO, sign-off
     - +0.103
     - 0
     - +0.038
     - 0
     - 0
     - 20,392
     - 368,091
   * - R15
     - 894ee78
     - niwot_agc, ECO stopped (trial)
     - -1.061 before the ECO
     - n/a
     - +0.066
     - 0
     - 0 (router)
     - 31,423
     - 505,085
   * - R16
     - 925a873
     - niwot_agc, routed, ECO, sign-off
     - +0.115
     - 0
     - +0.014
     - 0
     - 0 (drc passes)
     - 31,332
     - 503,901
   * - R17
     - 7e57fc7 (release run, six threads)
     - agc_port, routed, ECO, sign-off
     - +0.047
     - 0
     - +0.033
     - 0
     - 0 (drc passes)
     - 20,314
     - 366,572
   * - R17
     - 7e57fc7 (release run, six threads)
     - niwot_agc, routed, ECO, sign-off
     - -0.151
     - -0.151
     - +0.013
     - 0
     - 0 (drc passes)
     - 31,489
     - 506,091
   * - R18
     - b2b8f6c (release run, six threads)
     - agc_port, routed, ECO, sign-off
     - +0.047
     - 0
     - +0.033
     - 0
     - 0 (drc passes)
     - 20,314
     - 366,572
   * - R18
     - b2b8f6c (release run, six threads)
     - niwot_agc, routed, ECO, sign-off
     - +0.109
     - 0
     - +0.066
     - 0
     - 0 (drc passes)
     - 31,589
     - 507,794
   * - R19
     - edabd6c (release run, six threads)
     - agc_port, routed, ECO, sign-off
     - +0.127
     - 0
     - +0.049
     - 0
     - 0 (drc passes)
     - 20,232
     - 366,286
   * - R19
     - edabd6c (release run, six threads)
     - niwot_agc, routed, ECO, sign-off
     - +0.063
     - 0
     - +0.051
     - 0
     - 0 (drc passes; flat timing 79 of 80)
     - 31,400
     - 504,724
   * - R20
     - 7123497 (release run, six threads)
     - agc_port, routed, ECO, sign-off
     - +0.127
     - 0
     - +0.049
     - 0
     - 0 (drc passes)
     - 20,232
     - 366,286
   * - R20
     - 7123497 (release run, six threads)
     - niwot_agc, routed, ECO, sign-off
     - +0.040
     - 0
     - +0.050
     - 0
     - 0 (drc passes)
     - 31,418
     - 505,147
   * - R23
     - 46532bf (trial, four and eight threads)
     - agc_port, routed, ECO, sign-off
     - +0.150
     - 0
     - +0.060
     - 0
     - 0 (drc passes)
     - 20,277 (global route)
     - 368,887
   * - R23
     - 46532bf (trial, eight threads)
     - niwot_agc, routed, ECO, sign-off
     - +0.073
     - 0
     - +0.082
     - 0
     - 0 (drc passes)
     - 31,607 (global route)
     - 556,640
   * - R24
     - c5b20d9 (trial v350, four threads)
     - niwot_agc, placement, 350 µm strip
     - -0.038
     - -0.112
     - not repaired
     - 0 (3 gcells in the route stage)
     - n/a
     - 29,209
     - 512,044
   * - R24
     - c5b20d9 (trial w400, four threads)
     - niwot_agc, placement, 400 µm strip
     - +0.194
     - 0
     - not repaired
     - 0
     - n/a
     - 28,996
     - 508,292
   * - R24
     - 7d3e010 (trial, six threads)
     - niwot_agc, routed, ECO, sign-off but record, 400 µm strip
     - +0.071
     - 0
     - +0.045
     - 0
     - not finished (whole fill)
     - 32,584
     - 561,003
   * - R27
     - 3690e01 (trial, eight threads, AMD EPYC machine)
     - agc_port, routed, sign-off but record, Metal5 straps
     - +0.153
     - 0
     - +0.057
     - 0
     - 0
     - 20,287 (global route)
     - 369,263
   * - R27
     - 3690e01 (trial, four threads, AMD EPYC machine)
     - niwot_agc, routed, ECO, sign-off without the function checks and drc
     - +0.063
     - 0
     - +0.078
     - 0
     - not run
     - 32,493 (global route)
     - 559,635
   * - R29
     - c8e3321 (full rebuild, seven threads)
     - agc_port, routed, sign-off FAIL on one shift hold path
     - +0.051
     - 0
     - -0.025
     - 0
     - 0
     - 20,300 (global route)
     - 369,323
   * - R29
     - c8e3321 (full rebuild, seven threads)
     - niwot_agc, routed, ECO, sign-off OPEN (levels)
     - +0.050
     - 0
     - +0.049
     - 0
     - 0
     - 32,746 (global route)
     - 561,684
   * - R30
     - 9ab9075 (full rebuild, seven threads)
     - agc_port, routed, ECO, shift hold ECO, sign-off PASS
     - +0.051
     - 0
     - +0.051
     - 0
     - 0
     - 20,300 (global route)
     - 369,339
   * - R30
     - 9ab9075 (full rebuild, seven threads)
     - niwot_agc, routed, ECO, shift hold ECO, sign-off PASS
     - +0.050
     - 0
     - +0.049
     - 0
     - 0
     - 32,746 (global route)
     - 561,684
   * - R31
     - 76eebd8 (full rebuild, seven threads)
     - agc_port, routed, ECO, shift hold ECO, sign-off PASS
     - +0.058
     - 0
     - +0.064
     - 0
     - 0
     - 20,354
     - 369,457
   * - R31
     - 76eebd8 (full rebuild, seven threads)
     - niwot_agc, routed, ECO, shift hold ECO, sign-off FAIL (mutants 25 of 30)
     - +0.191
     - 0
     - +0.030
     - 0
     - 0
     - 32,991
     - 564,991
   * - R32
     - cee3389 (full rebuild, seven threads), sign-off on 87ad85a
     - agc_port, routed, ECO with the lane step, shift hold ECO, sign-off PASS
     - +0.058
     - 0
     - +0.064
     - 0
     - 0
     - 20,354
     - 369,448
   * - R32
     - cee3389 (full rebuild, seven threads), sign-off on 87ad85a
     - niwot_agc, routed, ECO, shift hold ECO, sign-off PASS
     - +0.191
     - 0
     - +0.030
     - 0
     - 0
     - 32,996
     - 565,073

2 Records
=========

The records below describe the runs that decided something, in the order
they were made.

- `R01 First synthesis and elastic-buffer depth <r01_first_synthesis.rst>`_
- `R02 Top placement misses on the readiness path <r02_top_placement.rst>`_
- `R03 Partition placement <r03_partition_placement.rst>`_
- `R04 Partition clock trees <r04_partition_clock_tree.rst>`_
- `R05 Top timing: three cross-die paths moved in RTL <r05_top_timing_rtl.rst>`_
- `R06 Partition global route: the corridor widened <r06_partition_corridor.rst>`_
- `R07 First whole sign-off of the partition <r07_partition_signoff.rst>`_
- `R08 Partition sign-off after the row fix <r08_partition_signoff_clean_rows.rst>`_
- `R09 Top routed on the current RTL <r09_top_routed_signoff.rst>`_
- `R10 Partition rebuilt to a clean whole sign-off run <r10_partition_signoff_clean.rst>`_
- `R11 Top rebuilt: joined ground, port buffers, clocks and ECO <r11_top_grid_buffers_eco.rst>`_
- `R12 Top from its floorplan on the final partition views <r12_top_final_views.rst>`_
- `R13 Partition with corner extraction and scoped crossing exceptions <r13_partition_corner_rc.rst>`_
- `R14 Partition with its scan clock tree <r14_partition_scan_tree.rst>`_
- `R15 Trial top on R13's views: the status read <r15_top_trial.rst>`_
- `R16 Top of record on R14's views <r16_top_record.rst>`_
- `R17 Release run of both levels <r17_release.rst>`_
- `R18 Release run of both levels, both signed off <r18_release.rst>`_
- `R19 Release run, flat timing one short <r19_release.rst>`_
- `R20 Release run of release 1.1 <r20_release.rst>`_
- `R21 Power breakdown and clock-gating coverage of release 1.1 <r21_power_breakdown.rst>`_
- `R22 Estimates at the extracted wire RC <r22_estimates_rc.rst>`_
- `R23 Both levels on the extracted-RC estimates <r23_estimates_integrated.rst>`_
- `R24 The top's strip from its data flow <r24_top_strip.rst>`_
- `R25 Leaf clock buffers of the top's tree <r25_leaf_buffers.rst>`_
- `R26 Shift-mode timing views of the partition <r26_shift_views.rst>`_
- `R27 Metal5 straps in the partition's grid <r27_partition_metal5.rst>`_
- `R28 Bench tests of the functional repairs <r28_functional_repairs.rst>`_
- `R29 Full rebuild with the functional repairs <r29_full_rebuild.rst>`_
- `R30 Full rebuild with the shift-mode hold ECO stage <r30_full_rebuild.rst>`_
- `R31 Gain write against a restart at slot 0, and its rebuild <r31_restart_gain_write.rst>`_
- `R32 Full rebuild with the restart gain write and the lane ECO <r32_full_rebuild.rst>`_

3 RTL freeze
============

The RTL is frozen at commit b9d64b0. Its function is that of e72d165 (the
repeater register ahead of the beam switch, design review C5); b9d64b0
changed a comment only. Records R10 and R11 called for no RTL change: every
miss they found was mended in the flow, the constraints or the floorplan.
From here an RTL change needs a reason from a report, a review or a failing
test, and coverage stays in CI (``make test`` runs sign-off's coverage and
mutants at both levels).

After the freeze, records R12 and R15 gave the reasons for three RTL
changes at the top: the partitions' read words registered at the arbiter
input and the histogram's increment split over two cycles (c96c33c, R12),
and the ``STATUS`` flags read from registers (f5c99fa, R15). The host
handshake gained two assertions of its held-data rule (c291a42, design
review S1). In release 1.1 the partition's elastic buffer stopped writing
entries while its write side is in reset (fddd3a2), with the failing bench
run ``reset_repeat`` as the reason (design review C23).
After release 1.1, the functional repairs of record R28 each came with a
bench test that failed on release 1.1's RTL (design review C33 to C39).
A gain write now waits while port A reads its word, two cycles at most,
and the arbiter leaves two idle cycles after every write (76eebd8), with
the partition testbench's restart case failing on ``gain_port_collision``
as the reason (record R31, design review C42).
