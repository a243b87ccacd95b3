==================================================================
R13 Partition with corner extraction and scoped crossing exceptions
==================================================================

The partition was rebuilt from synthesis on the flow of commit 23d49ea and
the SDC of commit 3f57656, at six threads. Three changes went in together.

- The flow extracted at the kit's nominal wire capacitance, while sign-off
  reads the slow corner at 1.12 times and the fast corner at 0.88 times that.
  Reading R10's and R12's routed databases with the scaled extraction gave
  the flow +0.203 ns and -0.056 ns of setup, against sign-off's +0.216 ns
  and -0.056 ns, so the ECO's setup margin came down from 0.3 ns to
  0.03 ns and its memory-slew threshold from 0.53 ns to 0.58 ns (design
  review C11).
- The crossing exceptions name their launch and capture registers, not the
  clocks. On R10 the scoped and the old exceptions bound the same 22,077
  paths (7,556 start and end pairs), and no other path between a lane clock
  and ``core_clk`` exists (C14).
- The lane capture registers aim 0.4 ns under the latest register of their
  lane, at most 0.95 ns, in place of 0.45 ns and at most 0.85 ns (C15).

.. code-block:: text

   stage (flow, slow)   setup WNS   hold WNS
   place                -0.149      (ideal clocks)
   tree and repair      +0.020      +0.036
   global route         -0.234      overflow 0
   detailed route       0 violations after one antenna round
   ECO                  +0.170 -> +0.170; 1 cell sized, 1 memory-slew driver
   final (scaled RC)    +0.170      +0.024 (fast), +0.204 (slow)

   lane capture groups  0.840 .. 0.899 ns;  rx_clk_N skew 0.409 0.407 0.430 0.412
   core_clk             1.207 .. 1.540 ns, skew 0.333; memory leads 0.382 .. 0.406

The whole ``signoff run`` (``--record``) gave SIGNOFF PASS with 29 checks
passed, setup slack +0.170 ns and hold slack +0.023 ns over both modes and
three corners. The flow's final report and sign-off agree on setup to the
picosecond. The die is 1,164,560 um2 against the new goal of at most
1,170,000 um2. The project's Gray-pointer check on this database gives at
most 0.801 ns of bit skew and 4.055 ns for the latest bit at the slow corner
(limits 1.0 and 6.0 ns). That check first failed every bit with "no path":
the scoped hold false paths also hide the early paths it measures, so its
session now leaves the SDC's false paths out.

The partition was built once more for R14 (scan clock tree), so R13 is not
the partition of record. Its clock-target check was not run.
