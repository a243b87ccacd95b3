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

- **Partition (`agc_port`): signed off.** Its whole `signoff run` gives
  SIGNOFF PASS, 29 checks, on the routed database of record R14 (setup
  +0.103 ns and hold +0.038 ns over both modes and three corners).
- **Top (`niwot_agc`): not signed off.** Its whole `signoff run` on the routed
  database of record R16 gives SIGNOFF OPEN: 29 checks pass, drc (135
  minutes), lvs, levels, slack and routing among them, with setup +0.115 ns
  and hold +0.014 ns over both modes and three corners. The one open item is
  electrical: a histogram memory's read data pin carries 64.17 fF against
  its 64 fF limit. The route stage now buffers such nets beside the pin
  (trial from R16's hold stage, R16 record), for the next build.

The project's own checks on R14 and R16 pass but for two items: the
capture insertion of lanes 0 and 1 of the partition (0.938 and 0.918 ns
against 0.9 ns) and a shift-mode removal of -0.022 ns at the fast corner in
flat timing. Every miss stands in `signoff/pending` with its figure and
cause, and `runs/` records each decisive run.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`. The
partition of record R14 was built on the flow of commit 810adb1 and the top
of record R16 on that of commit 925a873 (its ECO stage re-run on the
commit that routes moved clock nets again).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Beam throughput (`bench_beam_msps`) | at least 249.9 | 249.98 | sign-off bench, R14 |
| Latency, elastic-buffer read to pin (`bench_latency_cycles`) | at most 10, equal on all ports | 9, equal | sign-off bench, R14 |
| RTL coverage, lines and branches | at least 90% each | 99.4% and 98.9% (partition, R14); 98.9% and 98.3% (top, R16) | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 27 and 16 (partition, R14); 26 and 17 (top, R16) | signoff mutants |
| Partition, sign-off setup and hold, both modes, three corners | at least 0 | +0.103 ns, +0.038 ns: SIGNOFF PASS | R14, 810adb1 |
| Top, sign-off setup and hold, both modes, three corners | at least 0 | +0.115 ns, +0.014 ns: SIGNOFF OPEN on electrical only | R16, 925a873 |
| Top, memory read data load (electrical) | at most 64 fF | 64.17 fF at one histogram memory pin (pending) | R16 |
| Static IR drop | at most 1.5% | 0.32% (partition, R14); 0.24% VDD and 0.23% VSS (top, R16) | sign-off ir |
| Power, workload at the typical corner | no limit | 51.8 mW (partition, R14); 264.0 mW (block, R16) | sign-off power |
| Partition die area (goal) | at most 1,170,000 um2 | 1,164,562 um2 | R14 |
| Gray pointer buses (requirement 6) | skew at most 1.0 ns, latest bit at most 6.0 ns | 0.481 ns, 2.674 ns (slow); 0.172 ns, 1.100 ns (fast) | checks/gray_skew on R14 |
| core_clk insertion, register clock pins | at most 5.1 ns | 4.139 ns (top registers), 4.019 to 4.216 ns (through each partition) | checks/clock_targets on R16 |
| core_clk skew | at most 0.6 ns in a partition, 0.8 ns across the block | 0.228 ns, 0.415 ns | checks/clock_targets on R14, R16 |
| rx_clk insertion and skew | at most 1.5 ns and 0.5 ns | 1.373 to 1.410 ns; skew 0.397 to 0.440 ns | checks/clock_targets on R14, R16 |
| Lane capture insertion (plan) | below about 0.9 ns | 0.869 to 0.938 ns (lanes 0 and 1 over, pending) | checks/clock_targets on R14 |
| scan_clk spread in shift mode | within the 0.8 ns block skew | 0.197 ns at the top's groups, 0.556 ns inside the partition (tree stage estimates) | R14, R16 |
| Flat timing, both modes, slow and fast | no miss | 79 of 80 pass; func slow setup +0.084 ns, func fast hold +0.038 ns; shift fast removal -0.022 ns (pending) | checks/flat_timing on R14 and R16 |
| Scan shift through every chain | every chain | 16 of 16 chains (routed netlists) | make scan-sim, R14 and R16 |
| Partition size | about 16,000 cells | 15,074 at synthesis, 20,392 placed | R14 |
| Top size | about 12,000 cells (plan) | 19,546 at synthesis, 31,332 placed; the block 79,842 at synthesis against about 76,000 | R16, R14 |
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
levels. It took about 9 minutes on 15 cores (CI of this session's
commits). CI installs `make`, `time`, Python 3 and NumPy where they are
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
to GDS, then sign-off, the own checks, the pin order and the hand-off views).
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

## What was not run

- `make signoff` has not been run end to end from a clean checkout in one
  session, so there is no release run yet. The runs of record were built by
  the same Makefile rules stage by stage, with each earlier stage's database
  given to make with `-o` once its inputs were final (R14, R16). The
  partition of record was built before the ECO stage's last two changes
  (no extraction in its own session, clock nets of moved cells routed
  again); its ECO resized two cells, and sign-off found no open in it.
- `make handoff` and `make pin-order` were run on R14 and R16's databases
  (pin order 6 of 6); the views were read back only by the tools that wrote
  them, and no chip-level run has used them.
- No shift-mode timing view of the partition is written; the top times the
  partitions in shift mode only through flat timing.
