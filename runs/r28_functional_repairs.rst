==================================================
R28 Bench tests of the functional repairs
==================================================

Seven faults of release 1.1's RTL (design review C33 to C39) each have a
test in the testbench. Each test was run on release 1.1's RTL, where it
failed, and on the mended RTL of commit 3a45171, where it passed, at both
levels (``signoff run signoff/niwot_agc.toml --only bench`` and the same for
``signoff/agc_port.toml``). The bench keeps its twelve runs, so each test
is a scenario inside the run of its subject. The restart scenario uses a new
case, ``flat``, in which every sample is I = 300, Q = 200, generated from
the model by ``tests/cases/gen_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 30 18

   * - Case
     - Run
     - Release 1.1's RTL
     - Mended RTL
     - Core cycles added
   * - C33
     - ``agc_host``
     - ``restart_in_pass_*`` fail: histogram bin 183 holds 162 counts,
       gains of pairs 32 to 96 read 9096 and of pair 127 read 8192
     - pass, bin 183 holds 1024, every gain 4096
     - 14,045
   * - C34
     - ``lane_reset``
     - ``EVENTS`` reads 0xF00F, ``two_lane_stops_running_ports_run_on``
       and two more checks fail
     - ports 1 and 3 leave 19 cycles after the stops, ``EVENTS`` 0xA0A0
     - 2,421, with C39's lane stop
   * - C35
     - ``core_reset``
     - 18 of 18 write cases and 12 of 18 read cases wrong, for example
       OKAY 97.5 ns after the pulse with ``AGC_TARGET`` at 0x22
     - every case SLVERR, ``AGC_TARGET`` at 0xC0
     - about 2,600
   * - C36
     - ``cfg_reset``
     - the gain reads 7777
     - the gain reads 4096
     - about 650
   * - C37
     - ``cfg_reset``
     - with the assertion added to release 1.1's RTL, the run stops on
       ``a_request_fields_held``, first at an existing cut read
       (9,774 ns) and, with the new scenario first, at 5,460 ns
     - the assertion holds, and no other register changes
     - about 350
   * - C38
     - ``axi``
     - 118 reads are taken before the write, over 2,367 cycles
     - the write is taken after at most one read, in 7 cycles
     - 79
   * - C39
     - ``lane_reset``, ``core_reset``
     - the runs stop on ``a_run_read_not_empty`` (``u_port2``) and on
       ``read_latency`` (``u_port0``)
     - port 2 leaves 17 cycles after its lane stops (``EVENTS`` 0x4040),
       the four cut reads end SLVERR, both runs pass
     - about 2,000

The scenario of C37 passes on release 1.1's RTL without the assertion,
since zero-delay simulation takes the fields at one edge and shows no mix
of bits. Simulated time over all runs grew from 2,251 µs to 2,408 µs (7%).
The bench took 43.6 s before on an idle machine, already over the 40 s that
sign-off asks of all runs together.

Not covered
===========

- The stopped-lane scenario first drifts ports 1 and 3 three words apart at
  ±3,000 ppm for 1,100 cycles, beyond the ±200 ppm of the requirements, so
  that one pair of stops shows the fault deterministically. The stops
  themselves happen with every port at one rate. Without the drift, 240
  stop times showed no stall on the bench's lane skews. One pair of stops is
  run.
- ``a_request_fields_held`` compares the fields over one core edge. A cfg
  reset between the first and the second edge of the request synchronizer
  is not caught by it on release 1.1's RTL. On the mended RTL the fields no
  longer change on a cfg reset.
- The core-reset scenario runs phases of 0 to 5 core cycles after
  acceptance. A reset that comes after the core's acknowledge has reached
  the slave ends OKAY, as specification 3.1 states, and is not run.
- The short-reset read: with the reset one edge after the request, only
  pulses of 1 and 2 cycles reached the old assertion's look-back. Pulses of
  3 and 4 cycles are run and checked for SLVERR.
