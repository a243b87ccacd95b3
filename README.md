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
sign-off bars. Both levels are routed to GDS at 140 MHz. The design is **not
signed off**: no `signoff run` has yet given SIGNOFF PASS at either level.

- The partition's whole sign-off run (R08) passes 26 checks, drc and lvs among
  them, and fails slack (a -0.353 ns reset recovery into the lane reset
  synchronizers, shift-mode hold and removal, one fast-corner hold of
  -0.004 ns) and electrical (one scan_out without a port buffer). The flow
  and constraints now mend these; the rebuilt partition is still to be signed
  off.
- The top's whole sign-off run (R09) fails setup by 0.645 ns on the readiness
  loop between the partitions and the lockstep control, has the partitions'
  ground in a separate piece, and leaves its lane and beam ports without
  buffers of their own.

Every miss stands in `signoff/pending` with its figure, and `runs/` records
each decisive run. The RTL is not yet frozen.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Beam throughput (`bench_beam_msps`) | at least 249.9 | 249.98 | bench workload, e580550 |
| Latency, elastic-buffer read to pin (`bench_latency_cycles`) | at most 10, equal on all ports | 9, equal | bench workload, e580550 |
| RTL coverage, lines and branches | at least 90% each | 98.9% and 98.2% (top), 99.4% and 98.9% (partition) | signoff coverage, e580550 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 and 15 (top), 27 and 16 (partition) | signoff mutants, e580550 |
| Partition placed timing, core_clk WNS, slow corner | within 5% of 7.142 ns (-0.36 ns) | +0.032 ns | R03, b72650d |
| Top placed timing, core_clk WNS, slow corner | within 5% (-0.36 ns) | -0.028 ns | R04, b72650d |
| Partition routed, sign-off setup at max RC | at least 0 | passes; recovery -0.353 ns | R08, d6df4b9 |
| Top routed, sign-off setup at max RC | at least 0 | -0.645 ns | R09, e72d165 |
| Static IR drop, partition | at most 1.5% | 0.32% | R08 |
| Partition power, workload at the typical corner | no limit | 51.5 mW | R08 |
| Gray pointer buses (requirement 6) | skew at most 1.0 ns, latest bit at most 6.0 ns | 0.467 ns, 2.047 ns (slow, routed partition) | checks/gray_skew on R08 |
| Partition size | about 16,000 cells | 16,276 at synthesis with ties | R01, 02aafb6 |
| Top size | about 12,000 cells (plan) | 16,899 at synthesis | R01, dcba690 |
| Elastic-buffer depth | 16 to 24 words | 24 (23 loses a word) | R01 |
| core_clk skew within a partition | at most 0.6 ns | 0.229 ns | R08 (flow figure) |
| rx_clk skew | at most 0.5 ns | 0.430 to 0.598 ns (three lanes over) | R08 (flow figure) |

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
levels. It takes about 10 to 13 minutes on 15 cores.

Other targets: `make agc_port niwot_agc` (flow through placement), the later
stages by name (`make niwot_agc-route`, ...), `make own-checks` (the project's
checks beside sign-off: Gray pointer skew, four-state simulation, flat timing,
clock targets, floorplan targets), `make scan-sim` (a pattern through every
scan chain), `make cases` (bench vectors from the model) and `make signoff`
(every level from a clean checkout to GDS, then sign-off and the own checks).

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
| `runs/` | run table and records |
