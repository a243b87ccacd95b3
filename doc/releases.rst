===================
Niwot-AGC releases
===================

Each release of the block is the commit that records its release run: a
``make signoff`` from a clean clone of the flow's commit, with ``build/``
empty. The following table lists the releases.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - Version
     - Flow commit
     - Recorded at
     - Release run
   * - 1.0
     - b2b8f6c
     - 18448db
     - R18, 2 hours 49 minutes at six threads on 15 cores. Partition
       SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks).
   * - 1.1
     - 7123497
     - the commit that adds record R20
     - R20, 1 hour 32 minutes at six threads on 15 cores. Partition SIGNOFF PASS
       (29 checks), top SIGNOFF PASS (30 checks), every own check passed.

1 Release 1.0
=============

Release 1.0 is the first release. Its run R18 built both levels from
synthesis on the 15-core build machine and signed both off. The following
table gives its long steps.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Step
     - Time (s)
   * - Top placement
     - 94
   * - Top clock tree
     - 118
   * - Top global route and repair
     - 640
   * - Top detailed route
     - 1,210
   * - Top ECO
     - 449
   * - Top sign-off drc
     - 6,383
   * - Top sign-off lvs
     - 671

A later clean rebuild of commit 18448db on a machine at about half this
speed (15 cores, top detailed route 2,466 s) gave the same figures at
both levels but did not sign the top off: one of the top's extra-rules
DRC decks passed its time-out of 180 minutes, and another took 9,298 s.
Release 1.1 removes that dependence on the machine.

2 Release 1.1
=============

Release 1.1 is the first change after release 1.0. Its run R20 built both
levels from synthesis on the 15-core build machine, with ``build/`` empty,
and signed both off. The changes, each with its reason, are:

- The elastic buffer writes no entry while its write side is in reset. A
  lane reset could leave a slot pair with one lane zeroed, found by the new
  ``reset_repeat`` run (design review C23). This is the only RTL change; it
  adds 20 generic cells over the four buffers of a partition, and every
  other module keeps its count (record R20).
- Repeated core, configuration and lane resets in the bench, checked
  against the restart bounds that the specification now states (section
  5.6). Release 1.0's open question about port 2's restart came from the
  probe's lasting frequency offsets, not from the design (C22).
- Tests that catch three of release 1.0's surviving mutants, and an
  argument or an open entry for each other survivor (record R20).
- A check behind every hold false path inside one clock, the scan links
  (C24).
- The top's rows are filled only near cells, and its sign-off runs with a
  patience of 2, so its drc no longer depends on a fast machine (C25).
- A delay cell at each partition lane reset pin of the top, for a
  shift-mode removal check that only flat timing sees (record R19).

The partition and the top were both rebuilt from synthesis; no ECO was
made. The following table gives the long steps of R20.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Step
     - Time (s)
   * - Partition flow, synthesis to timing views
     - 1,012
   * - Partition sign-off drc
     - 800
   * - Top placement
     - 82
   * - Top global route and repair
     - 654
   * - Top detailed route
     - 1,264
   * - Top ECO
     - 404
   * - Top sign-off drc (slowest deck 870)
     - 1,183
   * - Top sign-off lvs
     - 478
   * - Top sign-off mutants
     - 1,281
   * - Whole run
     - 5,497
