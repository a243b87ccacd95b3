=========================
Niwot-AGC block datasheet
=========================

Niwot-AGC is the sub-channel gain control and beam router of a transparent
multibeam payload processor. It scales each of 1,024 sub-channels by its own
gain, holds every gain to a planned level from the measured power, and switches
the scaled sub-channels of four ports onto four beams. It is built in IHP SG13G2
at 140 MHz as four hardened port partitions and a top.

The datasheet has five parts:

- `Specification <specification.rst>`_: function, clocks, resets, floorplan and
  budgets
- `Interface <interface.rst>`_: ports, registers, memory windows and access
  ordering
- `Integration notes <integration.rst>`_: what the chip integrator receives
  and must provide
- `Design review <design_review.rst>`_: faults found in the plan and their
  fixes
- `Releases <releases.rst>`_: each release with its commit, release run and
  changes
