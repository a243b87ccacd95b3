# Niwot-AGC

Niwot-AGC is the sub-channel gain control and beam router of a transparent
multibeam payload processor. Four ports of channelized uplink samples
(256 sub-channels each, 250 Msps on four serial lanes) are scaled sub-channel
by sub-channel, held to a planned level by a time-shared AGC engine with
saturation hold-off, counted into log-power histograms, and switched onto four
downlink beams. It is built in IHP SG13G2 at 140 MHz as four hardened port
partitions (`agc_port`, placed four times) and a top (`niwot_agc`), with 19
SRAM macros of the kit.

![Top level after routing (R32): four partitions along the south edge, the shared engines in the strip to the north, their memories at the strip's east end](runs/niwot_agc_routed.png)

## Status

The RTL, reference model, testbench and constraints are complete at full size,
and the bench passes at both levels with coverage and mutants above the
sign-off bars. The RTL was frozen at commit b9d64b0. Four changes followed,
each with its reason from a run record or a failing test: the partitions'
read words registered at the arbiter input and the histogram's increment
split over two cycles (setup misses of R12), the `STATUS` flags read from
registers (R15), and, in release 1.1, no elastic-buffer entry written while
the lane's write side is in reset (the bench run `reset_repeat`, design
review C23). Two assertions of the host handshake's held-data rule were
added to the RTL (design review S1).

After release 1.1, seven faults were mended, each with a bench test that
fails on release 1.1's RTL and passes now (record R28, design review C33 to
C39): a restart during an engine pass writes the page of the cut window; a
port whose lane clock stops leaves by a marker disagreement also when
several such ports alternate their ready outputs; a core reset of any width
reaches the cfg side, and the core never carries out a transaction that the
slave ends with SLVERR; a cfg reset drops a memory access that is not yet
granted and leaves the request fields as they are; a waiting read and a
waiting write take turns; and two assertions that fired on legal input now
check only what holds. A gain write now waits while port A reads its word,
also through a restart that reads slot 0 in the cycle after a read of slot
0, and the arbiter leaves two idle cycles after every write (design review
C42, record R31). The partition testbench's restart cases fail on the
earlier RTL and pass now. The partition's grid has Metal5 straps over the
logic (R27, C40). The ECOs are the flow's own stages, run in every build:
`eco` (`flow/eco.tcl`) sizes for the last setup and memory-slew misses and
sizes a lane's capture leaf buffer down where routing took the lane skew
over its margin (C43), and `eco_hold` (`flow/eco_hold.tcl`) pads
shift-mode hold at the fast corner on the routed and extracted database
(C41). No ECO script or metal patch
stands outside the flow.

**Release 1.1 signs off both levels.** Its release run R20 (`make signoff`
on a clean clone of commit 7123497, build folder empty, 1 hour 32 minutes at six
threads on 15 cores) gives:

- **Partition (`agc_port`): SIGNOFF PASS**, 29 checks, setup +0.127 ns and
  hold +0.049 ns over both modes and three corners.
- **Top (`niwot_agc`): SIGNOFF PASS**, 30 checks, setup +0.040 ns and
  hold +0.050 ns. Its drc took 1,183 s, against 6,383 s in R18,
  since the top's rows are filled only near cells (design review C25).
- The project's own checks pass whole: flat timing 80 of 80 (both modes,
  slow and fast), clock targets 45 of 45, Gray buses 17 of 17 at each
  corner, four-state simulation 21 of 21, floorplan targets 19 of 19, scan
  links 30 of 30 and 91 of 91, scan shift through 16 of 16 chains and the
  pin order of both levels. Every hand-off view was built.

Closed since release 1.0: R18's open question, a probe's port 2 that did
not restart after repeated core resets, came from the probe, whose lasting
ppm offsets had spread the lanes' data over 11 words (design review C22).
The bench now holds repeated core, configuration and lane resets, which
found the elastic-buffer fault above. The hold false paths through the scan
links have a check behind them (C24), and the top's drc no longer depends
on a fast machine (C25).

Release 1.2, which recovers area and power without a change of function,
is in progress on `main`; release 1.1's figures above stand until its
release run. What has landed so far:

- The stages before routing estimate wires at each level's extracted RC by
  layer, scaled to each corner as sign-off reads it, and the partition's
  views limit their input slew to 0.6 ns (record R22, design review C26
  and C27). The top's ECO first read -0.942 ns against +0.054 ns at global
  route in release 1.1's flow; on the new flow it reads -0.089 ns against
  +0.052 ns (trial R23), and the partition +0.125 against +0.095 ns.
- The lock-up latch exceptions of the SDCs match the latches alone (C28).
- The clock targets check reads the `scan_clk` spread in shift mode at both
  levels and across the block (C29).
- The partition has timing views of the shift mode at each corner, and the
  top's shift-mode hold repair reads them after the clock tree and again
  after global route. They replace the route stage's 0.80 derate of the
  partition arcs and the fixed delay cells at the lane reset pins, and the
  lane data inputs take no hold margin, so that they keep their functional
  budget (design review C30).
- The top's strip is planned from its data flow (specification, section
  11.3, design review C31 and the review of the changed plan). The
  memories stand at the east end of the strip and the logic is placed at a
  density of 0.45. The strip is 400 µm, the smallest height of the trials
  at which placement meets setup and global route has no overflow after
  placement and in the route stage (record R24), so the die is
  6,650.32 × 1,164.42 µm, 7.74 mm² against release 1.1's 8.74 mm².
- The top's tree builder takes `sg13g2_buf_4` as its leaf buffer, where it
  chose `sg13g2_buf_16` on its own. The top's clock tree draws 13.4 mW on
  the workload against 22.2 mW in R21, and the block 258.7 mW against
  267.0 mW in R23 (record R25).

The releases, their commits, runs and changes are listed in the release
notes, Niwot-AGC releases (`doc/releases.rst`); no statement here rests
on a git tag.
**The current build signs off both levels.** The full rebuild R32 (`make
signoff` on a clean clone of commit cee3389, build folder empty, seven
threads on 15 cores), whose sign-off was then run whole at each level on
commit 87ad85a, which changes only the top-level testbench (record R32),
gives:

- **Partition (`agc_port`): SIGNOFF PASS**, 29 checks, setup +0.058 ns and
  hold +0.064 ns over both modes and three corners.
- **Top (`niwot_agc`): SIGNOFF PASS**, 30 checks, setup +0.191 ns and
  hold +0.030 ns; its drc took 1,359 s.
- The project's own checks pass whole: flat timing 80 of 80, clock targets
  48 of 48, Gray buses 17 of 17 at each corner, four-state simulation 21 of
  21, floorplan targets 21 of 21, scan links 30 of 30 and 91 of 91, scan
  shift through 16 of 16 chains and the pin order of both levels. Every
  hand-off view was built.

`signoff/pending` is empty. R32 wrote both rows of `runs/signoff.csv`.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.
R20 is the release run of release 1.1, on commit 7123497, and R32 the full
rebuild of commit cee3389, signed off on commit 87ad85a at both levels.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Beam throughput (`bench_beam_msps`) | at least 249.9 | 249.98 | sign-off bench, R32 |
| Latency, elastic-buffer read to pin (`bench_latency_cycles`) | at most 10, equal on all ports | 9, equal | sign-off bench, R32 |
| Restart after a core reset, rejoin after a lane reset (specification 5.6) | at most 830 and 320 core cycles | 554 to 629, 21 to 154 (R20); within both bounds in R32, whose bench logs give no cycle counts | bench runs `core_reset_repeat`, `reset_repeat`, R20 and R32 |
| RTL coverage, lines and branches | at least 90% each | 99.4% and 98.9% (partition); 99.4% and 98.9% (top) | signoff coverage, R32 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 and 18 (partition); 26 and 18 (top) | signoff mutants, R32 |
| Partition, sign-off setup and hold, both modes, three corners | at least 0 | +0.058 ns, +0.064 ns: SIGNOFF PASS | R32, 87ad85a |
| Top, sign-off setup and hold, both modes, three corners | at least 0 | +0.191 ns, +0.030 ns: SIGNOFF PASS | R32, 87ad85a |
| Static IR drop | at most 1.5% | 0.234% VDD and 0.314% VSS (partition, with Metal5 straps); 0.271% VDD and 0.262% VSS (top) | sign-off ir, R32 |
| Power, workload at the typical corner | no limit | 51.7 mW (partition); 262.7 mW (block) | sign-off power, R32 |
| Partition die area (goal) | at most 1,170,000 um2 | 1,164,562 um2 | R32 |
| Gray pointer buses (requirement 6) | skew at most 1.0 ns, latest bit at most 6.0 ns | 0.809 ns, 2.499 ns (slow); 0.336 ns, 1.045 ns (fast) | checks/gray_skew on R32 |
| core_clk insertion, register clock pins | at most 5.1 ns | 4.740 ns (top registers), 4.634 to 4.735 ns (through each partition) | checks/clock_targets on R32 |
| core_clk skew | at most 0.6 ns in a partition, 0.8 ns across the block | 0.301 ns, 0.516 ns | checks/clock_targets on R32 |
| rx_clk insertion and skew | at most 1.5 ns and 0.5 ns | 1.259 to 1.385 ns from the block pin; skew 0.406 to 0.474 ns | checks/clock_targets on R32 |
| Lane capture insertion (plan) | below about 0.9 ns | 0.772 to 0.848 ns | checks/clock_targets on R32 |
| scan_clk spread in shift mode | at most 1.0 ns within a level, 1.5 ns across the block | 0.761 ns (partition), 0.545 ns (top), 1.232 ns (block) | checks/clock_targets on R32 |
| Flat timing, both modes, slow and fast | no miss | 80 of 80; worst setup +0.173 ns (func, slow), worst hold +0.011 ns (func, fast) | checks/flat_timing on R32 |
| Scan links behind the hold false paths | only scan-data loads | 30 of 30 (partition), 91 of 91 (top) | checks/scan_links on R32 |
| Scan shift through every chain | every chain | 16 of 16 chains (routed netlists) | make scan-sim, R32 |
| Pin order of both routed levels | every edge in table order | 6 of 6 | make pin-order, R32 |
| Top drc time | inside its time-out on a machine at half the speed | 1,359 s, time-out 360 minutes a deck | sign-off drc, R32 |
| Partition size | about 16,000 cells | 15,061 at synthesis, 20,354 placed | R32 |
| Top size | about 12,000 cells (plan) | 19,864 at synthesis, 32,996 placed; the block 80,108 at synthesis (four partitions and the top) against about 76,000 | R32 |
| Elastic-buffer depth | 16 to 24 words | 24 (23 loses a word) | R01 |

## Use

The tools are those of the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS signs a level off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`
and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's self-test, the partition testbench (`make port-bench`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels (the
partition's coverage and mutants run the partition testbench too), the
partition flow through global placement with its checks (unconstrained
endpoints, unmatched SDC objects, illegal macros, unconnected supplies),
the floorplan and scan targets, and `signoff run --early` at both levels.
It took 784 s on 15 cores (`.ci/run` on a clean clone of commit 87ad85a,
alone on the machine). CI installs `make`, `time`, Python 3 and NumPy where
they are missing.

Other targets: `make agc_port niwot_agc` (each level to GDS, the partition
with its abstract and timing views), each stage by name (`make niwot_agc-route`,
`make agc_port-eco`, `make agc_port-eco_hold`, ...; the `eco` stage mends the
last setup and memory-slew misses on the routed database by sizing, and
`eco_hold` pads shift-mode hold at the fast corner on the routed database
and fails on any miss left), `make own-checks` (the project's
checks beside sign-off: Gray pointer skew, four-state simulation, flat timing,
clock targets, floorplan targets and the scan links behind the hold false
paths, with `make check-scan-links-selftest` showing that check fail on
altered databases), `make module-cells` (cell count by RTL module),
`make step-times` (stage, check and DRC deck times of a build), `make scan-sim` (a pattern through every
scan chain), `make cases` (bench vectors from the model), `make handoff`
(GDS, LEF, Liberty and SPEF at three corners, netlists and stand-alone SDC of
both levels, under `build/handoff/`), `make pin-order` (each routed edge
against the pin tables) and `make signoff` (every level from a clean checkout
to GDS and through a whole `signoff run --record` of each level, which
renews its row of `runs/signoff.csv`; the partition's sign-off runs beside
the top's flow and the top's beside the own checks, the scan check and
shift simulation on the routed netlists, the pin order and the hand-off
views).
`make signoff` needs `HOME` set, to an empty folder if need be: Magic, which
sign-off's lvs runs, stops with a segmentation fault where `HOME` is unset.
The integration notes (`doc/integration.rst`) describe the hand-off views.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `port/` the partition, `top/` the top, `wrap/` SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | self-checking top-level testbench, and the partition testbench of the restart cases at the partition ports (`make port-bench`) |
| `model/` | Python reference model and its self-test |
| `tests/` | generated bench vectors (`cases/`, with their generator) and the scan shift simulation (`scan/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the pin order tables and the layout picture script |
| `checks/` | the project's own checks beside sign-off, and the CI steps |
| `designs/`, `signoff/` | sign-off configuration; `*.limits.toml` are the specification's limits, `pending` lists what is open |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, layout pictures (made by `flow/picture.tcl` and `flow/picture.py`) and `signoff.csv` (written by `signoff run --record`) |

## What was not run, and known weaknesses

- The release run R20 is the only build of release 1.1's flow from a clean
  checkout on its final commit. R19, on the commit before, differed in the
  top's lane reset delay cells alone. Release 1.2 has had no release run;
  R29 to R32 are full rebuilds of its flow so far, R32 the latest.
- `make handoff` built every view of both levels in R20 and R32; the views were read
  back only by the tools that wrote them, and no chip-level run has used
  them.
- The top's sign-off reads one partition view for each corner, the
  functional one, in both modes, and holds the partitions' functional clock
  pins low in shift mode. Paths between the top and the partitions'
  registers are therefore timed in shift mode by the flow's repairs, which
  read the partition's shift views, and by flat timing, never by sign-off
  (design review C30).
- The lane data inputs hold the top's thinnest shift-mode hold margin:
  +0.008 ns at the fast corner over the partition's shift views in R32's
  `eco_hold` check (`rx_data_2` into `u_port0`), where flat timing reads
  shift-mode hold no lower than +0.032 ns. On the trial of commit 16fb1ac flat timing read them at
  +0.009 ns, from `rx_data_1` into `u_port0`'s lane capture registers,
  the partition's shift views +0.038 ns on the same extraction, global
  route's estimate +0.087 ns and the tree stage's +0.109 ns. They take no
  hold margin, since the repair pads with a delay cell of 0.65 ns at the
  slow corner against their 0.2 ns budget; a pad within the budget (one
  small buffer) is not yet in the flow.
- The `eco_hold` stage times shift mode at the fast corner alone.
  Functional hold, and shift-mode hold at the typical and slow corners,
  are not repaired after routing, and the functional setup of the cells it
  adds is judged only by the final stage's report and by sign-off. Its
  extraction matched sign-off's on the one path that R29 missed
  (-0.0253 ns); no other path was compared.
- The shift-mode repair after global route estimates wires from the routes
  saved in the database, which do not reproduce the route stage's own
  estimate. On the partition of a build of commit 0c2b9b5 they read hold
  0.067 ns worse at the fast corner and setup 0.013 ns better. On the top
  of the trial of commit 16fb1ac they read `core_clk` setup at least
  0.23 ns better and every lane's setup alike. The repair may therefore add
  a few more cells than it needs.
- Mutants that survive the bench in R32: four at the top (5, 11, 16, 33)
  and two in its control logic (106, 107), one in the partition (29) and
  two in its control logic (95, 98), numbered as sign-off drew them in that
  run. Both levels pass the bars. No argument was written for R32's
  survivors. On the rebuild R31 the top's mutant 24 (a host write no longer
  held during the engine's update of a pair) survived as well, and the
  top level missed the bar with 25 of 30; the run `agc_host` now times its
  host writes across the whole pair period and catches it (record R32). Record R20 gives each of R20's survivors with an
  argument, none of them a proof; three of those had neither a test nor an
  argument (top control 105, partition control 94 and 96), and R20's top
  control 105 reports an overflow that meets the first cycle of a lane
  reset, which the interface (section 3) leaves unreported.
- The repeated-reset runs hold the lane spread at 6 words and restarted
  every port well inside the bounds of the specification (section 5.6), so
  neither the bounds' two-frame case nor spreads between 6 and 10 words were
  run. The configuration and lane resets ran with one seed in the bench and
  12 more outside it.
- The 400 µm strip passed every check of the top's sign-off in R32, with
  clock slew 111.6 ps (design review C32).
- Flat timing's thinnest margin in R32 is functional hold at the fast
  corner, +0.011 ns into `u_arbiter.port_rdata[125]`, a partition's read
  word at the top's arbiter input. The top's sign-off, which reads the
  partition's timing view there, gives +0.030 ns for its worst hold.
- The run `agc_host` aims its host writes of the second pass from each
  port's engine pace as fitted in the first pass and a fixed allowance of
  14 cycles for an unheld write to reach its bus. Where the engine runs
  faster in the second pass the aim drifts late. It writes 66 to 72 gains
  in that pass, about 18 a port.
- The strip's plan took the die from 8.74 to 7.74 mm², but not the cells:
  the spread logic needs about 1,000 repeaters at the route stage, and the
  top's cells (561,003 µm²) and power (54.8 mW of its own, 262.07 mW for
  the block) stand near R23's. One placement was made at each height
  (design review F5).
- The restart that reads slot 0 in the cycle after a read of slot 0 is
  arranged only at the partition ports, by the partition testbench, with
  one port, no frequency offset and 0 to 2 words of lane skew. No
  top-level run times a lane reset, a port enable and a host write to the
  one cycle it needs. In simulation the memory model gives a read that
  meets a write of its word the old data, so only the assertion
  `gain_port_collision` shows the fault, and the testbench's sample checks
  pass on the earlier RTL too. The bound of two held cycles rests on the
  lockstep rule that a joining port counts as running for three cycles,
  which the assertion `held_two_cycles_at_most` checks in every partition
  in every run; no formal proof was made.
- The bench's twelve runs take about 44 s of simulation on an idle machine
  (R28), over the 40 s that sign-off asks of all runs together. The
  functional repairs' scenarios and what they leave out are listed in
  record R28.
- The core side sees a cfg reset through a synchronizer that can miss a
  pulse shorter than a core cycle; it then sees the reset only as the fall
  of the request (specification, section 3.2).
- The top's rows are filled only near cells, and density rules were not
  checked at either level; the chip's fill must cover the empty stretches.
- The scan link check recognizes lock-up latches, partition scan pins and
  scan ports partly by name, and accepts antenna diodes as loads.
