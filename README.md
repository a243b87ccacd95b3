# Niwot-AGC

Niwot-AGC is the sub-channel gain control and beam router of a transparent
multibeam payload processor. Four ports of channelized uplink samples
(256 sub-channels each, 250 Msps on four serial lanes) are scaled sub-channel
by sub-channel, held to a planned level by a time-shared AGC engine with
saturation hold-off, counted into log-power histograms, and switched onto four
downlink beams. It is built in IHP SG13G2 at 140 MHz as four hardened port
partitions (`agc_port`, placed four times) and a top (`niwot_agc`), with 19
SRAM macros of the kit.

![Top level after routing: four partitions along the south edge, the shared engines and their memories in the strip to the north](runs/niwot_agc_routed.png)

## Status

The RTL, reference model, testbench and constraints are complete at full size,
and the bench passes at both levels with coverage and mutants above the
sign-off bars. The RTL was frozen at commit b9d64b0. Three changes followed,
each with its reason from a run record: the partitions' read words
registered at the arbiter input and the histogram's increment split over two
cycles (setup misses of R12), and the `STATUS` flags read from registers
(R15). Two assertions of the host handshake's held-data rule were added to
the RTL (design review S1).

**The block is not signed off, and release 1.0 is not tagged.** The release
run R17 (`make signoff` on a clean clone of commit 7e57fc7, build folder
empty) gives:

- **Partition (`agc_port`): SIGNOFF PASS**, 29 checks, setup +0.047 ns and
  hold +0.033 ns over both modes and three corners.
- **Top (`niwot_agc`): SIGNOFF FAIL.** One slack item misses: setup
  -0.151 ns at one of 8,300 endpoints, the core reset from the top's
  synchronizer to `u_port3/core_rst_n`. The reset's test-mode bypass
  multiplexer drives the strip's reset net itself (153 fF, 0.57 ns), and the
  ECO, which only resizes cells, could not reach it. The other 29 checks
  pass, among them drc (122 minutes), lvs, levels and electrical, which R16
  missed at one memory pin.
- The project's own checks pass but for flat timing (78 of 80): the same
  reset path reads -0.356 ns flat (269 endpoints at `u_port3`), because the
  partition's timing view leaves the partition's derates out of its setup and
  hold values, and three beam paths read -0.007 ns of hold at the fast
  corner. Clock targets now pass whole (45 of 45): the lane trees lost their
  idle levels, and the capture registers sit at 0.787 to 0.832 ns.

The release run took 3 hours 19 minutes at six threads and wrote both rows
of `runs/signoff.csv`. Each miss stands in `signoff/pending` with its figure
and cause. Two flow changes for them were tried after the release run and
committed for the next build (commit 87ecf42, record R17): the timing views
now carry the derates' cost in their setup and hold values, and the top's
route stage buffers the core reset's driver. On the trial top the reset path
then read -0.056 ns at sign-off and -0.028 ns flat, so it still misses;
neither change is in a build of record.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.
R17 is the release run, on commit 7e57fc7; R16, the previous top, was built
on commit 925a873.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Beam throughput (`bench_beam_msps`) | at least 249.9 | 249.98 | sign-off bench, R17 |
| Latency, elastic-buffer read to pin (`bench_latency_cycles`) | at most 10, equal on all ports | 9, equal | sign-off bench, R17 |
| RTL coverage, lines and branches | at least 90% each | 99.4% and 98.9% (partition); 98.9% and 98.3% (top) | signoff coverage, R17 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 and 16 (partition); 26 and 17 (top) | signoff mutants, R17 |
| Partition, sign-off setup and hold, both modes, three corners | at least 0 | +0.047 ns, +0.033 ns: SIGNOFF PASS | R17, 7e57fc7 |
| Top, sign-off setup and hold, both modes, three corners | at least 0 | -0.151 ns (one endpoint, pending), +0.013 ns: SIGNOFF FAIL | R17, 7e57fc7 |
| Top, memory read data load (electrical) | at most 64 fF | passes (R16: 64.17 fF) | R17 |
| Static IR drop | at most 1.5% | 0.33% (partition); 0.22% VDD and 0.22% VSS (top) | sign-off ir, R17 |
| Power, workload at the typical corner | no limit | 51.6 mW (partition); 262.9 mW (block) | sign-off power, R17 |
| Partition die area (goal) | at most 1,170,000 um2 | 1,164,562 um2 | R17 |
| Gray pointer buses (requirement 6) | skew at most 1.0 ns, latest bit at most 6.0 ns | 0.412 ns, 2.607 ns (slow); 0.151 ns, 1.076 ns (fast) | checks/gray_skew on R17 |
| core_clk insertion, register clock pins | at most 5.1 ns | 3.938 ns (top registers), 3.747 to 4.026 ns (through each partition) | checks/clock_targets on R17 |
| core_clk skew | at most 0.6 ns in a partition, 0.8 ns across the block | 0.248 ns, 0.514 ns | checks/clock_targets on R17 |
| rx_clk insertion and skew | at most 1.5 ns and 0.5 ns | 1.280 to 1.349 ns from the block pin; skew 0.410 to 0.469 ns | checks/clock_targets on R17 |
| Lane capture insertion (plan) | below about 0.9 ns | 0.787 to 0.832 ns | checks/clock_targets on R17 |
| scan_clk spread in shift mode | within the 0.8 ns block skew | 0.181 ns at the top's groups, 0.546 ns inside the partition (tree stage estimates) | R17 |
| Flat timing, both modes, slow and fast | no miss | 78 of 80 pass; func slow recovery -0.356 ns, func fast hold -0.007 ns (pending); shift hold +0.129 ns slow, +0.036 ns fast | checks/flat_timing on R17 |
| Scan shift through every chain | every chain | 16 of 16 chains (routed netlists) | make scan-sim, R17 |
| Pin order of both routed levels | every edge in table order | 6 of 6 | make pin-order, R17 |
| Partition size | about 16,000 cells | 15,074 at synthesis, 20,314 placed | R17 |
| Top size | about 12,000 cells (plan) | 19,546 at synthesis, 31,489 placed; the block 79,842 at synthesis against about 76,000 | R17 |
| Elastic-buffer depth | 16 to 24 words | 24 (23 loses a word) | R01 |

## Use

The tools are those of the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS signs a level off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`
and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the partition flow through global placement with its checks
(unconstrained endpoints, unmatched SDC objects, illegal macros, unconnected
supplies), the floorplan and scan targets, and `signoff run --early` at both
levels. It took 648 s on 15 cores (`.ci/run` on a clean clone of commit
87ecf42, beside the release run's top sign-off). CI installs `make`, `time`, Python 3 and NumPy where they are
missing.

Other targets: `make agc_port niwot_agc` (each level to GDS, the partition
with its abstract and timing views), each stage by name (`make niwot_agc-route`,
`make agc_port-eco`, ...; the ECO stage mends the last setup and memory-slew
misses on the routed database by sizing), `make own-checks` (the project's
checks beside sign-off: Gray pointer skew, four-state simulation, flat timing,
clock targets, floorplan targets), `make scan-sim` (a pattern through every
scan chain), `make cases` (bench vectors from the model), `make handoff`
(GDS, LEF, Liberty and SPEF at three corners, netlists and stand-alone SDC of
both levels, under `build/handoff/`), `make pin-order` (each routed edge
against the pin tables) and `make signoff` (every level from a clean checkout
to GDS and through a whole `signoff run --record` of each level, which
renews its row of `runs/signoff.csv`; the partition's sign-off runs beside
the top's flow and the top's beside the own checks, the scan check and
shift simulation on the routed netlists, the pin order and the hand-off
views).
The integration notes (`doc/integration.rst`) describe the hand-off views.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `port/` the partition, `top/` the top, `wrap/` SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its self-test |
| `tests/` | generated bench vectors (`cases/`, with their generator) and the scan shift simulation (`scan/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the pin order tables and the layout picture script |
| `checks/` | the project's own checks beside sign-off, and the CI steps |
| `designs/`, `signoff/` | sign-off configuration; `*.limits.toml` are the specification's limits, `pending` lists what is open |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, layout pictures (made by `flow/picture.tcl` and `flow/picture.py`) and `signoff.csv` (written by `signoff run --record`) |

## What was not run, and known weaknesses

- The release run R17 took 3 hours 19 minutes at six threads. Its top missed sign-off,
  so v1.0 is not tagged. Two flow changes for its misses were tried after it
  on trial builds (record R17: timing views with the derates' cost in their
  checks, and a buffer beside the core reset's driver); neither is in a
  build of record, so the next release run is the test of both.
- `make handoff` built every view of both levels in R17; the views were read
  back only by the tools that wrote them, and no chip-level run has used
  them. The partition's timing views leave its derates out of their setup
  and hold values (see the integration notes, section 1.1).
- No shift-mode timing view of the partition is written. In shift mode the
  top's sign-off holds the partitions' functional clock pins low, so paths
  from a partition's outputs to the top's registers are timed only by flat
  timing (R17: +0.036 ns of hold at the fast corner; a trial top on other
  views read -0.042 ns there).
