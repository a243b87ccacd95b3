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

**Both levels are signed off.** The release run R18 (`make signoff` on a
clean clone of commit b2b8f6c, build folder empty, 2 hours 49 minutes at six
threads) gives:

- **Partition (`agc_port`): SIGNOFF PASS**, 29 checks, setup +0.047 ns and
  hold +0.033 ns over both modes and three corners.
- **Top (`niwot_agc`): SIGNOFF PASS**, 30 checks, setup +0.109 ns and hold
  +0.066 ns. R17's miss, the core reset's path across the strip to
  `u_port3/core_rst_n` (-0.151 ns), is closed: the partitions' timing views
  now carry their derates' cost in their checks, a buffer drives the reset
  beside its multiplexer, and the reset synchronizer's last stage is clocked
  0.3 ns ahead of the top's registers.
- The project's own checks pass whole: flat timing 80 of 80 (both modes,
  slow and fast), clock targets 45 of 45, Gray buses 17 of 17 at each
  corner, four-state simulation 21 of 21, floorplan targets 19 of 19, scan
  shift through 16 of 16 chains and the pin order of both levels. Every
  hand-off view was built.

`signoff/pending` is empty. Release 1.0 is tagged on the commit that
records R18. The run wrote both rows of `runs/signoff.csv`.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.
R18 is the release run, on commit b2b8f6c.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Beam throughput (`bench_beam_msps`) | at least 249.9 | 249.98 | sign-off bench, R18 |
| Latency, elastic-buffer read to pin (`bench_latency_cycles`) | at most 10, equal on all ports | 9, equal | sign-off bench, R18 |
| RTL coverage, lines and branches | at least 90% each | 99.4% and 98.9% (partition); 98.9% and 98.3% (top) | signoff coverage, R18 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 and 16 (partition); 26 and 17 (top) | signoff mutants, R18 |
| Partition, sign-off setup and hold, both modes, three corners | at least 0 | +0.047 ns, +0.033 ns: SIGNOFF PASS | R18, b2b8f6c |
| Top, sign-off setup and hold, both modes, three corners | at least 0 | +0.109 ns, +0.066 ns: SIGNOFF PASS | R18, b2b8f6c |
| Static IR drop | at most 1.5% | 0.33% (partition); 0.246% VDD and 0.252% VSS (top) | sign-off ir, R18 |
| Power, workload at the typical corner | no limit | 51.6 mW (partition); 263.2 mW (block) | sign-off power, R18 |
| Partition die area (goal) | at most 1,170,000 um2 | 1,164,562 um2 | R18 |
| Gray pointer buses (requirement 6) | skew at most 1.0 ns, latest bit at most 6.0 ns | 0.412 ns, 2.607 ns (slow); 0.151 ns, 1.076 ns (fast) | checks/gray_skew on R18 |
| core_clk insertion, register clock pins | at most 5.1 ns | 4.257 ns (top registers), 4.130 to 4.325 ns (through each partition) | checks/clock_targets on R18 |
| core_clk skew | at most 0.6 ns in a partition, 0.8 ns across the block | 0.248 ns, 0.535 ns | checks/clock_targets on R18 |
| rx_clk insertion and skew | at most 1.5 ns and 0.5 ns | 1.280 to 1.349 ns from the block pin; skew 0.410 to 0.469 ns | checks/clock_targets on R18 |
| Lane capture insertion (plan) | below about 0.9 ns | 0.787 to 0.832 ns | checks/clock_targets on R18 |
| scan_clk spread in shift mode | within the 0.8 ns block skew | 0.482 ns at the top's registers and groups (0.066 ns over the groups; the reset stage leads by design), 0.546 ns inside the partition (tree stage estimates) | R18 |
| Flat timing, both modes, slow and fast | no miss | 80 of 80; func setup +0.048 ns, func hold +0.056 ns (fast), shift hold +0.228 ns slow, +0.047 ns fast | checks/flat_timing on R18 |
| Scan shift through every chain | every chain | 16 of 16 chains (routed netlists) | make scan-sim, R18 |
| Pin order of both routed levels | every edge in table order | 6 of 6 | make pin-order, R18 |
| Partition size | about 16,000 cells | 15,074 at synthesis, 20,314 placed | R18 |
| Top size | about 12,000 cells (plan) | 19,546 at synthesis, 31,589 placed; the block 79,842 at synthesis against about 76,000 | R18 |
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
levels. It took 684 s on 15 cores (`.ci/run` on a clean clone of commit
be97c23, beside a release build). CI installs `make`, `time`, Python 3 and NumPy where they are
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

- The release run R18 took 2 hours 49 minutes at six threads. It is the only
  build of the current flow from a clean checkout; the trial builds named in
  its record were made at other thread counts.
- `make handoff` built every view of both levels in R18; the views were read
  back only by the tools that wrote them, and no chip-level run has used
  them.
- No shift-mode timing view of the partition is written. In shift mode the
  top's sign-off holds the partitions' functional clock pins low, so paths
  from a partition's outputs to the top's registers are timed only by flat
  timing (R18: +0.047 ns of hold at the fast corner). The top's route stage
  repairs their hold with the partitions' delay arcs at an early derate of
  0.80, a margin that stands in for such a view (design review, C21).
- Mutants that survive the bench, with no test yet that answers them: four
  at the top and three in its control logic, three in the partition and four
  in its control logic (listed in record R18). Both levels pass the bars.
- A probe bench outside the repository, which applied three more core
  resets with traffic running under the `core_reset` run's own lane skews
  (up to 6 words) and ports at ±100 ppm, saw port 2 fail to restart in
  nearly every case: `STATUS` showed it waiting for 3,000 cycles while its
  lanes went between searching and holding the marker, and ports 0, 1 and 3
  ran. The run's first core reset, which is longer, restarts every port.
  Whether the design or that bench is at fault is not known.
